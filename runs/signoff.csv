name,figure,value
mld,bench_cycles_per_ktone,3085
mld,cell_area_um2,18889.1
mld,core_area_um2,46960.1
mld,die_area_um2,47910.8
mld,excepted_endpoints,0
mld,exceptions,4
mld,hold_slack_ns,0.001448
mld,logic_power_mw,59.4035
mld,period_ns,0.904225
mld,power_mw,93.7349
mld,setup_slack_ns,0.005677
mld,synth_cells,127918
mld,timed_endpoints,73576
mld,wire_length_um,617130
