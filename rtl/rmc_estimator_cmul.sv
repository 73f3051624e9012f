// Product conj(u) * v of one accumulation lane, over two register stages.
module rmc_estimator_cmul (
  input  logic               clk,
  input  logic signed [15:0] u_re,
  input  logic signed [15:0] u_im,
  input  logic signed [15:0] v_re,
  input  logic signed [15:0] v_im,
  output logic signed [32:0] re,
  output logic signed [32:0] im
);

  // PARTIAL PRODUCTS
  // Each v operand splits into an unsigned low byte and a signed high byte.
  logic signed [24:0] rr_lo, ii_lo, ri_lo, ir_lo;
  logic signed [23:0] rr_hi, ii_hi, ri_hi, ir_hi;

  always_ff @(posedge clk) begin
    rr_lo <= u_re * $signed({1'b0, v_re[7:0]});
    rr_hi <= u_re * $signed(v_re[15:8]);
    ii_lo <= u_im * $signed({1'b0, v_im[7:0]});
    ii_hi <= u_im * $signed(v_im[15:8]);
    ri_lo <= u_re * $signed({1'b0, v_im[7:0]});
    ri_hi <= u_re * $signed(v_im[15:8]);
    ir_lo <= u_im * $signed({1'b0, v_re[7:0]});
    ir_hi <= u_im * $signed(v_re[15:8]);
  end

  // CONJUGATE PRODUCT
  always_ff @(posedge clk) begin
    re <= (33'(rr_hi) <<< 8) + 33'(rr_lo) + (33'(ii_hi) <<< 8) + 33'(ii_lo);
    im <= (33'(ri_hi) <<< 8) + 33'(ri_lo) - (33'(ir_hi) <<< 8) - 33'(ir_lo);
  end

endmodule
