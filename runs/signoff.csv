name,figure,value
wfu,bench_cycles,562
wfu,bench_stall_cycles,0
wfu,bench_window_cycles,562
wfu,cell_area_um2,9219.81
wfu,core_area_um2,44421.6
wfu,die_area_um2,46349.8
wfu,excepted_endpoints,984
wfu,exceptions,15
wfu,hold_slack_ns,0.009223
wfu,max_delays_ns,28.222
wfu,period_ns,1.111
wfu,power_mw,74.3468
wfu,setup_slack_ns,0.090165
wfu,synth_cells,54407
wfu,timed_endpoints,58495
wfu,wire_length_um,460850
wfu_1g,bench_cycles,562
wfu_1g,bench_stall_cycles,0
wfu_1g,bench_window_cycles,562
wfu_1g,cell_area_um2,9552.1
wfu_1g,core_area_um2,44421.6
wfu_1g,die_area_um2,46349.8
wfu_1g,excepted_endpoints,984
wfu_1g,exceptions,15
wfu_1g,hold_slack_ns,0.009964
wfu_1g,max_delays_ns,28
wfu_1g,period_ns,1
wfu_1g,power_mw,79.6985
wfu_1g,setup_slack_ns,0.060045
wfu_1g,synth_cells,56967
wfu_1g,timed_endpoints,58495
wfu_1g,wire_length_um,489858
wfu_compact,bench_cycles,562
wfu_compact,bench_stall_cycles,0
wfu_compact,bench_window_cycles,562
wfu_compact,cell_area_um2,9245.57
wfu_compact,core_area_um2,36334.8
wfu_compact,die_area_um2,38016.4
wfu_compact,excepted_endpoints,984
wfu_compact,exceptions,15
wfu_compact,hold_slack_ns,0.010474
wfu_compact,max_delays_ns,28.222
wfu_compact,period_ns,1.111
wfu_compact,power_mw,74.4299
wfu_compact,setup_slack_ns,0.031258
wfu_compact,synth_cells,54407
wfu_compact,timed_endpoints,58495
wfu_compact,wire_length_um,497113
wfu_eco,bench_cycles,562
wfu_eco,bench_stall_cycles,0
wfu_eco,bench_window_cycles,562
wfu_eco,cell_area_um2,9226.22
wfu_eco,core_area_um2,44421.6
wfu_eco,die_area_um2,46349.8
wfu_eco,eco_cells_changed,55
wfu_eco,excepted_endpoints,984
wfu_eco,exceptions,15
wfu_eco,hold_slack_ns,0.009223
wfu_eco,max_delays_ns,28.222
wfu_eco,period_ns,1.111
wfu_eco,power_mw,74.3472
wfu_eco,setup_slack_ns,0.023295
wfu_eco,synth_cells,54407
wfu_eco,timed_endpoints,58495
wfu_eco,wire_length_um,469652
