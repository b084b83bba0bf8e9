# abus_top floorplan
set stage_input build/top/1_synth.v
source flow/top/open.tcl

set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
proc snap_up { value grid } { expr { ceil($value / $grid - 1e-6) * $grid } }
proc snap { value grid } { expr { round($value / $grid) * $grid } }

# outline from the tile's abstract
set tile_master [[ord::get_db] findMaster abus_tile]
set tile_width [expr { [$tile_master getWidth] / double($dbu) }]
set tile_height [expr { [$tile_master getHeight] / double($dbu) }]
# The tile rounds its notch depth down to whole double rows.
set notch_width [snap [expr { 0.25 * $tile_width }] $site_width]
set notch_depth [expr { floor(0.35 * $tile_height / (2 * $row_height)) * 2 * $row_height }]

set end_column 10.0
set channel 4.0
set strip [expr { round(3.0 / $row_height) * $row_height }]
set spine [expr { round(12.0 / $row_height) * $row_height }]

# Half a row between die edge and core keeps the outer rails, and their vias,
# inside the die.
set margin [expr { $row_height / 2 }]
set south_y [expr { $margin + $strip }]
set north_y [expr { $margin + [snap_up [expr { $south_y + $tile_height - $margin }] $row_height] + $spine }]
set core_top [expr { $margin + [snap_up [expr { $north_y + $tile_height - $margin }] $row_height] + $strip }]
set die_height [expr { $core_top + $margin }]
set die_width [snap_up [expr { 2 * $end_column + 4 * $tile_width + 3 * $channel }] $site_width]
puts [format "die %.3f x %.3f um from a %.3f x %.3f um tile" $die_width $die_height $tile_width $tile_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $margin $die_width $core_top" \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# Shift that puts the tile's signal pins on layer, turned R180 at location,
# on the tracks of that layer along axis (x or y)
proc track_offset { location layer axis } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster abus_tile]
  set pin_box {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
      if { $pin_box eq {} && [[$box getTechLayer] getName] eq $layer } {
        set pin_box $box
      }
    }
  }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $axis eq "x" } {
    set tracks [$grid getGridX]
    set centre [expr { round($location * $dbu) + [$master getWidth] - ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  } else {
    set tracks [$grid getGridY]
    set centre [expr { round($location * $dbu) + [$master getHeight] - ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  }
  set first [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $first }]
  set step [expr { round(double($centre - $first) / $pitch) * $pitch + $first - $centre }]
  return [expr { double($step) / $dbu }]
}

# tiles: north row west to east in R0, south row east to west in R180
# In R180 the kit's M4 and M6 tracks cannot both meet the mirrored ring pins,
# because their offsets differ in parity. The south row is placed exactly,
# with its M5 pins and its M4 ring pins on track.
foreach tile [get_cells -filter "ref_name == abus_tile"] {
  set name [get_full_name $tile]
  regexp {^u_tile(\d)$} $name -> index
  set column [expr { $index < 4 ? $index : 7 - $index }]
  set x [snap [expr { $end_column + $column * ($tile_width + $channel) }] $site_width]
  if { $index < 4 } {
    place_macro -macro_name $name -location "$x $north_y" -orientation R0
  } else {
    set x [expr { $x + [track_offset $x M5 x] }]
    set y [expr { $south_y + [track_offset $south_y M4 y] }]
    place_macro -macro_name $name -location "$x $y" -orientation R180 -exact
  }
}
# The south tiles sit on the M5 tracks rather than the site grid, and a row
# cut flush with a tile then leaves its end cap 18 nm from the tile's well,
# where WELL.S.2 asks 54 nm. Two sites of halo keep every row clear.
cut_rows -halo_width_x 0.108 -halo_width_y 0

# tile pins off the top's tracks
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set off_track [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if { [$layer getDirection] eq "VERTICAL" } {
      set tracks [$grid getGridX]
      set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    } else {
      set tracks [$grid getGridY]
      set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
    if { ($centre - [lindex $tracks 0]) % $pitch != 0 } {
      dict incr off_track [$layer getName]
    }
  }
  if { [dict size $off_track] } {
    puts "[$inst getName] [$inst getOrient]: pins off track [dict get $off_track]"
  }
}

# Rows cannot be cut by a blockage, so the rows in front of each notch are
# split here, to leave the strip there empty for the core's banks.
set row_part 0
proc clear_rows { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }] box_x1 box_y1 box_x2 box_y2
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if { [$bbox yMax] <= $box_y1 || [$bbox yMin] >= $box_y2 || [$bbox xMax] <= $box_x1
         || [$bbox xMin] >= $box_x2 } {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    regsub {_part\d+$} $name {} name
    set orient [$row getOrient]
    set left_sites [expr { max(0, ($box_x1 - [$bbox xMin]) / $step) }]
    set right_x [expr { [$bbox xMin] + (($box_x2 - [$bbox xMin] + $step - 1) / $step) * $step }]
    set right_sites [expr { ([$bbox xMax] - $right_x) / $step }]
    set row_x [$bbox xMin]
    set row_y [$bbox yMin]
    odb::dbRow_destroy $row
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_part[incr ::row_part] $site $row_x $row_y $orient HORIZONTAL $left_sites $step
    }
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_part[incr ::row_part] $site $right_x $row_y $orient HORIZONTAL $right_sites $step
    }
  }
}

# notch keep-outs: the notch and the strip in front of it hold no cell and no
# signal wire up to M7
foreach tile [get_cells -filter "ref_name == abus_tile"] {
  set inst [$block findInst [get_full_name $tile]]
  set bbox [$inst getBBox]
  set x_min [expr { [$bbox xMin] / double($dbu) }]
  set y_min [expr { [$bbox yMin] / double($dbu) }]
  set x_max [expr { [$bbox xMax] / double($dbu) }]
  set y_max [expr { [$bbox yMax] / double($dbu) }]
  if { [$inst getOrient] eq "R0" } {
    set keep_out [list [expr { $x_max - $notch_width }] [expr { $y_max - $notch_depth }] $x_max $die_height]
  } else {
    set keep_out [list $x_min 0 [expr { $x_min + $notch_width }] [expr { $y_min + $notch_depth }]]
  }
  create_blockage -region $keep_out
  clear_rows {*}$keep_out
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      {*}[lmap value $keep_out { expr { round($value * $dbu) } }]
  }
  dict set notch_keep_out [$inst getName] $keep_out
}

# channels between neighbours in a row
# A channel carries only the ring hop, straight across on M4, and its short
# rows held nothing but taps. Their rails brought the grid's via stacks into
# the path of the ring wires, so the rows are removed.
foreach tile [get_cells -filter "ref_name == abus_tile"] {
  set box [[$block findInst [get_full_name $tile]] getBBox]
  foreach other [get_cells -filter "ref_name == abus_tile"] {
    set other_box [[$block findInst [get_full_name $other]] getBBox]
    if { [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]
         && [$other_box xMin] - [$box xMax] < 10 * $dbu } {
      clear_rows [expr { [$box xMax] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$other_box xMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]
    }
  }
}

# rows along the pin edges
# Core ports leave their pins at the die edge, and the tiles' M5 pins leave
# theirs at the tile edges, on M5 tracks one after another. The rail of the
# next row carries a via stack up to each M7 strap, and where that stack sat
# on a pin's track the pin could not be reached. The row along each of these
# edges is removed, which gives every pin a row's height to step aside.
set core_box [$block getCoreArea]
set edges [list [list [$core_box yMin] 1] [list [$core_box yMax] -1]]
foreach tile [get_cells -filter "ref_name == abus_tile"] {
  set box [[$block findInst [get_full_name $tile]] getBBox]
  lappend edges [list [$box yMin] -1] [list [$box yMax] 1]
}
foreach edge [lsort -unique $edges] {
  lassign $edge y side
  set band [expr { $y + $side * 0.2 * $dbu }]
  clear_rows 0 [expr { min($y, $band) / double($dbu) }] $die_width [expr { max($y, $band) / double($dbu) }]
}

# Core pins face their own tile pin across the strip, on the same M5 track,
# so each port and its buffer sit in a straight line in front of the tile.
set m5_pitch 0.048
set m5_offset 0.012
set west_ports {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if { ![regexp {^core(\d)_} $name -> index] } {
    if { [$port getSigType] eq "SIGNAL" || [$port getSigType] eq "CLOCK" } {
      lappend west_ports $name
    }
    continue
  }
  set tile_pin {}
  foreach iterm [[$port getNet] getITerms] {
    if { [[$iterm getInst] getName] eq "u_tile$index" } {
      set tile_pin $iterm
    }
  }
  if { $tile_pin eq {} } {
    error "port $name does not reach a pin of u_tile$index"
  }
  set pin_box [$tile_pin getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
  set x [expr { $m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch }]
  set keep_out [dict get $notch_keep_out u_tile$index]
  if { $x >= [lindex $keep_out 0] && $x <= [lindex $keep_out 2] } {
    error "port $name would sit in front of the notch of u_tile$index"
  }
  set y [expr { $index < 4 ? $die_height : 0 }]
  place_pin -pin_name $name -layer M5 -location "$x $y" -pin_size {0.024 0.2} -force_to_die_boundary
}

# AXI, sequencer, clock, reset and test pins at the west end of the spine
set spine_low [expr { $south_y + $tile_height + 0.5 }]
set spine_high [expr { $north_y - 0.5 }]
set_io_pin_constraint -pin_names $west_ports -region "left:$spine_low-$spine_high"
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

# report
set row_area 0
foreach row [$block getRows] {
  set bbox [$row getBBox]
  set row_area [expr { $row_area + [$bbox dx] * double([$bbox dy]) / $dbu / $dbu }]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  }
}
puts [format "rows %d, row area %.1f um2, cell area %.1f um2, utilization %.1f%%" \
  [llength [$block getRows]] $row_area $cell_area [expr { 100.0 * $cell_area / $row_area }]]
foreach tile [lsort [lmap cell [get_cells -filter "ref_name == abus_tile"] { get_full_name $cell }]] {
  set inst [$block findInst $tile]
  set bbox [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" $tile [$inst getOrient] \
    [expr { [$bbox xMin] / double($dbu) }] [expr { [$bbox yMin] / double($dbu) }]]
}

write_db build/top/2_floorplan.odb
