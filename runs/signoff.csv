name,figure,value
rmc_estimator,bench_bin_interval_cycles,3
rmc_estimator,bench_first_bin_latency_cycles,809
rmc_estimator,bench_symbol_drain_cycles,13094
rmc_estimator,cell_area_um2,4597.98
rmc_estimator,core_area_um2,10561.6
rmc_estimator,die_area_um2,11100
rmc_estimator,excepted_endpoints,0
rmc_estimator,exceptions,2
rmc_estimator,hold_slack_ns,0.008065
rmc_estimator,period_ns,0.941
rmc_estimator,power_mw,17.2392
rmc_estimator,setup_slack_ns,0.032143
rmc_estimator,synth_cells,26081
rmc_estimator,timed_endpoints,18340
rmc_estimator,wire_length_um,155385
rmc_lane,bench_bin_interval_cycles,3
rmc_lane,bench_first_bin_latency_cycles,809
rmc_lane,bench_symbol_drain_cycles,13094
rmc_lane,cell_area_um2,3233.65
rmc_lane,core_area_um2,31272
rmc_lane,die_area_um2,32200
rmc_lane,excepted_endpoints,0
rmc_lane,exceptions,2
rmc_lane,hold_slack_ns,0.009898
rmc_lane,period_ns,0.941
rmc_lane,power_mw,65.1702
rmc_lane,setup_slack_ns,0.011578
rmc_lane,synth_cells,16715
rmc_lane,timed_endpoints,17238
rmc_lane,wire_length_um,213738
rmc_lane_eco,bench_bin_interval_cycles,3
rmc_lane_eco,bench_first_bin_latency_cycles,818
rmc_lane_eco,bench_symbol_drain_cycles,13103
rmc_lane_eco,cell_area_um2,3349.13
rmc_lane_eco,core_area_um2,31272
rmc_lane_eco,die_area_um2,32200
rmc_lane_eco,excepted_endpoints,0
rmc_lane_eco,exceptions,2
rmc_lane_eco,hold_slack_ns,0.003893
rmc_lane_eco,period_ns,0.941
rmc_lane_eco,power_mw,65.4276
rmc_lane_eco,setup_slack_ns,0.007169
rmc_lane_eco,synth_cells,16930
rmc_lane_eco,timed_endpoints,17966
rmc_lane_eco,wire_length_um,260790
rmc_top,bench_bin_interval_cycles,3
rmc_top,bench_first_bin_latency_cycles,809
rmc_top,bench_symbol_drain_cycles,13094
rmc_top,cell_area_um2,1922.9
rmc_top,core_area_um2,173882
rmc_top,die_area_um2,175750
rmc_top,excepted_endpoints,0
rmc_top,exceptions,2
rmc_top,hold_slack_ns,0.00121
rmc_top,period_ns,0.941
rmc_top,power_mw,280.828
rmc_top,setup_slack_ns,0.137007
rmc_top,synth_cells,7606
rmc_top,timed_endpoints,18452
rmc_top,wire_length_um,367391
rmc_top_eco,bench_bin_interval_cycles,3
rmc_top_eco,bench_first_bin_latency_cycles,818
rmc_top_eco,bench_symbol_drain_cycles,13103
rmc_top_eco,cell_area_um2,1922.9
rmc_top_eco,core_area_um2,173882
rmc_top_eco,die_area_um2,175750
rmc_top_eco,excepted_endpoints,0
rmc_top_eco,exceptions,2
rmc_top_eco,hold_slack_ns,0.00121
rmc_top_eco,period_ns,0.941
rmc_top_eco,power_mw,281.856
rmc_top_eco,setup_slack_ns,0.137007
rmc_top_eco,synth_cells,7606
rmc_top_eco,timed_endpoints,18452
rmc_top_eco,wire_length_um,367391
