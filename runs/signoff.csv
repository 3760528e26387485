name,figure,value
greenockite,bench_group_cycles,1892
greenockite,cell_area_um2,10189.5
greenockite,core_area_um2,77388.8
greenockite,die_area_um2,78612.2
greenockite,excepted_endpoints,1736
greenockite,exceptions,14
greenockite,hold_slack_ns,0.009261
greenockite,max_delays_ns,0.8
greenockite,period_ns,0.8138
greenockite,power_mw,94.5801
greenockite,setup_slack_ns,0.025515
greenockite,synth_cells,53589
greenockite,timed_endpoints,57938
greenockite,wire_length_um,744918
greenockite,workload_power_mw,32.8701
greenockite_b,bench_group_cycles,1892
greenockite_b,cell_area_um2,10192.2
greenockite_b,core_area_um2,70442.4
greenockite_b,die_area_um2,71602
greenockite_b,excepted_endpoints,1736
greenockite_b,exceptions,14
greenockite_b,hold_slack_ns,0.012191
greenockite_b,max_delays_ns,0.8
greenockite_b,period_ns,0.8138
greenockite_b,power_mw,94.6301
greenockite_b,setup_slack_ns,0.037496
greenockite_b,synth_cells,53589
greenockite_b,timed_endpoints,57938
greenockite_b,wire_length_um,766018
greenockite_b,workload_power_mw,32.9201
greenockite_b_eco,bench_group_cycles,1892
greenockite_b_eco,cell_area_um2,10030.7
greenockite_b_eco,core_area_um2,70052.5
greenockite_b_eco,die_area_um2,71208.9
greenockite_b_eco,excepted_endpoints,1736
greenockite_b_eco,exceptions,14
greenockite_b_eco,hold_slack_ns,0.01192
greenockite_b_eco,max_delays_ns,0.9
greenockite_b_eco,period_ns,0.9042
greenockite_b_eco,power_mw,84.8168
greenockite_b_eco,setup_slack_ns,0.040015
greenockite_b_eco,synth_cells,52223
greenockite_b_eco,timed_endpoints,56990
greenockite_b_eco,wire_length_um,736059
greenockite_b_eco,workload_power_mw,29.3168
greenockite_eco,bench_group_cycles,1892
greenockite_eco,cell_area_um2,9979.49
greenockite_eco,core_area_um2,76995.7
greenockite_eco,die_area_um2,78216
greenockite_eco,excepted_endpoints,1736
greenockite_eco,exceptions,14
greenockite_eco,hold_slack_ns,0.011447
greenockite_eco,max_delays_ns,0.9
greenockite_eco,period_ns,0.9042
greenockite_eco,power_mw,84.6447
greenockite_eco,setup_slack_ns,0.034028
greenockite_eco,synth_cells,52223
greenockite_eco,timed_endpoints,56990
greenockite_eco,wire_length_um,734493
greenockite_eco,workload_power_mw,29.1447
