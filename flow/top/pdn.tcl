# abus_top power grid from the bump array
set stage_input build/top/2_floorplan.odb
source flow/top/open.tcl
source flow/top/bumps.tcl

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]

# bump array against the die
set columns [lsort -real -unique [lmap bump $bumps { lindex $bump 1 }]]
set rows [lsort -real -unique [lmap bump $bumps { lindex $bump 2 }]]
set array_x [expr { ([lindex $columns 0] + [lindex $columns end]) / 2.0 }]
set array_y [expr { ([lindex $rows 0] + [lindex $rows end]) / 2.0 }]
if { abs($array_x - $die_width / 2) > 1.0 || abs($array_y - $die_height / 2) > 1.0 } {
  error [format "bump array centred at %.2f %.2f, die centre %.2f %.2f" \
    $array_x $array_y [expr { $die_width / 2 }] [expr { $die_height / 2 }]]
}
foreach bump $bumps {
  lassign $bump net x y
  set column [lsearch -real $columns $x]
  set row [lsearch -real $rows $y]
  set expected [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
  if { $net ne $expected } {
    error "bump at $x $y is $net, the checkerboard puts $expected there"
  }
}
puts "[llength $bumps] bumps, [llength $columns] columns by [llength $rows] rows"

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Each bump column gets a VDD group of M9 straps west of its centre and a VSS
# group east of it, and each bump row a VDD group south and a VSS group north,
# so a bump of either net lands on its own net's straps.
# M9 is at most 2 um wide (M9.W.5), so each 17.8 um group is seven 1.6 um
# straps 1.1 um apart, over the 1.0 um that wide straps on M9 need; the two
# groups of a column are 1.1 um apart too.
set m9_width 1.6
set m9_pitch 2.7
set m9_count 7
set m9_group [expr { $m9_count * $m9_pitch - ($m9_pitch - $m9_width) }]
set m8_width 1.6
set m8_wires 3
set m8_middle_wires 2
set m8_gap 2.2
set m8_strip_width 0.48
set m7_width 0.544
set m7_pitch 4.32
set m7_tile_pitch 1.728

define_pdn_grid -name top -voltage_domains CORE

# cell rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps over tiles, spine, strips and channels. The pitch divides the
# tile pitch, and a VDD and VSS pair sits in the middle of every channel.
set west_tile [$block findInst u_tile0]
set next_tile [$block findInst u_tile1]
set east_tile [$block findInst u_tile3]
set tile_pitch [expr { ([[$east_tile getBBox] xMin] - [[$west_tile getBBox] xMin]) / 3.0 / $dbu }]
set m7_pitch [expr { $tile_pitch / round($tile_pitch / $m7_pitch) }]
set channel_middle [expr { ([[$west_tile getBBox] xMax] + [[$next_tile getBBox] xMin]) / 2.0 / $dbu }]
set m7_offset [expr { fmod($channel_middle - $m7_pitch / 4, $m7_pitch) }]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr { $m7_pitch / 2 - $m7_width }] \
  -pitch $m7_pitch -offset $m7_offset -nets {VDD VSS} -extend_to_boundary
puts [format "M7 pitch %.4f um, first VDD strap at %.3f um" $m7_pitch $m7_offset]

# M8 groups under the bump rows, and a lighter group halfway between rows and
# at the die's edges, so that no M7 strap runs more than about 10 um to M8.
# No group wire enters a port-buffer strip, which gets a narrow pair of its
# own, so that the strip's M7 straps of both nets find M8. pdngen drops an M8
# strap closer than about 2 um to a wide neighbour, so the wires of a group
# stand 2.2 um apart.
set south_strip_top [expr { [[[$block findInst u_tile4] getBBox] yMin] / double($dbu) }]
set north_strip_bottom [expr { [[[$block findInst u_tile0] getBBox] yMax] / double($dbu) }]
set first_row [lindex $rows 0]
set row_pitch [expr { [lindex $rows 1] - $first_row }]
set m8_lines {}
for { set middle [expr { $first_row - $row_pitch / 2 }] } { $middle < $die_height } \
  { set middle [expr { $middle + $row_pitch / 2 }] } {
  set wires [expr { [lsearch -real $rows $middle] >= 0 ? $m8_wires : $m8_middle_wires }]
  for { set wire 0 } { $wire < $wires } { incr wire } {
    set step [expr { $m8_gap / 2 + $m8_width / 2 + $wire * ($m8_width + $m8_gap) }]
    foreach net {VDD VSS} y [list [expr { $middle - $step }] [expr { $middle + $step }]] {
      if { $y - $m8_width / 2 > $south_strip_top && $y + $m8_width / 2 < $north_strip_bottom } {
        lappend m8_lines [list $net $y $m8_width]
      }
    }
  }
}
foreach middle [list [expr { $south_strip_top / 2 }] [expr { ($north_strip_bottom + $die_height) / 2 }]] {
  lappend m8_lines [list VDD [expr { $middle - $m8_strip_width }] $m8_strip_width]
  lappend m8_lines [list VSS [expr { $middle + $m8_strip_width }] $m8_strip_width]
}

# pdngen offsets give strap centres from the core's lower edge
set core_y [expr { [[$block getCoreArea] yMin] / double($dbu) }]
foreach line $m8_lines {
  lassign $line net y width
  add_pdn_stripe -grid top -layer M8 -width $width -pitch $die_height -offset [expr { $y - $core_y }] \
    -nets $net -extend_to_boundary
}

# M9 pairs under the bump columns
set first_column [lindex $columns 0]
set column_pitch [expr { [lindex $columns 1] - $first_column }]
set m9_nets [concat [lrepeat $m9_count VDD] [lrepeat $m9_count VSS]]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr { $m9_pitch - $m9_width }] \
  -pitch $column_pitch -offset [expr { $first_column - ($m9_pitch - $m9_width) / 2 - $m9_group }] \
  -nets $m9_nets -extend_to_boundary

# Cut pitches above M6 are set by hand, because pdngen's default arrays break
# the kit's via spacing there. A rail joins an M7 strap through a stack one
# cut wide, because a stack as wide as the strap puts 0.5 um pads on M3 to M5
# at every rail and closes the M5 tracks of the core pins in the strips. The
# top's own cells draw little, and the tiles are fed from M7 to M6.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 1
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Over the tiles M7 carries no top signal, so its straps are denser there.
# Each joins the tile's M6 straps below and the M8 above.
define_pdn_grid -name tile -macro -cells abus_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tile -layer M7 -width $m7_width -spacing [expr { $m7_tile_pitch / 2 - $m7_width }] \
  -pitch $m7_tile_pitch -offset [expr { $m7_tile_pitch / 4 }] -nets {VDD VSS}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.08

pdngen

# every bump must land on metal of its own net
proc strap_under { net layer x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne $layer } {
        continue
      }
      set wx1 [expr { [$wire xMin] / double($dbu) }]
      set wx2 [expr { [$wire xMax] / double($dbu) }]
      set wy1 [expr { [$wire yMin] / double($dbu) }]
      set wy2 [expr { [$wire yMax] / double($dbu) }]
      if { $wx2 > $x1 && $wx1 < $x2 && $wy2 > $y1 && $wy1 < $y2 } {
        lappend found [list [expr { max($wx1, $x1) }] [expr { max($wy1, $y1) }] \
          [expr { min($wx2, $x2) }] [expr { min($wy2, $y2) }]]
      }
    }
  }
  return $found
}

# Feed points for the drop analysis and for sign-off: a grid of points on the
# bump's own strap inside its landing, since one point per bump overstates
# the spreading resistance of the thin M9.
set half [expr { $bump_landing / 2 }]
set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
  lassign $bump net x y
  set under [strap_under $net M9 [expr { $x - $half }] [expr { $y - $half }] \
    [expr { $x + $half }] [expr { $y + $half }]]
  if { [llength $under] == 0 } {
    error "bump $net at $x $y lands on no $net strap"
  }
  foreach box $under {
    lassign $box x1 y1 x2 y2
    foreach fraction_x {0.25 0.5 0.75} {
      for { set step 1.0 } { $step < $y2 - $y1 } { set step [expr { $step + 2.0 }] } {
        dict lappend sources $net [list M9 \
          [format %.3f [expr { $x1 + $fraction_x * ($x2 - $x1) }]] [format %.3f [expr { $y1 + $step }]]]
      }
    }
  }
}

set toml [open build/top/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set points [lmap point [dict get $sources $net] { format {["%s", %s, %s]} {*}$point }]
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml

foreach net {VDD VSS} {
  set voltage [expr { $net eq "VDD" ? 0.63 : 0.0 }]
  set vsrc [open build/top/bumps_$net.vsrc w]
  foreach point [dict get $sources $net] {
    puts $vsrc "[lindex $point 1], [lindex $point 2], 0.1, $voltage"
  }
  close $vsrc
}
puts "feed points: VDD [llength [dict get $sources VDD]], VSS [llength [dict get $sources VSS]]"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db build/top/3_pdn.odb
