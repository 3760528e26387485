name,figure,value
greenockite,bench_group_cycles,1892
greenockite,cell_area_um2,9979.49
greenockite,core_area_um2,76995.7
greenockite,die_area_um2,78216
greenockite,excepted_endpoints,1736
greenockite,exceptions,14
greenockite,hold_slack_ns,0.011447
greenockite,max_delays_ns,0.9
greenockite,period_ns,0.9042
greenockite,power_mw,84.6369
greenockite,setup_slack_ns,0.033332
greenockite,synth_cells,52025
greenockite,timed_endpoints,56986
greenockite,wire_length_um,730224
greenockite,workload_power_mw,29.1369
greenockite_b,bench_group_cycles,1892
greenockite_b,cell_area_um2,10030.7
greenockite_b,core_area_um2,70052.5
greenockite_b,die_area_um2,71208.9
greenockite_b,excepted_endpoints,1736
greenockite_b,exceptions,14
greenockite_b,hold_slack_ns,0.01192
greenockite_b,max_delays_ns,0.9
greenockite_b,period_ns,0.9042
greenockite_b,power_mw,84.8109
greenockite_b,setup_slack_ns,0.040076
greenockite_b,synth_cells,52025
greenockite_b,timed_endpoints,56986
greenockite_b,wire_length_um,732665
greenockite_b,workload_power_mw,29.3109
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
