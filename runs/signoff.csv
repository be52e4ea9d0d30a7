name,figure,value
mld,bench_cycles_per_ktone,3085
mld,cell_area_um2,18892
mld,core_area_um2,46960.1
mld,die_area_um2,47910.8
mld,excepted_endpoints,0
mld,exceptions,4
mld,hold_slack_ns,0.001147
mld,period_ns,0.904225
mld,power_mw,101.186
mld,setup_slack_ns,0.00571
mld,synth_cells,128612
mld,timed_endpoints,73422
mld,wire_length_um,602628
