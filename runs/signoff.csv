name,figure,value
barisal_lvd,bench_burst_ns,64654
barisal_lvd,bench_k24_cycles,777
barisal_lvd,bench_k80_cycles,2054
barisal_lvd,bench_list_acs,8
barisal_lvd,bench_steady_from_ns,6755
barisal_lvd,bench_steady_to_ns,34719
barisal_lvd,cell_area_um2,4037.62
barisal_lvd,core_area_um2,197680
barisal_lvd,die_area_um2,198359
barisal_lvd,excepted_endpoints,1144
barisal_lvd,exceptions,25
barisal_lvd,hold_slack_ns,0.004506
barisal_lvd,k80_cycles_over_bound,-166
barisal_lvd,max_delays_ns,16.111
barisal_lvd,period_ns,1.111
barisal_lvd,power_mw,693.058
barisal_lvd,setup_slack_ns,0.107396
barisal_lvd,synth_cells,18289
barisal_lvd,timed_endpoints,23434
barisal_lvd,wire_length_um,299367
barisal_lvd-release_1_2,bench_burst_ns,64654
barisal_lvd-release_1_2,bench_k24_cycles,777
barisal_lvd-release_1_2,bench_k80_cycles,2054
barisal_lvd-release_1_2,bench_list_acs,8
barisal_lvd-release_1_2,bench_steady_from_ns,6815
barisal_lvd-release_1_2,bench_steady_to_ns,34779
barisal_lvd-release_1_2,cell_area_um2,4037.62
barisal_lvd-release_1_2,core_area_um2,197680
barisal_lvd-release_1_2,die_area_um2,198359
barisal_lvd-release_1_2,excepted_endpoints,1144
barisal_lvd-release_1_2,exceptions,25
barisal_lvd-release_1_2,hold_slack_ns,0.004242
barisal_lvd-release_1_2,k80_cycles_over_bound,-166
barisal_lvd-release_1_2,max_delays_ns,16.111
barisal_lvd-release_1_2,period_ns,1.111
barisal_lvd-release_1_2,power_mw,693.054
barisal_lvd-release_1_2,setup_slack_ns,0.107402
barisal_lvd-release_1_2,synth_cells,18255
barisal_lvd-release_1_2,timed_endpoints,23434
barisal_lvd-release_1_2,wire_length_um,299448
barisal_lvd-release_1_3,bench_burst_ns,64654
barisal_lvd-release_1_3,bench_k24_cycles,777
barisal_lvd-release_1_3,bench_k80_cycles,2054
barisal_lvd-release_1_3,bench_list_acs,8
barisal_lvd-release_1_3,bench_steady_from_ns,6819
barisal_lvd-release_1_3,bench_steady_to_ns,34783
barisal_lvd-release_1_3,cell_area_um2,4070.66
barisal_lvd-release_1_3,core_area_um2,197680
barisal_lvd-release_1_3,die_area_um2,198359
barisal_lvd-release_1_3,excepted_endpoints,1144
barisal_lvd-release_1_3,exceptions,25
barisal_lvd-release_1_3,hold_slack_ns,0.010388
barisal_lvd-release_1_3,k80_cycles_over_bound,-166
barisal_lvd-release_1_3,max_delays_ns,16.111
barisal_lvd-release_1_3,period_ns,1.111
barisal_lvd-release_1_3,power_mw,693.064
barisal_lvd-release_1_3,setup_slack_ns,0.096141
barisal_lvd-release_1_3,synth_cells,18355
barisal_lvd-release_1_3,timed_endpoints,23436
barisal_lvd-release_1_3,wire_length_um,304930
lvd_engine,bench_k80_cycles,2054
lvd_engine,bench_list_acs,8
lvd_engine,bench_steady_from_ns,20841
lvd_engine,bench_steady_to_ns,274143
lvd_engine,cell_area_um2,4406.47
lvd_engine,core_area_um2,17588.4
lvd_engine,die_area_um2,17588.4
lvd_engine,excepted_endpoints,8
lvd_engine,exceptions,4
lvd_engine,hold_slack_ns,0.011892
lvd_engine,k80_cycles_over_bound,-166
lvd_engine,max_delays_ns,1.111
lvd_engine,period_ns,1.111
lvd_engine,power_mw,85.74
lvd_engine,setup_slack_ns,0.14805
lvd_engine,synth_cells,26404
lvd_engine,timed_endpoints,24282
lvd_engine,wire_length_um,316090
lvd_engine-release_1_2,bench_k80_cycles,2054
lvd_engine-release_1_2,bench_list_acs,8
lvd_engine-release_1_2,bench_steady_from_ns,20841
lvd_engine-release_1_2,bench_steady_to_ns,274143
lvd_engine-release_1_2,cell_area_um2,4406.47
lvd_engine-release_1_2,core_area_um2,17588.4
lvd_engine-release_1_2,die_area_um2,17588.4
lvd_engine-release_1_2,excepted_endpoints,8
lvd_engine-release_1_2,exceptions,4
lvd_engine-release_1_2,hold_slack_ns,0.011892
lvd_engine-release_1_2,k80_cycles_over_bound,-166
lvd_engine-release_1_2,max_delays_ns,1.111
lvd_engine-release_1_2,period_ns,1.111
lvd_engine-release_1_2,power_mw,85.7401
lvd_engine-release_1_2,setup_slack_ns,0.111195
lvd_engine-release_1_2,synth_cells,26394
lvd_engine-release_1_2,timed_endpoints,24282
lvd_engine-release_1_2,wire_length_um,316198
