name,figure,value
rmc_estimator,bench_bin_interval_cycles,3
rmc_estimator,bench_first_bin_latency_cycles,809
rmc_estimator,bench_symbol_drain_cycles,13094
rmc_estimator,cell_area_um2,4680.14
rmc_estimator,cell_power_mw,1.61198
rmc_estimator,core_area_um2,10561.6
rmc_estimator,die_area_um2,11100
rmc_estimator,excepted_endpoints,0
rmc_estimator,exceptions,2
rmc_estimator,hold_slack_ns,0.007888
rmc_estimator,period_ns,0.941
rmc_estimator,power_mw,6.12835
rmc_estimator,setup_slack_ns,0.042799
rmc_estimator,synth_cells,26208
rmc_estimator,timed_endpoints,18364
rmc_estimator,wire_length_um,158753
rmc_lane,bench_bin_interval_cycles,3
rmc_lane,bench_first_bin_latency_cycles,809
rmc_lane,bench_symbol_drain_cycles,13094
rmc_lane,cell_area_um2,3236.51
rmc_lane,cell_power_mw,3.12932
rmc_lane,core_area_um2,31272
rmc_lane,die_area_um2,32200
rmc_lane,excepted_endpoints,0
rmc_lane,exceptions,2
rmc_lane,hold_slack_ns,0.006709
rmc_lane,period_ns,0.941
rmc_lane,power_mw,39.4624
rmc_lane,setup_slack_ns,0.020971
rmc_lane,synth_cells,16720
rmc_lane,timed_endpoints,17280
rmc_lane,wire_length_um,213248
rmc_lane_eco,bench_bin_interval_cycles,3
rmc_lane_eco,bench_first_bin_latency_cycles,818
rmc_lane_eco,bench_symbol_drain_cycles,13103
rmc_lane_eco,cell_area_um2,3337.99
rmc_lane_eco,cell_power_mw,3.37474
rmc_lane_eco,core_area_um2,31272
rmc_lane_eco,die_area_um2,32200
rmc_lane_eco,excepted_endpoints,0
rmc_lane_eco,exceptions,2
rmc_lane_eco,hold_slack_ns,0.004874
rmc_lane_eco,period_ns,0.941
rmc_lane_eco,power_mw,39.7081
rmc_lane_eco,setup_slack_ns,0.016525
rmc_lane_eco,synth_cells,16975
rmc_lane_eco,timed_endpoints,18008
rmc_lane_eco,wire_length_um,256820
rmc_lane_metal,bench_bin_interval_cycles,3
rmc_lane_metal,bench_first_bin_latency_cycles,809
rmc_lane_metal,bench_symbol_drain_cycles,13094
rmc_lane_metal,cell_area_um2,3236.51
rmc_lane_metal,cell_power_mw,3.12936
rmc_lane_metal,core_area_um2,31272
rmc_lane_metal,die_area_um2,32200
rmc_lane_metal,excepted_endpoints,0
rmc_lane_metal,exceptions,2
rmc_lane_metal,hold_slack_ns,0.006987
rmc_lane_metal,period_ns,0.941
rmc_lane_metal,power_mw,39.4624
rmc_lane_metal,setup_slack_ns,0.020725
rmc_lane_metal,synth_cells,16719
rmc_lane_metal,timed_endpoints,17280
rmc_lane_metal,wire_length_um,213439
rmc_top,bench_bin_interval_cycles,3
rmc_top,bench_first_bin_latency_cycles,809
rmc_top,bench_symbol_drain_cycles,13094
rmc_top,cell_area_um2,1949.4
rmc_top,core_area_um2,173882
rmc_top,die_area_um2,175750
rmc_top,excepted_endpoints,0
rmc_top,exceptions,2
rmc_top,hold_slack_ns,0.001328
rmc_top,period_ns,0.941
rmc_top,power_mw,166.637
rmc_top,setup_slack_ns,0.107858
rmc_top,synth_cells,7618
rmc_top,timed_endpoints,18496
rmc_top,top_cell_power_mw,2.65954
rmc_top,wire_length_um,369795
rmc_top_eco,bench_bin_interval_cycles,3
rmc_top_eco,bench_first_bin_latency_cycles,818
rmc_top_eco,bench_symbol_drain_cycles,13103
rmc_top_eco,cell_area_um2,1949.4
rmc_top_eco,core_area_um2,173882
rmc_top_eco,die_area_um2,175750
rmc_top_eco,excepted_endpoints,0
rmc_top_eco,exceptions,2
rmc_top_eco,hold_slack_ns,0.001337
rmc_top_eco,period_ns,0.941
rmc_top_eco,power_mw,167.62
rmc_top_eco,setup_slack_ns,0.107858
rmc_top_eco,synth_cells,7618
rmc_top_eco,timed_endpoints,18496
rmc_top_eco,top_cell_power_mw,2.65954
rmc_top_eco,wire_length_um,369795
rmc_top_metal,bench_bin_interval_cycles,3
rmc_top_metal,bench_first_bin_latency_cycles,809
rmc_top_metal,bench_symbol_drain_cycles,13094
rmc_top_metal,cell_area_um2,1949.4
rmc_top_metal,core_area_um2,173882
rmc_top_metal,die_area_um2,175750
rmc_top_metal,excepted_endpoints,0
rmc_top_metal,exceptions,2
rmc_top_metal,hold_slack_ns,0.000903
rmc_top_metal,period_ns,0.941
rmc_top_metal,power_mw,166.64
rmc_top_metal,setup_slack_ns,0.059064
rmc_top_metal,synth_cells,7624
rmc_top_metal,timed_endpoints,18512
rmc_top_metal,top_cell_power_mw,2.66184
rmc_top_metal,wire_length_um,372814
