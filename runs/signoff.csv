name,figure,value
abus_tile,bench_beats_per_kcycle,990
abus_tile,bench_workload_end_ns,18609
abus_tile,bench_workload_start_ns,6205
abus_tile,cell_area_um2,3441.54
abus_tile,core_area_um2,6739.46
abus_tile,die_area_um2,6802.44
abus_tile,excepted_endpoints,0
abus_tile,exceptions,2
abus_tile,hold_slack_ns,0.011081
abus_tile,period_ns,1
abus_tile,power_mw,7.71612
abus_tile,setup_slack_ns,0.0256
abus_tile,synth_cells,19510
abus_tile,timed_endpoints,21120
abus_tile,wire_length_um,161744
abus_top,bench_beats_per_kcycle,990
abus_top,bench_workload_end_ns,18609
abus_top,bench_workload_start_ns,6205
abus_top,cell_area_um2,804.349
abus_top,core_area_um2,66904.7
abus_top,die_area_um2,67174
abus_top,excepted_endpoints,242
abus_top,exceptions,6
abus_top,hold_slack_ns,0.006154
abus_top,max_delays_ns,3
abus_top,period_ns,1
abus_top,power_mw,64.8219
abus_top,setup_slack_ns,0.126299
abus_top,synth_cells,2025
abus_top,timed_endpoints,16638
abus_top,wire_length_um,121500
