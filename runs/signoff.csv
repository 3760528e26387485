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
