// Two-symbol buffer: two halves of four 256 x 128 banks, and the read register at their mouth.
module rmc_lane_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic         write_half,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_word,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic         read_half,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_word,
  output logic [127:0] word
);

  // BANKS
  logic [1:0][3:0][127:0] bank_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic       half_write;
    logic       half_read;
    logic [7:0] address;

    assign half_write = write & (write_half == half);
    assign half_read = read & (read_half == half);
    assign address = half_write ? write_word : read_word;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      rmc_sram_256x128 u_bank (
        .clk        (clk),
        .test_enable(scan_en),
        .enable     ((half_write & (write_bank == bank)) | (half_read & (read_bank == bank))),
        .write      (half_write),
        .address    (address),
        .write_data (write_data),
        .read_data  (bank_data[half][bank])
      );
    end
  end

  // MOUTH REGISTER
  logic       load;
  logic       load_half;
  logic [1:0] load_bank;
  logic       mouth_clk;

  always_ff @(posedge clk)
    if (!reset_n)
      load <= 1'b0;
    else
      load <= read;

  always_ff @(posedge clk)
    if (read) begin
      load_half <= read_half;
      load_bank <= read_bank;
    end

  rmc_clock_gate u_mouth_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (mouth_clk)
  );

  always_ff @(posedge mouth_clk)
    word <= bank_data[load_half][load_bank];

endmodule
