# Static IR drop of one level at the workload's power, with a drop map per rail
#
# Each instance draws the power that sign-off's power run gave it: its
# instances.tsv, from the workload's own activity over the window that the
# limits name. A tile at the top draws the sum of the tile's own table.
#
# No Liberty is read here. The solver adds the timing engine's own power of
# every instance that has a Liberty cell to the power set for it (the two
# currents add up at the instance's nodes), so with Liberty loaded the set
# powers would come on top of an activity estimate. Without it, the set
# powers are the whole load, and the solver's total is checked against them.
set level $::env(IR_LEVEL)
set work $::env(IR_WORK)
set supply 0.63
set kit_dir $::env(FLOW_HOME)/platforms/asap7

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The kit's layer resistances (setRC.tcl) are in kOhm per um of a wire of the
# layer's width, and kOhm per cut. Without Liberty the timing engine has no
# units to take them in, so they are written into the technology as ohms per
# square and per cut, which the solver reads when the engine has none.
proc set_layer_rc {args} {
  set options [dict create {*}$args]
  set layer [$::tech findLayer [dict get $options [expr {[dict exists $options -layer] ? "-layer" : "-via"}]]]
  set ohms [expr {[dict get $options -resistance] * 1e3}]
  if {[$layer getType] eq "ROUTING"} {
    set ohms [expr {$ohms * [$layer getWidth] / double($::dbu)}]
  }
  $layer setResistance $ohms
}
proc set_wire_rc {args} {}
source $kit_dir/setRC.tcl
if {$level eq "top"} {
  # M8 and M9 carry no resistance in the platform, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 0.01
  set_layer_rc -layer M9 -resistance 0.01
}
set scene [sta::cmd_scene]

# instance name -> watts, from the power run's table
proc read_powers {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set header [split [string tolower [lindex $lines 0]] \t]
  set name_column [lsearch -regexp $header {^(instance|name)$}]
  set power_column [lsearch -regexp $header {^(total|power)(_(mw|w))?$}]
  if {$name_column < 0 || $power_column < 0} {
    error "$path: no instance and total power columns in '[lindex $lines 0]'"
  }
  set unit [expr {[string match *_mw [lindex $header $power_column]] ? 1e-3 : 1.0}]
  set powers [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      error "$path: a line with [llength $fields] fields under [llength $header] columns: '$line'"
    }
    set value [lindex $fields $power_column]
    if {![string is double -strict $value]} {
      error "$path: '$value' is not a power, on '$line'"
    }
    dict set powers [string map {\\ {}} [lindex $fields $name_column]] [expr {$value * $unit}]
  }
  if {[dict size $powers] == 0} {
    error "$path holds no instance"
  }
  return $powers
}

if {$::env(IR_POWER) eq ""} {
  error "no power run given"
}
set powers [read_powers $::env(IR_POWER)]
set tile_power $::env(IR_TILE_POWER)

set total 0.0
set cells_power 0.0
set tiles 0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    set power $tile_power
    incr tiles
  } elseif {[dict exists $powers $name]} {
    set power [dict get $powers $name]
    set cells_power [expr {$cells_power + $power}]
    incr matched
  } else {
    continue
  }
  dict unset powers $name
  if {$power > 0.0} {
    psm::set_inst_power $inst $scene $power
  }
  set total [expr {$total + $power}]
}
# Every instance of the table is in the layout; cells of the layout that the
# table leaves out draw nothing and are counted.
set missing [dict size $powers]
if {$missing > 0} {
  error "[dict keys [lrange $powers 0 9]]: $missing instances of $::env(IR_POWER) are not in $::env(IR_DB)"
}
set unlisted [expr {[llength [$block getInsts]] - $matched - $tiles}]
puts [format "ir: %s power %.3f mW from %s: %d cells at %.3f mW, %d tiles at %.3f mW, %d cells unlisted" \
  $level [expr {$total * 1e3}] $::env(IR_POWER) $matched [expr {$cells_power * 1e3}] $tiles \
  [expr {$tile_power * 1e3}] $unlisted]
set stream [open $work/${level}_power.txt w]
puts $stream $total
close $stream

# tile outlines
set stream [open $work/${level}_tiles.txt w]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $stream

# The tile is fed at its M6 straps, as it is at the top. The top is fed at
# its bumps. The solver prints its total power, which ir.sh compares with the
# figure above.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  if {$level eq "tile"} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $work/${level}_$net.csv
  } else {
    analyze_power_grid -net $net -vsrc $::env(IR_VSRC_DIR)/bumps_$net.vsrc -voltage_file $work/${level}_$net.csv
  }
}

# The maps come from the GUI's heat map, so this part runs in the GUI off
# screen. The tile is mapped on its rails and the top on M7, where its grid
# meets the tiles' pins.
set map_layer [expr {$level eq "tile" ? "M1" : "M7"}]
set commands {}
foreach net {VDD VSS} {
  append commands "
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer $map_layer
    gui::set_heatmap IRDrop GridX 2
    gui::set_heatmap IRDrop GridY 2
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $work/${level}_${net}_map.csv
    gui::set_display_controls * visible false
    gui::set_display_controls {Heat Maps/IR Drop} visible true
    save_image -width 1200 $work/${level}_${net}_ir.png
  "
}
append commands "exit"
gui::show $commands false
