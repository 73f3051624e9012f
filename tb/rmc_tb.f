rtl/rmc_pkg.sv
rtl/rmc_clock_gate.sv
rtl/rmc_estimator.sv
rtl/rmc_estimator_accum.sv
rtl/rmc_estimator_cmul.sv
rtl/rmc_estimator_intake.sv
rtl/rmc_estimator_kernel_out.sv
rtl/rmc_estimator_lambda.sv
rtl/rmc_estimator_mul.sv
rtl/rmc_estimator_norm.sv
rtl/rmc_estimator_rsqrt.sv
rtl/rmc_estimator_solver.sv
rtl/rmc_lane.sv
rtl/rmc_lane_buffer.sv
rtl/rmc_lane_convolver.sv
rtl/rmc_lane_detector.sv
rtl/rmc_lane_input.sv
rtl/rmc_lane_mac.sv
rtl/rmc_lane_output.sv
rtl/rmc_lane_queue.sv
rtl/rmc_lane_rows.sv
rtl/rmc_lane_taps.sv
rtl/rmc_sram_128x64.sv
rtl/rmc_sram_256x128.sv
rtl/rmc_sram_64x256.sv
rtl/rmc_top.sv
rtl/rmc_top_config.sv
rtl/rmc_top_kernel_station.sv
rtl/rmc_top_reset.sv
rtl/rmc_top_row_station.sv
rtl/rmc_top_sequencer.sv
rtl/rmc_top_status.sv
rtl/macros/ICGx1_ASAP7_75t_R.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeregfile_128x64.sv
tb/rmc_tb.sv
