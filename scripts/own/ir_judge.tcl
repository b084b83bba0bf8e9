# Drop per rail in every tile instance and in the top's own cells
# usage: tclsh ir_judge.tcl WORK_DIR SCALE
lassign $argv work scale

# The specification's limit, per rail, at 1.25 times the workload's power
set supply_mv 630.0
set limit_pct 3.0
set limit_mv [expr {$supply_mv * $limit_pct / 100}]

proc read_rows {path} {
  set stream [open $path]
  set rows [lrange [split [string trim [read $stream]] \n] 1 end]
  close $stream
  if {[llength $rows] == 0} {
    error "$path holds no rows"
  }
  return [lmap row $rows { split $row , }]
}

# drop of one voltage file row in mV
proc row_drop {net row} {
  set volts [lindex $row end]
  return [expr {$net eq "VDD" ? $::supply_mv - 1e3 * $volts : 1e3 * $volts}]
}

# The solve is linear in the load currents, so the drop at a multiple of the
# power is that multiple of the drop at the workload: each drop below is
# multiplied by the scale.
set tiles {}
set stream [open $work/top_tiles.txt]
foreach line [split [string trim [read $stream]] \n] {
  lappend tiles [lindex $line 0] [lrange $line 1 4]
}
close $stream
if {[llength $tiles] != 16} {
  error "$work/top_tiles.txt does not list eight tiles"
}

set failures 0
foreach net {VDD VSS} {
  set tile_drop 0.0
  foreach row [read_rows $work/tile_$net.csv] {
    set tile_drop [expr {max($tile_drop, [row_drop $net $row])}]
  }
  set tile_drop [expr {$tile_drop * $scale}]

  set cells_drop 0.0
  foreach row [read_rows $work/top_$net.csv] {
    if {![dict exists $tiles [lindex $row 0]]} {
      set cells_drop [expr {max($cells_drop, [row_drop $net $row])}]
    }
  }
  set cells_drop [expr {$cells_drop * $scale}]
  set verdict [expr {$cells_drop <= $limit_mv ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "ir: %-4s %s top cells %.2f mV (%.2f%%)" $verdict $net $cells_drop [expr {100 * $cells_drop / $supply_mv}]]

  set bins [read_rows $work/top_${net}_map.csv]
  dict for {tile box} $tiles {
    lassign $box x1 y1 x2 y2
    set pins_drop ""
    foreach bin $bins {
      lassign $bin bx1 by1 bx2 by2 value
      if {$bx1 >= $x1 && $by1 >= $y1 && $bx2 <= $x2 && $by2 <= $y2} {
        if {$pins_drop eq "" || $value > $pins_drop} {
          set pins_drop $value
        }
      }
    }
    if {$pins_drop eq ""} {
      error "the $net drop map has no bin inside $tile"
    }
    set pins_drop [expr {$pins_drop * $scale}]
    set sum [expr {$pins_drop + $tile_drop}]
    set verdict [expr {$sum <= $limit_mv ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "ir: %-4s %s %s top at its pins %.2f mV + tile %.2f mV = %.2f mV (%.2f%%)" $verdict $net $tile \
      $pins_drop $tile_drop $sum [expr {100 * $sum / $supply_mv}]]
  }
}
puts [format "ir: limit %.1f mV (%.0f%% of %.2f V) per rail at %s times the workload's power" $limit_mv $limit_pct \
  [expr {$supply_mv / 1e3}] $scale]
exit [expr {$failures ? 1 : 0}]
