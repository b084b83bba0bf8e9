# Power at SS before routing, from placement parasitics and the workload's activity
set level $::env(ESTIMATE_LEVEL)
set project_root [file normalize [file join [file dirname [info script]] ../..]]
set kit_dir $::env(FLOW_HOME)/platforms/asap7
source $kit_dir/liberty_suppressions.tcl
suppress_message STA 1212

foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$level eq "top"} {
  read_liberty $::env(ESTIMATE_TILE_LIB)
}
read_db $::env(ESTIMATE_DB)

# Wires as the tree step estimates them
source $kit_dir/setRC.tcl
set ::clock_tree_built 1
if {$level eq "top"} {
  set_wire_rc -clock -layer M7
  read_sdc $project_root/constraints/abus_top.sdc
} else {
  set_wire_rc -clock -layer M5
  read_sdc $project_root/constraints/abus_tile_func.sdc
}
foreach clock [all_clocks] { set_propagated_clock $clock }
estimate_parasitics -placement

# Activity of the workload's window, as sign-off's gate simulation gave it
namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)

report_power -digits 4

# Clock network by kind of cell
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { dict set clock_cells [get_full_name [$pin instance]] 1 }
}
set totals {}
foreach name [dict keys $clock_cells] {
  set inst [get_cells $name]
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} {
    set kind gate
  } elseif {[string match delaybuf* $name]} {
    set kind delay
  } elseif {[string match clkload* $name]} {
    set kind load
  } elseif {[string match clkbuf* $name]} {
    set kind tree
  } else {
    set kind other
  }
  set key "$kind $cell"
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  dict incr counts $key
  foreach {field value} [list internal $internal switching $switching leakage $leakage total $total] {
    dict set totals $key $field [expr {[dict exists $totals $key $field] ? [dict get $totals $key $field] + $value : $value}]
  }
}
set sum 0.0
foreach key [lsort [dict keys $totals]] {
  set total [dict get $totals $key total]
  set sum [expr {$sum + $total}]
  puts [format "clock cells: %-36s %5d %8.4f mW (internal %.4f, switching %.4f, leakage %.4f)" $key [dict get $counts $key] \
    [expr {$total * 1e3}] [expr {[dict get $totals $key internal] * 1e3}] [expr {[dict get $totals $key switching] * 1e3}] \
    [expr {[dict get $totals $key leakage] * 1e3}]]
}
puts [format "clock network: %d cells, %.4f mW" [dict size $clock_cells] [expr {$sum * 1e3}]]
