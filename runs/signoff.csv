name,figure,value
lvd_engine,bench_k80_cycles,2054
lvd_engine,bench_list_acs,8
lvd_engine,bench_steady_from_ns,20841
lvd_engine,bench_steady_to_ns,274143
lvd_engine,cell_area_um2,4321.8
lvd_engine,core_area_um2,17303.8
lvd_engine,die_area_um2,17303.8
lvd_engine,excepted_endpoints,8
lvd_engine,exceptions,4
lvd_engine,hold_slack_ns,0.011547
lvd_engine,k80_cycles_over_bound,-166
lvd_engine,max_delays_ns,1.111
lvd_engine,period_ns,1.111
lvd_engine,power_mw,85.7778
lvd_engine,setup_slack_ns,0.125829
lvd_engine,synth_cells,26404
lvd_engine,timed_endpoints,24282
lvd_engine,wire_length_um,320329
