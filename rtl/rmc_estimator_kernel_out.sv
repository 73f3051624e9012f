// Kernel output register, whose tag, taps and status hold until the next kernel.
module rmc_estimator_kernel_out (
  input  logic         clk,
  input  logic         rst,          // synchronous, active high
  input  logic         load,
  input  logic [rmc_pkg::TAG_BITS-1:0] tag,
  input  logic [223:0] data,
  input  logic [7:0]   status,
  output logic         kernel_valid,
  output logic [rmc_pkg::TAG_BITS-1:0] kernel_tag,
  output logic [223:0] kernel_data,
  output logic [7:0]   kernel_status
);

  // VALID, TAG AND STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_valid  <= 1'b0;
      kernel_tag    <= '0;
      kernel_status <= '0;
    end else begin
      kernel_valid <= load;
      if (load) begin
        kernel_tag    <= tag;
        kernel_status <= status;
      end
    end
  end

  // TAPS
  // The taps take no reset because they are read only with kernel_valid.
  always_ff @(posedge clk) begin
    if (load) kernel_data <= data;
  end

endmodule
