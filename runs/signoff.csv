name,figure,value
greenockite,bench_group_cycles,1892
greenockite,cell_area_um2,10535
greenockite,core_area_um2,76894.5
greenockite,die_area_um2,78114
greenockite,excepted_endpoints,1732
greenockite,exceptions,14
greenockite,hold_slack_ns,0.011523
greenockite,max_delays_ns,0.9
greenockite,period_ns,0.9042
greenockite,power_mw,100.036
greenockite,setup_slack_ns,0.027112
greenockite,synth_cells,51977
greenockite,timed_endpoints,56910
greenockite,wire_length_um,775591
greenockite_b,bench_group_cycles,1892
greenockite_b,cell_area_um2,10539.1
greenockite_b,core_area_um2,70022.5
greenockite_b,die_area_um2,71178.8
greenockite_b,excepted_endpoints,1732
greenockite_b,exceptions,14
greenockite_b,hold_slack_ns,0.011976
greenockite_b,max_delays_ns,0.9
greenockite_b,period_ns,0.9042
greenockite_b,power_mw,100.35
greenockite_b,setup_slack_ns,0.040707
greenockite_b,synth_cells,51977
greenockite_b,timed_endpoints,56910
greenockite_b,wire_length_um,787586
greenockite_b_eco,bench_group_cycles,1892
greenockite_b_eco,cell_area_um2,10544.4
greenockite_b_eco,core_area_um2,70022.5
greenockite_b_eco,die_area_um2,71178.8
greenockite_b_eco,excepted_endpoints,1736
greenockite_b_eco,exceptions,14
greenockite_b_eco,hold_slack_ns,0.011976
greenockite_b_eco,max_delays_ns,0.9
greenockite_b_eco,period_ns,0.9042
greenockite_b_eco,power_mw,100.362
greenockite_b_eco,setup_slack_ns,0.040357
greenockite_b_eco,synth_cells,51840
greenockite_b_eco,timed_endpoints,56938
greenockite_b_eco,wire_length_um,788690
greenockite_eco,bench_group_cycles,1892
greenockite_eco,cell_area_um2,10540.4
greenockite_eco,core_area_um2,76894.5
greenockite_eco,die_area_um2,78114
greenockite_eco,excepted_endpoints,1736
greenockite_eco,exceptions,14
greenockite_eco,hold_slack_ns,0.011406
greenockite_eco,max_delays_ns,0.9
greenockite_eco,period_ns,0.9042
greenockite_eco,power_mw,100.047
greenockite_eco,setup_slack_ns,0.028952
greenockite_eco,synth_cells,51840
greenockite_eco,timed_endpoints,56938
greenockite_eco,wire_length_um,776495
