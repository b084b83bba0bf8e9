# abus_top ECO: repair on the routed database's own parasitics, routing of the changed nets only
set stage_input build/top/7_route.odb
set eco_output build/top/8_eco.odb
if { [info exists ::env(TOP_ECO_INPUT)] } {
  set stage_input $::env(TOP_ECO_INPUT)
}
if { [info exists ::env(TOP_ECO_OUTPUT)] } {
  set eco_output $::env(TOP_ECO_OUTPUT)
}
set eco_dir build/top
source flow/top/corners.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Repair margins
# Hold is repaired 16 ps beyond the uncertainty. The tiles' timing views read
# the hold of their core inputs about 13 ps better than flat timing of the
# whole bus does: with u_tile1's registers clocked 14 ps after the spine's at
# FF, the views gave +9.3 ps where flat timing gave -3.6 ps (record run of
# 6b3198a). Slews and loads are read from the extraction here, so they need
# none of the route stage's margins.
set setup_margin 5
set hold_margin 16
set slew_margin 0
set cap_margin 0

# Fill goes in ahead of detailed routing, as in the route stage, so that the
# router sees the decap cells' own M1 shapes.
set fill_before_route 1
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

source flow/common/eco.tcl
