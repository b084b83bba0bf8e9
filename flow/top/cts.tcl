# abus_top clock trees, then repair at the slow and fast corners
set stage_input build/top/5_place.odb
source flow/top/corners.tcl
source flow/top/balance.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Clock gates
# The gates take the tree's Vt and one size up, as in the tile, so that gated
# branches scale from SS to FF like the free ones.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Clock trees
# The tile's tree is SLVT, and ours is too, so the tiles' insertion delay and
# the top's own branches keep their ratio from SS to FF. Clock wires are
# estimated on M5, where the tree is routed, not at the platform's 51 ohm/um.
# The tree builder reads each tile's insertion delay from its Liberty and
# delays the register tree to match. Its own choice of leaf clusters (10
# registers within 50 um) left up to 77 ps of slew at register clock pins at
# SS; 8 within 30 um keep them near 60 ps.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 30 -macro_clustering_size 2 -macro_clustering_max_diameter 15 \
  -repair_clock_nets -dont_use_dummy_load

# Tile clock pins
# The tree builder serves two tiles from one leaf buffer, 120 um apart, which
# left 95 ps of slew at their pins at SS. Each pin gets a buffer of its own in
# the spine beside it. One tile a cluster (-macro_clustering_size 1) crashes
# the tree builder.
foreach tile [get_cells -filter "ref_name == abus_tile"] {
  set name [get_full_name $tile]
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm clk] getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
  set tile_box [$inst getBBox]
  set y [expr { $y > ([$tile_box yMin] + [$tile_box yMax]) / 2.0 / $dbu ? $y + 1.0 : $y - 1.0 }]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins [get_pins $name/clk] -location [list $x $y] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}

# Spread leaves
# With the acknowledgment counters behind their gate, the tree builder left
# a few arbiter registers on one leaf that spans 90 um, with 80 ps of slew
# at their clock pins at SS. On a leaf whose registers see more than 65 ps,
# those more than 25 um from the driver get a BUFx8 of their own.
estimate_parasitics -placement
set spread_nets {}
foreach pin [all_registers -clock_pins] {
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    continue
  }
  if { [get_property $pin slew_max] > 65.0 } {
    dict set spread_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set split_count 0
foreach net_name [dict keys $spread_nets] {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found driver_x driver_y
    }
  }
  set far_pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { hypot($x - $driver_x, $y - $driver_y) / $dbu > 25.0 } {
      lappend far_pins [get_pins [$iterm getName]]
      set sum_x [expr { $sum_x + $x / $dbu }]
      set sum_y [expr { $sum_y + $y / $dbu }]
    }
  }
  if { [llength $far_pins] == 0 } {
    continue
  }
  set count [llength $far_pins]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $far_pins \
    -location [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]] \
    -buffer_name clkbuf_split_$split_count -net_name clknet_split_$split_count
  puts "Spread leaf $net_name: $count registers moved to clkbuf_split_$split_count"
  incr split_count
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/abus_top.sdc

# Routed and extracted, the top's clock nets time between the M6 and the M7
# estimates: the long core_clk trunk to the spine came out 20 ps faster at FF
# than the M5 estimate had it, and the AXI chain built on that estimate left
# the axi_clk registers 22 ps late (runs/top-axi-balance.rst). Balance and
# repair from here on estimate clock wires on M7.
set_wire_rc -clock -layer M7
estimate_parasitics -placement

# AXI clock
# axi_clk reaches its registers about 250 ps before the core_clk registers
# that it exchanges data with, which wait for the tiles' insertion delay. A
# chain of BUFx12f ahead of its tree, the cell of the core tree's own delay
# chains, brings the two groups level at FF, where hold is judged, and keeps
# them close at SS.
set axi_port [$block findBTerm axi_clk]
set axi_pin_box [[lindex [$axi_port getBPins] 0] getBBox]
report_domain_balance
set step 0.0
for { set axi_buffers 0 } { $axi_buffers < 60 } { incr axi_buffers } {
  set skew [domain_skew fast]
  if { $skew + $step / 2.0 >= 0.0 } {
    break
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [[$axi_port getNet] getName] \
    -location [list 6.0 [expr { [$axi_pin_box yMin] / double($dbu) }]] \
    -buffer_name axi_clk_delay_$axi_buffers -net_name axi_clk_chain_$axi_buffers
  estimate_parasitics -placement
  set step [expr { [domain_skew fast] - $skew }]
}
if { abs([domain_skew fast]) > 10.0 } {
  error "axi_clk registers still [format %.1f [domain_skew fast]] ps from their core_clk partners at FF"
}
puts [format "axi_clk: %d buffers ahead of the tree, skew to the core_clk partners %+.1f ps at SS, %+.1f ps at FF" \
  $axi_buffers [domain_skew slow] [domain_skew fast]]
detailed_placement
estimate_parasitics -placement

report_domain_balance
report_tile_balance

# Repair at SS and FF
# Hold is repaired 5 ps beyond the uncertainty, because the parasitics of
# routing and extraction move it by a few picoseconds either way.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Reports, setup at SS and hold at FF
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_clock_latency -include_internal_latency -scenes slow -digits 1
report_clock_latency -include_internal_latency -scenes fast -digits 1
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_tile_balance
report_domain_balance
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    clkbuf* -
    delaybuf* -
    axi_clk_delay* -
    u_tile*_clock_buffer* { incr clock_buffers }
    hold* { incr hold_buffers }
  }
}
puts "clock tree: $clock_buffers clock buffers, $hold_buffers hold buffers"

global_connect
write_db build/top/6_cts.odb
