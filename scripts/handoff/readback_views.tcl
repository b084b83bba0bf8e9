# Read-back of a hand-off LEF abstract and its Liberty at every corner, against the netlist's ports
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set name $::env(HANDOFF_TOP)
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)

set input [open $::env(HANDOFF_PORTS)]
set ports [lsort [split [string trim [read $input]] \n]]
close $input

# LEF
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
set db [ord::get_db]
set master [$db findMaster $name]
if {$master eq "NULL"} {
  error "$::env(HANDOFF_LEF) defines no $name"
}
if {![$master isBlock]} {
  error "$name is [$master getType], not a block"
}
set dbu [[$db getTech] getDbUnitsPerMicron]

set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend lef_pins "[$mterm getName] [string tolower [$mterm getIoType]]"
}
if {[lsort $lef_pins] ne $ports} {
  error "the LEF's [llength $lef_pins] signal pins differ from the netlist's [llength $ports] ports"
}

# Supply pins, on the supply layer only
foreach net {VDD VSS} type {POWER GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    error "$name has no $type pin $net"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        error "$net has a shape on [[$box getTechLayer] getName]"
      }
      incr shapes
    }
  }
  set supply_ports($net) [$mterm getMPins]
  puts "readback: LEF $net [llength [$mterm getMPins]] ports, $shapes shapes on $supply_layer"
}
puts [format "readback: LEF %s %.3f x %.3f um, %d signal pins" $name \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength $lef_pins]]

# Notch obstruction, on every routing layer of the tile
if {$::env(HANDOFF_SETTINGS) ne ""} {
  source $::env(HANDOFF_SETTINGS)
  set notch [list [expr {round(($die_width - $notch_width) * $dbu)}] [expr {round(($die_height - $notch_depth) * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
  set top_level [[[$db getTech] findLayer $max_routing_layer] getRoutingLevel]
  for {set level 1} {$level <= $top_level} {incr level} {
    set layer [[$db getTech] findRoutingLayer $level]
    set covered 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer && [$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1]
          && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      error "no obstruction on [$layer getName] covers the notch"
    }
  }
  puts "readback: LEF notch [lmap value $notch { expr {$value / double($dbu)} }] um obstructed on M1 to $max_routing_layer"
}

# The rows of a CSV file below its header, which must be the one given
proc csv_rows {path header what} {
  set input [open $path]
  set lines [split [string trim [read $input]] \n]
  close $input
  if {[lindex $lines 0] ne $header} {
    error "$what header is '[lindex $lines 0]'"
  }
  return [lrange $lines 1 end]
}

# Notch keep-outs of the top, open on every layer below its grid and covered
# everywhere else
if {$::env(HANDOFF_KEEP_OUTS) ne ""} {
  set keep_outs {}
  foreach line [csv_rows $::env(HANDOFF_KEEP_OUTS) "x1_um,y1_um,x2_um,y2_um" "keep-out list"] {
    set box [lmap value [split $line ,] { expr {round($value * $dbu)} }]
    if {[llength $box] != 4} {
      error "keep-out line '$line' does not parse"
    }
    lappend keep_outs $box
  }
  if {[llength $keep_outs] != $::env(HANDOFF_KEEP_OUT_COUNT)} {
    error "[llength $keep_outs] keep-outs listed, $::env(HANDOFF_KEEP_OUT_COUNT) expected"
  }
  set keep_out_area 0
  foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    set keep_out_area [expr {$keep_out_area + double($x2 - $x1) * ($y2 - $y1)}]
  }
  set open_area [expr {double([$master getWidth]) * [$master getHeight] - $keep_out_area}]
  foreach layer_name $::env(HANDOFF_KEEP_OUT_LAYERS) {
    set layer [[$db getTech] findLayer $layer_name]
    set area 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      foreach keep_out $keep_outs {
        lassign $keep_out x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          error "an obstruction on $layer_name reaches into the keep-out [lmap value $keep_out { expr {$value / double($dbu)} }] um"
        }
      }
    }
    if {abs($area - $open_area) > 1.0} {
      error [format "obstructions on %s cover %.3f um2 outside the keep-outs, which have %.3f um2" $layer_name \
        [expr {$area / $dbu / $dbu}] [expr {$open_area / $dbu / $dbu}]]
    }
  }
  puts "readback: LEF [llength $keep_outs] keep-outs open and the rest obstructed on $::env(HANDOFF_KEEP_OUT_LAYERS)"
}

# Bump map: each bump has exactly one supply port, inside its landing
if {$::env(HANDOFF_BUMP_MAP) ne ""} {
  set bumps 0
  foreach line [csv_rows $::env(HANDOFF_BUMP_MAP) "net,x_um,y_um,landing_um,layer" "bump map"] {
    if {![regexp {^(VDD|VSS),([0-9.]+),([0-9.]+),([0-9.]+),(\w+)$} $line -> net x y landing layer]} {
      error "bump map line '$line' does not parse"
    }
    if {$layer ne $supply_layer} {
      error "bump at $x $y lands on $layer, the pins are on $supply_layer"
    }
    set half [expr {$landing / 2 * $dbu}]
    set inside 0
    foreach mpin $supply_ports($net) {
      set box [$mpin getBBox]
      if {[$box xMin] >= $x * $dbu - $half && [$box xMax] <= $x * $dbu + $half
          && [$box yMin] >= $y * $dbu - $half && [$box yMax] <= $y * $dbu + $half} {
        incr inside
      }
    }
    if {$inside != 1} {
      error "bump $net at $x $y has $inside ports inside its landing"
    }
    incr bumps
  }
  set port_count [expr {[llength $supply_ports(VDD)] + [llength $supply_ports(VSS)]}]
  if {$bumps != $port_count} {
    error "bump map has $bumps bumps, the LEF $port_count supply ports"
  }
  puts "readback: bump map $bumps bumps, each on one supply port inside its landing"
}

# Liberty, one corner each
set corners [dict keys $::env(HANDOFF_LIBS)]
define_corners {*}$corners
dict for {corner library} $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
  set cell [get_lib_cells -quiet ${name}_$corner/$name]
  if {$cell eq ""} {
    error "$library has no cell $name in library ${name}_$corner"
  }
  set lib_pins {}
  foreach pin [get_lib_pins ${name}_$corner/$name/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} {
      continue
    }
    # write_timing_model gives the supply pins as plain inputs without arcs.
    if {[get_name $pin] in {VDD VSS}} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "bidirect"} {
      set direction inout
    }
    lappend lib_pins "[get_name $pin] $direction"
  }
  if {[lsort $lib_pins] ne $ports} {
    error "[file tail $library] has [llength $lib_pins] signal pins, the netlist [llength $ports] ports, or they differ"
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {$arcs == 0} {
    error "[file tail $library] has no timing arcs"
  }
  puts "readback: Liberty [file tail $library] at $corner, [llength $lib_pins] signal pins, $arcs arc sets"
}
