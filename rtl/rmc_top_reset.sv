// Reset pipeline from the rst_n port to the top's logic and each partition.
module rmc_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_n,            // the top's own logic
  output logic [3:0] lane_reset_n,
  output logic       estimator_reset_n
);

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    lane_reset_n <= {4{reset_n}};
    estimator_reset_n <= reset_n;
  end

endmodule
