// Normalization datapath of the solver.
module rmc_estimator_norm (
  input  logic        clk,
  input  logic [15:0] lambda,

  // ENTRY X
  input  logic        x_load,
  input  logic        add_load,
  input  logic [39:0] read_re,
  input  logic [39:0] read_im,
  input  logic        flag,
  input  logic        diagonal,

  // MAXIMUM, SHIFT AND THRESHOLD
  input  logic        max_load,
  input  logic        max_first,
  input  logic        shift_load,
  input  logic        thr_load,
  output logic [26:0] thr,

  // NORMALIZED ENTRY
  input  logic        out_load,
  input  logic        out_cross,    // 32-bit c' rather than 26-bit a
  output logic [31:0] out_re,
  output logic [31:0] out_im
);

  // ENTRY X
  // The read data are registered before lambda_eff (lambda << 16) is added because the macro output arrives late.
  logic signed [39:0] raw_re, raw_im;
  logic               raw_diagonal;
  logic signed [41:0] x_re, x_im, max_q;
  logic [5:0]         sh_q;

  always_ff @(posedge clk) begin
    if (x_load) begin
      raw_re       <= flag ? read_re : '0;
      raw_im       <= flag ? read_im : '0;
      raw_diagonal <= diagonal;
    end
    if (add_load) begin
      x_re <= 42'(raw_re) + (raw_diagonal ? $signed({10'd0, lambda, 16'd0}) : 42'sd0);
      x_im <= 42'(raw_im);
    end
  end

  // DIAGONAL MAXIMUM
  always_ff @(posedge clk) begin
    if (max_load && (max_first || x_re > max_q)) max_q <= x_re;
  end

  // SHIFT
  // bitlen(M), zero for M <= 0
  logic [5:0] bitlen_m;
  always_comb begin
    bitlen_m = '0;
    if (!max_q[41]) begin
      for (int b = 0; b < 41; b++) begin
        if (max_q[b]) bitlen_m = 6'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_load) sh_q <= bitlen_m;
  end

  // THRESHOLD
  // The threshold is half of lambda_eff after the normalization shift, which equals lambda << 39 shifted right by bitlen(M).
  // It saturates at 2^26, which is still above every pivot (at most 2^25 - 1), so no comparison changes.
  logic [54:0] thr_full;
  assign thr_full = {lambda, 39'd0} >> sh_q;

  always_ff @(posedge clk) begin
    if (thr_load) thr <= (thr_full > 55'd67108864) ? 27'd67108864 : thr_full[26:0];
  end

  // NORMALIZED ENTRY
  // The shift by bitlen(M) - 24 can go either way, so X is widened by 24 bits and shifted right by bitlen(M) alone.
  function automatic logic [31:0] normalize(input logic signed [41:0] x, input logic [5:0] sh,
                                            input logic is_cross);
    logic signed [65:0] wide;
    wide = $signed({x, 24'd0}) >>> sh;
    if (is_cross) begin
      if (wide > 66'sh0_7FFF_FFFF)       normalize = 32'h7FFF_FFFF;
      else if (wide < -66'sh0_8000_0000) normalize = 32'h8000_0000;
      else                               normalize = wide[31:0];
    end else begin
      if (wide > 66'sh0_01FF_FFFF)       normalize = 32'h01FF_FFFF;
      else if (wide < -66'sh0_0200_0000) normalize = 32'hFE00_0000;
      else                               normalize = 32'($signed(wide[25:0]));
    end
  endfunction

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_re <= normalize(x_re, sh_q, out_cross);
      out_im <= normalize(x_im, sh_q, out_cross);
    end
  end

endmodule
