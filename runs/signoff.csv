name,figure,value
rmc_estimator,bench_bin_interval_cycles,3
rmc_estimator,bench_first_bin_latency_cycles,809
rmc_estimator,bench_symbol_drain_cycles,13094
rmc_estimator,cell_area_um2,4831.05
rmc_estimator,cell_power_mw,1.93184
rmc_estimator,core_area_um2,10561.6
rmc_estimator,die_area_um2,11100
rmc_estimator,excepted_endpoints,0
rmc_estimator,exceptions,2
rmc_estimator,hold_slack_ns,0.008123
rmc_estimator,period_ns,0.941
rmc_estimator,power_mw,6.44839
rmc_estimator,setup_slack_ns,0.043523
rmc_estimator,synth_cells,27628
rmc_estimator,timed_endpoints,19262
rmc_estimator,wire_length_um,165201
rmc_lane,bench_bin_interval_cycles,3
rmc_lane,bench_first_bin_latency_cycles,809
rmc_lane,bench_symbol_drain_cycles,13094
rmc_lane,cell_area_um2,3248.21
rmc_lane,cell_power_mw,3.21283
rmc_lane,core_area_um2,31272
rmc_lane,die_area_um2,32200
rmc_lane,excepted_endpoints,0
rmc_lane,exceptions,2
rmc_lane,hold_slack_ns,0.001997
rmc_lane,period_ns,0.941
rmc_lane,power_mw,39.5454
rmc_lane,setup_slack_ns,0.014607
rmc_lane,synth_cells,16518
rmc_lane,timed_endpoints,17350
rmc_lane,wire_length_um,218444
rmc_lane_eco,bench_bin_interval_cycles,3
rmc_lane_eco,bench_first_bin_latency_cycles,818
rmc_lane_eco,bench_symbol_drain_cycles,13103
rmc_lane_eco,cell_area_um2,3362.67
rmc_lane_eco,cell_power_mw,3.46819
rmc_lane_eco,core_area_um2,31272
rmc_lane_eco,die_area_um2,32200
rmc_lane_eco,excepted_endpoints,0
rmc_lane_eco,exceptions,2
rmc_lane_eco,hold_slack_ns,0.003015
rmc_lane_eco,period_ns,0.941
rmc_lane_eco,power_mw,39.801
rmc_lane_eco,setup_slack_ns,0.010999
rmc_lane_eco,synth_cells,17032
rmc_lane_eco,timed_endpoints,18086
rmc_lane_eco,wire_length_um,272798
rmc_lane_metal,bench_bin_interval_cycles,3
rmc_lane_metal,bench_first_bin_latency_cycles,809
rmc_lane_metal,bench_symbol_drain_cycles,13094
rmc_lane_metal,cell_area_um2,3248.21
rmc_lane_metal,cell_power_mw,3.21284
rmc_lane_metal,core_area_um2,31272
rmc_lane_metal,die_area_um2,32200
rmc_lane_metal,excepted_endpoints,0
rmc_lane_metal,exceptions,2
rmc_lane_metal,hold_slack_ns,0.001997
rmc_lane_metal,period_ns,0.941
rmc_lane_metal,power_mw,39.5454
rmc_lane_metal,setup_slack_ns,0.014551
rmc_lane_metal,synth_cells,16523
rmc_lane_metal,timed_endpoints,17350
rmc_lane_metal,wire_length_um,218492
rmc_top,bench_bin_interval_cycles,3
rmc_top,bench_first_bin_latency_cycles,809
rmc_top,bench_symbol_drain_cycles,13094
rmc_top,cell_area_um2,2616.37
rmc_top,core_area_um2,173882
rmc_top,die_area_um2,175750
rmc_top,excepted_endpoints,0
rmc_top,exceptions,2
rmc_top,hold_slack_ns,0.005259
rmc_top,period_ns,0.941
rmc_top,power_mw,167.485
rmc_top,setup_slack_ns,0.089208
rmc_top,synth_cells,11302
rmc_top,timed_endpoints,21502
rmc_top,top_cell_power_mw,2.85518
rmc_top,wire_length_um,392453
rmc_top_eco,bench_bin_interval_cycles,3
rmc_top_eco,bench_first_bin_latency_cycles,818
rmc_top_eco,bench_symbol_drain_cycles,13103
rmc_top_eco,cell_area_um2,2616.37
rmc_top_eco,core_area_um2,173882
rmc_top_eco,die_area_um2,175750
rmc_top_eco,excepted_endpoints,0
rmc_top_eco,exceptions,2
rmc_top_eco,hold_slack_ns,0.005259
rmc_top_eco,period_ns,0.941
rmc_top_eco,power_mw,168.508
rmc_top_eco,setup_slack_ns,0.084922
rmc_top_eco,synth_cells,11302
rmc_top_eco,timed_endpoints,21502
rmc_top_eco,top_cell_power_mw,2.85506
rmc_top_eco,wire_length_um,392453
rmc_top_metal,bench_bin_interval_cycles,3
rmc_top_metal,bench_first_bin_latency_cycles,809
rmc_top_metal,bench_symbol_drain_cycles,13094
rmc_top_metal,cell_area_um2,2616.37
rmc_top_metal,core_area_um2,173882
rmc_top_metal,die_area_um2,175750
rmc_top_metal,excepted_endpoints,0
rmc_top_metal,exceptions,2
rmc_top_metal,hold_slack_ns,0.004344
rmc_top_metal,period_ns,0.941
rmc_top_metal,power_mw,167.489
rmc_top_metal,setup_slack_ns,-0.025918
rmc_top_metal,synth_cells,11274
rmc_top_metal,timed_endpoints,21518
rmc_top_metal,top_cell_power_mw,2.859
rmc_top_metal,wire_length_um,396256
