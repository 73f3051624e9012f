// Four-state reset check of the estimator partition.
module reset_x_rmc_estimator;
  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  logic         clk;
  logic         rst_n;
  int           cycle;
  logic [3:0]   row_valid = '0;
  logic [3:0]   row_ready;
  logic [3:0]   row_eos = '0;
  logic [2:0]   row_tag [4] = '{default: '0};
  logic [255:0] row_data [4] = '{default: '0};
  logic         kernel_valid;
  logic [2:0]   kernel_tag;
  logic [223:0] kernel_data;
  logic [7:0]   kernel_status;
  logic         cfg_lambda_valid = 1'b0;
  logic [2:0]   cfg_lambda_tag = '0;
  logic [15:0]  cfg_lambda = '0;
  logic         seq_open = 1'b0;
  logic [3:0]   seq_start = '0;
  logic [2:0]   seq_tag = '0;
  logic [3:0]   seq_bin = '0;
  logic         scan_en = 1'b0;
  logic [13:0]  scan_in = '0;
  logic [13:0]  scan_out;

  // One register in the partition, then the output registers.
  reset_x_harness #(.JUDGE_FROM (2)) u_harness (
    .clk   (clk),
    .rst_n (rst_n),
    .cycle (cycle)
  );

  rmc_estimator dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .row0_valid       (row_valid[0]),
    .row0_ready       (row_ready[0]),
    .row0_eos         (row_eos[0]),
    .row0_tag         (row_tag[0]),
    .row0_data        (row_data[0]),
    .row1_valid       (row_valid[1]),
    .row1_ready       (row_ready[1]),
    .row1_eos         (row_eos[1]),
    .row1_tag         (row_tag[1]),
    .row1_data        (row_data[1]),
    .row2_valid       (row_valid[2]),
    .row2_ready       (row_ready[2]),
    .row2_eos         (row_eos[2]),
    .row2_tag         (row_tag[2]),
    .row2_data        (row_data[2]),
    .row3_valid       (row_valid[3]),
    .row3_ready       (row_ready[3]),
    .row3_eos         (row_eos[3]),
    .row3_tag         (row_tag[3]),
    .row3_data        (row_data[3]),
    .kernel_valid     (kernel_valid),
    .kernel_tag       (kernel_tag),
    .kernel_data      (kernel_data),
    .kernel_status    (kernel_status),
    .cfg_lambda_valid (cfg_lambda_valid),
    .cfg_lambda_tag   (cfg_lambda_tag),
    .cfg_lambda       (cfg_lambda),
    .seq_open         (seq_open),
    .seq_start        (seq_start),
    .seq_tag          (seq_tag),
    .seq_bin          (seq_bin),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // JUDGING
  // kernel_tag and kernel_status are reset, so they are judged from the reset on, although they
  // are read only with kernel_valid.
  always @(u_harness.sample) begin
    for (int n = 0; n < 4; n++)
      u_harness.low_in_reset($sformatf("row%0d_ready", n), row_ready[n]);
    u_harness.low_in_reset("kernel_valid", kernel_valid);
    u_harness.control("kernel_tag", 32'(kernel_tag));
    u_harness.control("kernel_status", 32'(kernel_status));
    u_harness.data("kernel_data", kernel_valid, 256'(kernel_data));
  end

endmodule
