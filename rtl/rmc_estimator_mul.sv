// Signed 32 x 26 multiplier of the solver, two stages after the operand register.
module rmc_estimator_mul (
  input  logic               clk,
  input  logic signed [31:0] a,
  input  logic signed [25:0] b,
  output logic signed [57:0] product
);

  logic signed [45:0] low_q;   // a * b[12:0], b[12:0] unsigned
  logic signed [44:0] high_q;  // a * b[25:13], signed

  always_ff @(posedge clk) begin
    low_q   <= a * $signed({1'b0, b[12:0]});
    high_q  <= a * $signed(b[25:13]);
    product <= (58'(high_q) <<< 13) + 58'(low_q);
  end

endmodule
