// Estimator store: one 128 x 64 register file with a read and a write port.
module rmc_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Both ports are clocked from the one block clock. Each port's clock pin draws the
  // same energy on every edge whether or not the port is enabled, so each port's clock
  // runs only in the cycles in which it reads or writes. The gates open in scan shift.
  logic read_clk;
  logic write_clk;

  rmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  rmc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
