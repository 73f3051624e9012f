{
  "top": "rmc_lane",
  "files": [
    "rtl/rmc_pkg.sv",
    "rtl/rmc_clock_gate.sv",
    "rtl/rmc_lane.sv",
    "rtl/rmc_lane_buffer.sv",
    "rtl/rmc_lane_convolver.sv",
    "rtl/rmc_lane_detector.sv",
    "rtl/rmc_lane_input.sv",
    "rtl/rmc_lane_mac.sv",
    "rtl/rmc_lane_output.sv",
    "rtl/rmc_lane_queue.sv",
    "rtl/rmc_lane_rows.sv",
    "rtl/rmc_lane_taps.sv",
    "rtl/rmc_sram_256x128.sv",
    "rtl/rmc_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rmc_tb",
    "files": [
      "rtl/rmc_estimator.sv",
      "rtl/rmc_estimator_accum.sv",
      "rtl/rmc_estimator_cmul.sv",
      "rtl/rmc_estimator_intake.sv",
      "rtl/rmc_estimator_kernel_out.sv",
      "rtl/rmc_estimator_lambda.sv",
      "rtl/rmc_estimator_mul.sv",
      "rtl/rmc_estimator_norm.sv",
      "rtl/rmc_estimator_rsqrt.sv",
      "rtl/rmc_estimator_solver.sv",
      "rtl/rmc_sram_128x64.sv",
      "rtl/rmc_top.sv",
      "rtl/rmc_top_config.sv",
      "rtl/rmc_top_kernel_station.sv",
      "rtl/rmc_top_reset.sv",
      "rtl/rmc_top_row_station.sv",
      "rtl/rmc_top_sequencer.sv",
      "rtl/rmc_top_status.sv",
      "tb/rmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_scale",
      "+test=asymmetric",
      "+test=gaps",
      "+test=no_rows",
      "+test=reset_skew",
      "+test=silent_antenna",
      "+test=wrap",
      "+test=config",
      "+test=reset_mid",
      "+test=misaligned",
      "+test=tag_rules"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/rmc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rmc_lane/config.mk",
    "sdc": [
      "constraints/rmc_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
