// Row queue: a FIFO of rows and ends on one single-port macro, with the row-link register.
module rmc_lane_queue
  import rmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic                 push_row,
  input  logic                 push_end,
  input  logic [TAG_BITS-1:0]  push_tag,
  input  logic [22:0]          push_fields,
  input  logic [ROW_WIDTH-1:0] push_data,
  output logic                 full,
  output logic                 row_valid,
  input  logic                 row_ready,
  output logic                 row_eos,
  output logic [TAG_BITS-1:0]  row_tag,
  output logic [ROW_WIDTH-1:0] row_data
);

  // ENTRY LAYOUT
  // Slot 4 of a row is always zero and carries the entry's kind, tag and end fields.
  // An entry holds a row, an end, or a row followed by its symbol's end.
  localparam int INFO_LSB = 128;
  localparam int INFO_TAG = INFO_LSB + 23;
  localparam int INFO_END = INFO_TAG + TAG_BITS;
  localparam int INFO_ROW = INFO_END + 1;

  logic [ROW_WIDTH-1:0] write_data;

  always_comb begin
    write_data = push_data;
    write_data[INFO_LSB +: 32] = {4'b0, push_row, push_end, push_tag, push_fields};
  end

  // POINTERS
  // The pointers carry one bit above the address, which tells a full queue from an empty one.
  localparam int ADDRESS_BITS = $clog2(QUEUE_DEPTH);

  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] read_pointer;
  logic                  empty;
  logic                  reading;   // read data arrives this cycle
  logic                  end_after; // the end of the row now on the link follows it
  logic                  pop;

  // A push wins the single port. A pop waits for an empty link register.
  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer ^ read_pointer) == {1'b1, ADDRESS_BITS'(0)};
  assign pop = !push & !empty & !row_valid & !reading;

  always_ff @(posedge clk)
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      reading <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      reading <= pop;
    end

  // MACRO
  logic [ROW_WIDTH-1:0] read_data;

  rmc_sram_64x256 u_store (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (push | pop),
    .write      (push),
    .address    (push ? write_pointer[ADDRESS_BITS-1:0] : read_pointer[ADDRESS_BITS-1:0]),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // LINK REGISTER
  logic                entry_row;
  logic                entry_end;
  logic [TAG_BITS-1:0] entry_tag;
  logic [22:0]         entry_fields;
  logic [22:0]         end_fields;
  logic                handshake;
  logic                data_clk;

  assign entry_row = read_data[INFO_ROW];
  assign entry_end = read_data[INFO_END];
  assign entry_tag = read_data[INFO_TAG +: TAG_BITS];
  assign entry_fields = read_data[INFO_LSB +: 23];
  assign handshake = row_valid & row_ready;

  always_ff @(posedge clk)
    if (!reset_n) begin
      row_valid <= 1'b0;
      row_eos <= 1'b0;
      end_after <= 1'b0;
    end else if (reading) begin
      row_valid <= 1'b1;
      row_eos <= !entry_row;
      end_after <= entry_row & entry_end;
    end else if (handshake) begin
      row_valid <= end_after;
      row_eos <= end_after;
      end_after <= 1'b0;
    end

  always_ff @(posedge clk)
    if (reading) begin
      row_tag <= entry_tag;
      end_fields <= entry_fields;
    end

  rmc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (reading | (handshake & end_after)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Slot 4 needs no register, because it is zero on the link whatever the entry.
  logic [ROW_WIDTH-33:0] link_data;

  always_ff @(posedge data_clk)
    if (reading & entry_row)
      link_data <= {read_data[ROW_WIDTH-1:INFO_LSB+32], read_data[INFO_LSB-1:0]};
    else
      link_data <= (ROW_WIDTH-32)'(reading ? entry_fields : end_fields);

  assign row_data = {link_data[ROW_WIDTH-33:INFO_LSB], 32'b0, link_data[INFO_LSB-1:0]};

endmodule
