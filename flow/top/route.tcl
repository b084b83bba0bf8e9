# abus_top routing: global route and repair, fill, detailed route
set stage_input build/top/6_cts.odb
source flow/top/corners.tcl
source flow/top/balance.tcl
file mkdir build/top/reports

# M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Global route
# Overflow left after the congestion iterations stops the stage here.
pin_access
global_route -congestion_iterations 30 -verbose -congestion_report_file build/top/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tile_balance

# Repair on global-route parasitics
# Extracted wires read up to 16 ps worse for hold at FF, and slews up to 29%
# higher on the long configuration read-back nets, than the global-route
# estimates (runs/top-first-signoff.rst), so both repairs keep a margin.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/top/reports/congestion_repair.rpt
check_placement -verbose

# Reports, setup at SS and hold at FF
estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Detailed routing starts only within 50 ps of setup at SS.
set setup_slack [sta::worst_slack_cmd max]
if { $setup_slack < -50e-12 } {
  error [format "worst setup slack %.1f ps at global route, detailed routing needs -50 ps or better" \
    [expr { $setup_slack * 1e12 }]]
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing to repair.
check_antennas

# Fill
# Fill goes in ahead of detailed routing, so that the router sees the decap
# cells' own M1 shapes and keeps its spacing to them.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc build/top/reports/route_drc.rpt -output_maze build/top/reports/maze.log \
  -drc_report_iter_step 5 -verbose 1
if { ![design_is_routed -verbose] } {
  error "nets left unrouted"
}
check_antennas

# Supply
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/top/7_route.odb
