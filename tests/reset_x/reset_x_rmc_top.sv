// Four-state reset check of the top level.
module reset_x_rmc_top;
  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  logic        clk;
  logic        rst_n;
  int          cycle;
  logic [3:0]  ant_valid = '0;
  logic [3:0]  ant_sos = '0;
  logic [31:0] ant_bin [4] = '{default: '0};
  logic [31:0] ant_pilot [4] = '{default: '0};
  logic [3:0]  out_valid;
  logic [3:0]  out_sos;
  logic [31:0] out_bin [4];
  logic        scan_en = 1'b0;
  logic [73:0] scan_in = '0;
  logic [73:0] scan_out;

  // Three reset registers, then the lane's and the top's output registers.
  reset_x_harness #(.JUDGE_FROM (5)) u_harness (
    .clk   (clk),
    .rst_n (rst_n),
    .cycle (cycle)
  );

  rmc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ant0_valid (ant_valid[0]),
    .ant0_sos   (ant_sos[0]),
    .ant0_bin   (ant_bin[0]),
    .ant0_pilot (ant_pilot[0]),
    .ant1_valid (ant_valid[1]),
    .ant1_sos   (ant_sos[1]),
    .ant1_bin   (ant_bin[1]),
    .ant1_pilot (ant_pilot[1]),
    .ant2_valid (ant_valid[2]),
    .ant2_sos   (ant_sos[2]),
    .ant2_bin   (ant_bin[2]),
    .ant2_pilot (ant_pilot[2]),
    .ant3_valid (ant_valid[3]),
    .ant3_sos   (ant_sos[3]),
    .ant3_bin   (ant_bin[3]),
    .ant3_pilot (ant_pilot[3]),
    .out0_valid (out_valid[0]),
    .out0_sos   (out_sos[0]),
    .out0_bin   (out_bin[0]),
    .out1_valid (out_valid[1]),
    .out1_sos   (out_sos[1]),
    .out1_bin   (out_bin[1]),
    .out2_valid (out_valid[2]),
    .out2_sos   (out_sos[2]),
    .out2_bin   (out_bin[2]),
    .out3_valid (out_valid[3]),
    .out3_sos   (out_sos[3]),
    .out3_bin   (out_bin[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // JUDGING
  always @(u_harness.sample)
    for (int n = 0; n < 4; n++) begin
      u_harness.low_in_reset($sformatf("out%0d_valid", n), out_valid[n]);
      u_harness.low_in_reset($sformatf("out%0d_sos", n), out_sos[n]);
      u_harness.data($sformatf("out%0d_bin", n), out_valid[n], 256'(out_bin[n]));
    end

endmodule
