name,figure,value
mld,bench_cycles_per_ktone,3085
mld,cell_area_um2,18854.9
mld,core_area_um2,46960.1
mld,die_area_um2,47910.8
mld,excepted_endpoints,0
mld,exceptions,4
mld,hold_slack_ns,0.005022
mld,logic_power_mw,59.6982
mld,period_ns,0.904225
mld,power_mw,94.0262
mld,setup_slack_ns,0.005973
mld,synth_cells,127949
mld,timed_endpoints,73574
mld,wire_length_um,614110
