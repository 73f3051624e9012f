// Complex multiply of a tap and a blocker bin, over three register stages.
module rmc_lane_mac (
  input  logic               clk,
  input  logic        [31:0] tap,    // {re, im}, 14 fraction bits
  input  logic        [29:0] value,  // {i, q}, zero outside the mask
  output logic signed [31:0] product_re,
  output logic signed [31:0] product_im
);

  // OPERANDS
  logic [31:0] tap_q;
  logic [29:0] value_q;

  always_ff @(posedge clk) begin
    tap_q <= tap;
    value_q <= value;
  end

  // PARTIAL PRODUCTS
  // Each tap part splits into a signed upper byte and an unsigned lower byte.
  logic signed [14:0] value_i;
  logic signed [14:0] value_q_part;
  logic signed [7:0]  re_upper;
  logic signed [8:0]  re_lower;
  logic signed [7:0]  im_upper;
  logic signed [8:0]  im_lower;

  assign value_i = value_q[29:15];
  assign value_q_part = value_q[14:0];
  assign re_upper = tap_q[31:24];
  assign re_lower = {1'b0, tap_q[23:16]};
  assign im_upper = tap_q[15:8];
  assign im_lower = {1'b0, tap_q[7:0]};

  logic signed [22:0] i_re_upper;
  logic signed [22:0] i_re_lower;
  logic signed [22:0] i_im_upper;
  logic signed [22:0] i_im_lower;
  logic signed [22:0] q_re_upper;
  logic signed [22:0] q_re_lower;
  logic signed [22:0] q_im_upper;
  logic signed [22:0] q_im_lower;

  always_ff @(posedge clk) begin
    i_re_upper <= value_i * re_upper;
    i_re_lower <= value_i * re_lower;
    i_im_upper <= value_i * im_upper;
    i_im_lower <= value_i * im_lower;
    q_re_upper <= value_q_part * re_upper;
    q_re_lower <= value_q_part * re_lower;
    q_im_upper <= value_q_part * im_upper;
    q_im_lower <= value_q_part * im_lower;
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    product_re <= (32'(i_re_upper) <<< 8) + 32'(i_re_lower) - (32'(q_im_upper) <<< 8) - 32'(q_im_lower);
    product_im <= (32'(q_re_upper) <<< 8) + 32'(q_re_lower) + (32'(i_im_upper) <<< 8) + 32'(i_im_lower);
  end

endmodule
