// Kernel tap registers, one set for each buffer half.
module rmc_lane_taps
  import rmc_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         kernel_valid,
  input  logic [TAG_BITS-1:0]          kernel_tag,
  input  logic [KERNEL_WIDTH-1:0]      kernel_data,
  input  logic [1:0]                   half_open,   // filling, or waiting without taps
  input  logic [1:0][TAG_BITS-1:0]     half_tag,
  output logic [1:0]                   tap_write,
  output logic [1:0][KERNEL_WIDTH-1:0] taps
);

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic                    tap_clk;
    logic [KERNEL_WIDTH-1:0] tap_set;

    assign tap_write[half] = kernel_valid & half_open[half] & (kernel_tag == half_tag[half]);

    rmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (tap_write[half]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk)
      tap_set <= kernel_data;

    assign taps[half] = tap_set;
  end

endmodule
