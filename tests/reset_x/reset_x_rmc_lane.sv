// Four-state reset check of the lane partition.
module reset_x_rmc_lane;
  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  logic         clk;
  logic         rst_n;
  int           cycle;
  logic         in_valid = 1'b0;
  logic         in_sos = 1'b0;
  logic [2:0]   in_tag = '0;
  logic [31:0]  in_bin = '0;
  logic [31:0]  in_pilot = '0;
  logic         out_valid;
  logic         out_sos;
  logic [2:0]   out_tag;
  logic         out_uncorrected;
  logic [31:0]  out_bin;
  logic         row_valid;
  logic         row_ready = 1'b0;
  logic         row_eos;
  logic [2:0]   row_tag;
  logic [255:0] row_data;
  logic         kernel_valid = 1'b0;
  logic [2:0]   kernel_tag = '0;
  logic [223:0] kernel_data = '0;
  logic [29:0]  cfg_threshold = '0;
  logic         cfg_enable = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  // One register in the partition, then the output registers.
  reset_x_harness #(.JUDGE_FROM (2)) u_harness (
    .clk   (clk),
    .rst_n (rst_n),
    .cycle (cycle)
  );

  rmc_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_sos          (in_sos),
    .in_tag          (in_tag),
    .in_bin          (in_bin),
    .in_pilot        (in_pilot),
    .out_valid       (out_valid),
    .out_sos         (out_sos),
    .out_tag         (out_tag),
    .out_uncorrected (out_uncorrected),
    .out_bin         (out_bin),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_eos         (row_eos),
    .row_tag         (row_tag),
    .row_data        (row_data),
    .kernel_valid    (kernel_valid),
    .kernel_tag      (kernel_tag),
    .kernel_data     (kernel_data),
    .cfg_threshold   (cfg_threshold),
    .cfg_enable      (cfg_enable),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // JUDGING
  // out_tag and out_uncorrected are read only with out_sos, and row_tag only with row_valid,
  // so they are judged like data.
  always @(u_harness.sample) begin
    u_harness.low_in_reset("out_valid", out_valid);
    u_harness.low_in_reset("out_sos", out_sos);
    u_harness.low_in_reset("row_valid", row_valid);
    u_harness.control("row_eos", 32'(row_eos));
    u_harness.data("out_tag", out_sos, 256'(out_tag));
    u_harness.data("out_uncorrected", out_sos, 256'(out_uncorrected));
    u_harness.data("out_bin", out_valid, 256'(out_bin));
    u_harness.data("row_tag", row_valid, 256'(row_tag));
    u_harness.data("row_data", row_valid, row_data);
  end

endmodule
