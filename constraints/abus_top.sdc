# Jasperware-ABUS top constraints, modes func and shift (ps, fF)

# Sign-off names the mode, and the flow reads func.
set mode func
if { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}

if { $mode eq "shift" } {
  set core_period 10000
  set axi_period 10000
} else {
  set core_period 1000
  set axi_period 2000
}

# clocks
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# axi_clk comes from the same source as clk and rises with every other rising
# edge of clk at time zero, so the two are related and timed together.
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode pins
if { $mode eq "shift" } {
  set test_value 1
} else {
  set test_value 0
}
# scan_en selects the scan input of every flip-flop and opens every clock gate
set_case_analysis $test_value [get_ports scan_en]
# test_mode bypasses both reset synchronizers
set_case_analysis $test_value [get_ports test_mode]

# drivers and loads
# The hand-off's timing views are written without a driving cell, because
# write_timing_model would add its delay to every arc, the clock's included.
if { ![info exists ::abstract_view] || !$::abstract_view } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# core ports
set core_inputs [get_ports core* -filter "direction == input"]
set core_outputs [get_ports core* -filter "direction == output"]
set_input_delay {*}$core_outside -max 400 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 400 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# sequencer
set_input_delay {*}$core_outside -max 500 [get_ports seq_layer_end]
set_input_delay {*}$core_outside -min 0 [get_ports seq_layer_end]
set_output_delay {*}$core_outside -max 500 [get_ports {seq_swap_done seq_error}]
set_output_delay {*}$core_outside -min 0 [get_ports {seq_swap_done seq_error}]

# AXI4-Lite
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_outside -max 900 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# scan
# The tester drives and samples the chains at 100 MHz with 2 ns on each side.
# In func they carry nothing, and a quarter period keeps them constrained.
if { $mode eq "shift" } {
  set scan_delay 2000
} else {
  set scan_delay 250
}
# Chain 9 holds the axi_clk registers, so its ports count from that clock.
set core_scan_inputs [get_ports {scan_in[*]} -filter "name != scan_in\[9\]"]
set core_scan_outputs [get_ports {scan_out[*]} -filter "name != scan_out\[9\]"]
set_input_delay {*}$core_outside -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max $scan_delay [get_ports {scan_in[9]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$axi_outside -max $scan_delay [get_ports {scan_out[9]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[9]}]

# resets
# rst_n is asynchronous to clk and enters a two-stage synchronizer, so hold
# has no meaning. Its wire to the first stage is bounded to one period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous to axi_clk and enters its own two-stage
# synchronizer. It also clears the AXI bridge's ready and response valid
# registers directly, so that they are low from the first edge that samples
# it low. Its rise reaches those registers while the synchronizer's stages
# still hold them clear, so the bound matters there only for its fall. Every
# path from it is bounded to one axi_clk period.
set_max_delay -ignore_clock_latency 2000 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
