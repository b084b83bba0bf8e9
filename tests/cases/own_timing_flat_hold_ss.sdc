# own-timing-flat bad input: the top's constraints with 300 ps of hold uncertainty on core_clk at SS only
source constraints/abus_top.sdc
if {$::env(FLAT_CORNER) eq "SS"} {
  set_clock_uncertainty -hold 300 [get_clocks core_clk]
}
