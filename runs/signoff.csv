name,figure,value
mld,bench_cycles_per_ktone,3085
mld,cell_area_um2,18889.8
mld,core_area_um2,46960.1
mld,die_area_um2,47910.8
mld,excepted_endpoints,0
mld,exceptions,4
mld,hold_slack_ns,0.004911
mld,period_ns,0.904225
mld,power_mw,101.166
mld,setup_slack_ns,0.003983
mld,synth_cells,128612
mld,timed_endpoints,73422
mld,wire_length_um,602596
