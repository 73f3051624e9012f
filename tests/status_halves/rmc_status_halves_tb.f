rtl/rmc_pkg.sv
rtl/rmc_clock_gate.sv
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
rtl/rmc_sram_256x128.sv
rtl/rmc_sram_64x256.sv
rtl/macros/ICGx1_ASAP7_75t_R.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeram_256x128.sv
rtl/rmc_top_row_station.sv
rtl/rmc_top_status.sv
tests/status_halves/rmc_status_halves_tb.sv
