// One register stage of the kernel broadcast.
module rmc_top_kernel_station #(
  parameter int WIDTH = 226
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_payload,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_payload
);

  always_ff @(posedge clk) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // PAYLOAD
  logic gated_clk;

  rmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk)
    out_payload <= in_payload;

endmodule
