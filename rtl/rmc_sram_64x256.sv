// Row queue store: one 64 x 256 single-port macro.
module rmc_sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macro's clock pin draws the same energy on every edge whether or not the
  // macro is enabled, so its clock runs only in the cycles in which it is enabled.
  // The gate opens in scan shift.
  logic macro_clk;

  rmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
