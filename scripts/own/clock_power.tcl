# Nets of the clock group with their wire and load pin capacitances
set output_path $::env(CLOCK_POWER_NETS)

foreach library $::env(CLOCK_POWER_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_POWER_DB)

set spef $::env(CLOCK_POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Port loads are given in pF, as in the power run.
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {[info exists ::env(CLOCK_POWER_PORT_SDC)] && $::env(CLOCK_POWER_PORT_SDC) ne ""} {
  source $::env(CLOCK_POWER_PORT_SDC)
}
set scene [sta::cmd_scene]

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc femto {farads} {
  format %.6f [expr {$farads * 1e15}]
}

# One row a net: net, driver, driver cell, wire capacitance, then instance,
# cell, pin and capacitance of each load, in fF. The capacitances come from
# the timing engine's own accessors (Net wire_capacitance, LibertyPort
# capacitance) at max, the load that the power engine charges the driver with.
proc net_row {net driver_name driver_cell driver_pin} {
  set row [list [plain $net] $driver_name $driver_cell [femto [$net wire_capacitance $::scene max]]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin eq $driver_pin} continue
    set library_port [$pin liberty_port]
    if {$library_port eq "NULL"} {
      error "no Liberty for the load [plain $pin] on [plain $net]"
    }
    set inst [$pin instance]
    lappend row [plain $inst] [get_property $inst ref_name] [get_property $pin lib_pin_name] \
      [femto [$library_port capacitance $::scene max]]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {$port eq $driver_pin || [get_property $port direction] ne "output"} continue
    lappend row [plain $port] port [plain $port] [femto [sta::port_ext_pin_cap $port max]]
  }
  return $row
}

# Clock group drivers
set list_stream [open $::env(CLOCK_POWER_INSTANCES)]
set names [split [string trim [read $list_stream]] \n]
close $list_stream
set stream [open $output_path w]
set nets 0
set unconnected 0
foreach name $names {
  set inst [get_cells -quiet $name]
  if {[llength $inst] != 1} {
    error "clock group instance $name not found in the database"
  }
  set cell [get_property $inst ref_name]
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] == 0} {
    error "clock group instance $name has no output pin"
  }
  foreach pin $outputs {
    set net [$pin net]
    # The tree builder's dummy loads leave their output open.
    if {$net eq "NULL"} {
      puts $stream [join [list - $name $cell 0.000000] \t]
      incr unconnected
      continue
    }
    puts $stream [join [net_row $net $name $cell $pin] \t]
    incr nets
  }
}

# Clock ports
# A port has no instance in the power table, so its net is written for the
# record with the port as driver and counts to no component.
set port_nets 0
foreach name $::env(CLOCK_POWER_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "clock port $name not found"
  }
  set db_net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$db_net eq "NULL"} {
    error "clock port $name drives no net"
  }
  set net [get_nets [$db_net getName]]
  puts $stream [join [net_row $net $name port $port] \t]
  incr port_nets
}
close $stream
puts "clock-nets: [llength $names] instances, $nets nets, $unconnected open outputs, $port_nets port nets"
