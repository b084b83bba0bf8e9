# abus_tile clock tree, then repair at the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]
source $project_root/flow/common/corners.tcl
source $project_root/flow/common/scan.tcl
set_thread_count $thread_count

read_db $build_dir/5_place.odb
read_sdc $tile_sdc

source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Clock gates
# The wrapper names ICGx1_ASAP7_75t_R. Its delay scales from SS to FF
# unlike the tree's buffers, so branches behind a gate drift from the free
# ones at FF. Every gate takes the tree's Vt and one size up.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Table entry gates
# Left to itself, the tree builder puts two levels of buffers under every
# entry gate, idle but leaking, and delays the free branches to match them.
# Each gate keeps one register while the tree is built, so the builder
# balances the gate as a leaf, and drives all its registers afterwards.
set block [ord::get_db_block]
set held_registers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_tables.*gen_entry* [$inst getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach iterm [lrange $sinks 1 end] {
    lappend held_registers $iterm $gated_net
    $iterm disconnect
  }
}
puts "Table entry gates: [expr {[llength $held_registers] / 2}] registers held off during the tree build"

# Clock tree
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, so it is estimated on M5 (19 ohm/um) to keep the buffers from
# crowding the leaves. Dummy loads only even out leaf delays, and draw power
# in every cycle.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
foreach {iterm net} $held_registers {
  $iterm connect $net
}

# An ICGx2 driving its 12 base registers left up to 92 ps of slew at their
# clock pins at TT, over the 60 ps limit. On placement estimates at SS, an
# ICGx5 gives 65 ps and an ICGx6p67DC 57 ps, about 53 and 46 ps at TT; the
# base gates take the larger, for its margin.
set base_gate_master [[ord::get_db] findMaster $base_gate_cell]
set base_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_tables.*u_base_gate* [$inst getName]]} {
    $inst swapMaster $base_gate_master
    incr base_gates
  }
}
puts "Table entry gates: $base_gates base gates are $base_gate_cell"
estimate_parasitics -placement
detailed_placement

# Scan chains
# Stitched by placement bands, a third of the hops joined flops on different
# branches of the tree and took a hold buffer each. Restitched along the
# tree, neighbours in a chain share a leaf net or a close branch.
set block [ord::get_db_block]
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  switch -glob [$bterm getName] {
    scan_in* { lappend scan_inputs [$bterm getName] }
    scan_out* { lappend scan_outputs [$bterm getName] }
  }
}
set restitched [restitch_scan_chains_by_clock [[$block findBTerm clk] getNet] \
  [lsort -dictionary $scan_inputs] [lsort -dictionary $scan_outputs] $build_dir/scan_chains.txt]
puts "Scan: $restitched flops restitched along the clock tree, order in $build_dir/scan_chains.txt"

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $tile_sdc
estimate_parasitics -placement

report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

# Reports, setup at SS and hold at FF
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_checks -path_delay min -scenes slow -group_path_count 1 -digits 1
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set clock_buffer_count 0
set hold_buffer_count 0
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    clkbuf* -
    delaybuf* { incr clock_buffer_count }
    hold* { incr hold_buffer_count }
  }
}
puts "Clock tree: $clock_buffer_count clock buffers, $hold_buffer_count hold buffers"

global_connect
write_db $build_dir/6_cts.odb
