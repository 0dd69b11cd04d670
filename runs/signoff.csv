name,figure,value
wfu,bench_stall_cycles,0
wfu,bench_window_cycles,285
wfu,cell_area_um2,8855.47
wfu,core_area_um2,44421.6
wfu,die_area_um2,46349.8
wfu,excepted_endpoints,984
wfu,exceptions,15
wfu,hold_slack_ns,0.007581
wfu,max_delays_ns,28.222
wfu,period_ns,1.111
wfu,power_mw,73.4913
wfu,setup_slack_ns,0.058455
wfu,synth_cells,51849
wfu,timed_endpoints,56335
wfu,wire_length_um,450736
wfu_1g,bench_stall_cycles,0
wfu_1g,bench_window_cycles,285
wfu_1g,cell_area_um2,8932.6
wfu_1g,core_area_um2,44421.6
wfu_1g,die_area_um2,46349.8
wfu_1g,excepted_endpoints,984
wfu_1g,exceptions,15
wfu_1g,hold_slack_ns,0.00924
wfu_1g,max_delays_ns,28
wfu_1g,period_ns,1
wfu_1g,power_mw,78.5484
wfu_1g,setup_slack_ns,0.027125
wfu_1g,synth_cells,52736
wfu_1g,timed_endpoints,56335
wfu_1g,wire_length_um,446307
wfu_compact,bench_stall_cycles,0
wfu_compact,bench_window_cycles,285
wfu_compact,cell_area_um2,8856.81
wfu_compact,core_area_um2,36334.8
wfu_compact,die_area_um2,38016.4
wfu_compact,excepted_endpoints,984
wfu_compact,exceptions,15
wfu_compact,hold_slack_ns,0.009895
wfu_compact,max_delays_ns,28.222
wfu_compact,period_ns,1.111
wfu_compact,power_mw,73.5735
wfu_compact,setup_slack_ns,0.083768
wfu_compact,synth_cells,51849
wfu_compact,timed_endpoints,56335
wfu_compact,wire_length_um,483965
wfu_eco,bench_stall_cycles,0
wfu_eco,bench_window_cycles,285
wfu_eco,cell_area_um2,8861.53
wfu_eco,core_area_um2,44421.6
wfu_eco,die_area_um2,46349.8
wfu_eco,eco_cells_changed,52
wfu_eco,excepted_endpoints,984
wfu_eco,exceptions,15
wfu_eco,hold_slack_ns,0.007581
wfu_eco,max_delays_ns,28.222
wfu_eco,period_ns,1.111
wfu_eco,power_mw,73.4916
wfu_eco,setup_slack_ns,0.058455
wfu_eco,synth_cells,51849
wfu_eco,timed_endpoints,56335
wfu_eco,wire_length_um,459156
