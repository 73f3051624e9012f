// Regularization table with one lambda for each of the eight tags.
module rmc_estimator_lambda (
  input  logic        clk,
  input  logic        rst,          // synchronous, active high
  input  logic        cfg_valid,
  input  logic [rmc_pkg::TAG_BITS-1:0] cfg_tag,
  input  logic [15:0] cfg_lambda,
  input  logic [rmc_pkg::TAG_BITS-1:0] read_tag,
  output logic [15:0] read_lambda
);

  // PORT REGISTERS AND TABLE
  logic        valid_q;
  logic [rmc_pkg::TAG_BITS-1:0] tag_q;
  logic [15:0] lambda_q;
  logic [15:0] table_q [rmc_pkg::TAGS];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q  <= 1'b0;
      tag_q    <= '0;
      lambda_q <= '0;
      for (int t = 0; t < rmc_pkg::TAGS; t++) table_q[t] <= rmc_pkg::LAMBDA_RESET;
    end else begin
      valid_q  <= cfg_valid;
      tag_q    <= cfg_tag;
      lambda_q <= cfg_lambda;
      if (valid_q) table_q[tag_q] <= lambda_q;
    end
  end

  assign read_lambda = table_q[read_tag];

endmodule
