// Normalization datapath of the solver (specification, Normalization):
//   X    = entry (zero if its first-write flag is clear), plus lambda_eff on
//          the real part of a diagonal entry, lambda_eff = lambda << 16
//   M    = max over the diagonal of X.re
//   s    = bitlen(M) - 24, kept as sh = s + 24 = bitlen(M) (0 if M <= 0)
//   a    = sat(X >> s, 26), c' = sat(X >> s, 32), each part, computed as
//          sat((X << 24) >> sh, n)
//   thr  = (lambda_eff >> s) >> 1 = (lambda << 39) >> sh, held saturated at
//          2^26, above every pivot d <= 2^25 - 1, so the comparisons keep.
// The controller sequences the loads: read data, X, then the maximum or the
// normalized entry. No reset: datapath only, on the solver's gated clock.
module rmc_estimator_norm (
  input  logic        clk,
  input  logic [15:0] lambda,
  // X stages: the entry read from the store, then lambda_eff added
  input  logic        x_load,
  input  logic        add_load,
  input  logic [39:0] read_re,
  input  logic [39:0] read_im,
  input  logic        flag,
  input  logic        diagonal,
  // Maximum, shift and threshold
  input  logic        max_load,
  input  logic        max_first,
  input  logic        shift_load,
  input  logic        thr_load,
  output logic [26:0] thr,
  // Normalized entry
  input  logic        out_load,
  input  logic        out_cross,    // c' (32 bits) rather than a (26 bits)
  output logic [31:0] out_re,
  output logic [31:0] out_im
);

  // The store's read data are registered as they are (zero for a clear
  // flag) before lambda_eff is added, since the macro's output comes late.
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

  always_ff @(posedge clk) begin
    if (max_load && (max_first || x_re > max_q)) max_q <= x_re;
  end

  // bitlen(M), 0 for M <= 0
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

  logic [54:0] thr_full;
  assign thr_full = {lambda, 39'd0} >> sh_q;

  always_ff @(posedge clk) begin
    if (thr_load) thr <= (thr_full > 55'd67108864) ? 27'd67108864 : thr_full[26:0];
  end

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
