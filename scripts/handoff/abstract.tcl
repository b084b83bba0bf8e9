# Hand-off LEF abstract and physical netlist of one level, and the top's bump map
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set name [$block getName]
set dbu [$block getDbUnitsPerMicron]
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)

proc microns {value} {
  return [string trimright [string trimright [format %.4f [expr {$value / double($::dbu)}]] 0] .]
}

proc rect_line {x1 y1 x2 y2} {
  return "        RECT  [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

# Netlist with fill, tap and decap cells and their supply connections
write_verilog -include_pwr_gnd $out/${name}_physical.v

# Supply pins
# write_abstract_lef gives a supply pin wherever a rail or strap meets the
# outline. Those slivers are no place to connect, so each supply pin is
# written again: the tile's from its own pins on the supply layer, the top's
# from its bump landings.
set ports [dict create VDD {} VSS {}]
if {$::env(HANDOFF_BUMPS) eq ""} {
  foreach net {VDD VSS} {
    set rects {}
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $supply_layer} {
            lappend rects [rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {[llength $rects] == 0} {
      error "$net has no pin on $supply_layer"
    }
    dict lappend ports $net $rects
  }
} else {
  source $::env(HANDOFF_BUMPS)

  # A landing spans straps of both nets, so the pin of a bump is the part
  # of its own net's straps inside the landing, as for the grid's feed points.
  set half [expr {round($bump_landing / 2 * $dbu)}]
  set csv [open $out/${name}_bumps.csv w]
  puts $csv "net,x_um,y_um,landing_um,layer"
  foreach bump $bumps {
    lassign $bump net x y
    set x1 [expr {round($x * $dbu) - $half}]
    set y1 [expr {round($y * $dbu) - $half}]
    set x2 [expr {round($x * $dbu) + $half}]
    set y2 [expr {round($y * $dbu) + $half}]
    set rects {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_layer} {
          continue
        }
        if {[$wire xMax] > $x1 && [$wire xMin] < $x2 && [$wire yMax] > $y1 && [$wire yMin] < $y2} {
          lappend rects [rect_line [expr {max([$wire xMin], $x1)}] [expr {max([$wire yMin], $y1)}] \
            [expr {min([$wire xMax], $x2)}] [expr {min([$wire yMax], $y2)}]]
        }
      }
    }
    if {[llength $rects] == 0} {
      error "bump $net at $x $y lands on no $net strap on $supply_layer"
    }
    dict lappend ports $net $rects
    puts $csv "$net,$x,$y,$bump_landing,$supply_layer"
  }
  close $csv
  puts "abstract: [llength $bumps] bumps in ${name}_bumps.csv"
}

# Notch keep-outs
# The top's floorplan obstructs each keep-out on every layer below its own
# grid, and whatever sits in a notch may use those layers there, so the
# abstract leaves them open. A keep-out is a box that is obstructed on each of
# those layers.
set keep_out_layers $::env(HANDOFF_KEEP_OUT_LAYERS)
set keep_outs {}
if {$keep_out_layers ne ""} {
  set layer_boxes [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend layer_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
  }
  dict for {box layers} $layer_boxes {
    set on_each 1
    foreach layer $keep_out_layers {
      if {$layer ni $layers} {
        set on_each 0
      }
    }
    if {$on_each} {
      lappend keep_outs $box
    }
  }
  if {[llength $keep_outs] == 0} {
    error "no box is obstructed on each of $keep_out_layers"
  }
  set csv [open $work/${name}_keep_outs.csv w]
  puts $csv "x1_um,y1_um,x2_um,y2_um"
  foreach box [lsort -index 0 -integer [lsort -index 1 -integer $keep_outs]] {
    puts $csv [join [lmap value $box { microns $value }] ,]
  }
  close $csv
  puts "abstract: [llength $keep_outs] keep-outs left open on $keep_out_layers"
}

# The die less the keep-outs, as rectangles: the columns between the
# keep-outs' x edges, each cut at their y edges, then joined across columns
# where they agree in y.
proc open_cover {die keep_outs} {
  lassign $die die_x1 die_y1 die_x2 die_y2
  set xs [list $die_x1 $die_x2]
  foreach box $keep_outs {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -unique -integer $xs]
  set rects {}
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set cuts {}
    foreach box $keep_outs {
      lassign $box box_x1 box_y1 box_x2 box_y2
      if {$box_x1 <= $x1 && $box_x2 >= $x2} {
        lappend cuts [list $box_y1 $box_y2]
      }
    }
    set y $die_y1
    foreach cut [lsort -index 0 -integer $cuts] {
      if {[lindex $cut 0] > $y} {
        lappend rects [list $x1 $y $x2 [lindex $cut 0]]
      }
      set y [expr {max($y, [lindex $cut 1])}]
    }
    if {$y < $die_y2} {
      lappend rects [list $x1 $y $x2 $die_y2]
    }
  }
  set joined {}
  foreach rect [lsort -index 1 -integer [lsort -index 3 -integer [lsort -index 0 -integer $rects]]] {
    set last [lindex $joined end]
    if {$last ne "" && [lindex $last 2] == [lindex $rect 0] && [lindex $last 1] == [lindex $rect 1]
        && [lindex $last 3] == [lindex $rect 3]} {
      lset joined end 2 [lindex $rect 2]
    } else {
      lappend joined $rect
    }
  }
  return $joined
}

# On the keep-out layers the obstruction is the die less the keep-outs.
set cover_lines {}
if {[llength $keep_outs] > 0} {
  set die [$block getDieArea]
  foreach rect [open_cover [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $keep_outs] {
    lappend cover_lines [rect_line {*}$rect]
  }
}

# Every layer that the block uses is covered whole, the tile's notch included.
set raw $work/${name}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

set input [open $raw]
set lines [split [string trimright [read $input] \n] \n]
close $input
set lef [open $out/$name.lef w]
set skipping ""
set written 0
set obstruction_layer ""
set opened 0
foreach line $lines {
  if {[llength $keep_outs] > 0 && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
    set obstruction_layer [expr {$written && $layer in $keep_out_layers ? $layer : ""}]
    if {$obstruction_layer ne ""} {
      puts $lef $line
      puts $lef [join $cover_lines \n]
      incr opened
      continue
    }
  }
  if {$obstruction_layer ne ""} {
    if {[regexp {^\s+RECT } $line]} {
      continue
    }
    set obstruction_layer ""
  }
  if {$skipping ne ""} {
    if {$line eq "  END $skipping"} {
      set skipping ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
    set skipping $net
    continue
  }
  if {$line eq "  OBS"} {
    foreach net {VDD VSS} use {POWER GROUND} {
      puts $lef "  PIN $net"
      puts $lef "    DIRECTION INOUT ;"
      puts $lef "    USE $use ;"
      foreach port [dict get $ports $net] {
        puts $lef "    PORT"
        puts $lef "      LAYER $supply_layer ;"
        puts $lef [join $port \n]
        puts $lef "    END"
      }
      puts $lef "  END $net"
    }
    set written 1
  }
  puts $lef $line
}
close $lef
if {!$written} {
  error "$raw has no OBS section to put the supply pins before"
}
if {[llength $keep_outs] > 0 && $opened != [llength $keep_out_layers]} {
  error "$raw obstructs $opened of the keep-out layers $keep_out_layers"
}
foreach net {VDD VSS} {
  set shapes [llength [concat {*}[dict get $ports $net]]]
  puts "abstract: $net [llength [dict get $ports $net]] ports, $shapes shapes on $supply_layer"
}
