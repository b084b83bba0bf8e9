name,figure,value
abus_tile,bench_beats_per_kcycle,990
abus_tile,bench_workload_end_ns,18609
abus_tile,bench_workload_start_ns,6205
abus_tile,cell_area_um2,3791.59
abus_tile,core_area_um2,6739.46
abus_tile,die_area_um2,6802.44
abus_tile,excepted_endpoints,0
abus_tile,exceptions,2
abus_tile,hold_slack_ns,0.000165
abus_tile,period_ns,1
abus_tile,power_mw,7.7893
abus_tile,setup_slack_ns,0.010941
abus_tile,synth_cells,19627
abus_tile,timed_endpoints,21114
abus_tile,wire_length_um,164372
