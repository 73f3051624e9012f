// One lane of the accumulation engine: conj(u) * v in two stages.
//   re = u.re*v.re + u.im*v.im,  im = u.re*v.im - u.im*v.re
// Stage 1 registers each 16 x 16 real product as two partial products, of
// the low byte (unsigned) and the high byte (signed) of its v operand.
// Stage 2 adds the partial products of the real part and subtracts those of
// the imaginary part. No reset: datapath only, on the engine's gated clock.
module rmc_estimator_cmul (
  input  logic               clk,
  input  logic signed [15:0] u_re,
  input  logic signed [15:0] u_im,
  input  logic signed [15:0] v_re,
  input  logic signed [15:0] v_im,
  output logic signed [32:0] re,
  output logic signed [32:0] im
);

  // Partial products: x_lo = u * v[7:0], x_hi = u * v[15:8]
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

  always_ff @(posedge clk) begin
    re <= (33'(rr_hi) <<< 8) + 33'(rr_lo) + (33'(ii_hi) <<< 8) + 33'(ii_lo);
    im <= (33'(ri_hi) <<< 8) + 33'(ri_lo) - (33'(ir_hi) <<< 8) - 33'(ir_lo);
  end

endmodule
