# Net names apart from instance names
# The scan enable tree (buffer_held_net in scan.tcl) names each buffer and the
# net it drives alike, which Verilog does not allow, and a SPEF reader then
# takes the net's nodes for the buffer's pins. Before the final netlist and
# parasitics are written, each such net takes the suffix _net.
proc rename_nets_like_instances {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "names: $renamed nets renamed apart from instances"
}
