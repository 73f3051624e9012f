// Input stage: port registers, symbol control, element stage and buffer word packing.
module rmc_lane_input
  import rmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     port_reset_n,       // the lane's rst_n port
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic                     in_sos,
  input  logic [TAG_BITS-1:0]      in_tag,
  input  logic [BIN_WIDTH-1:0]     in_bin,
  input  logic [BIN_WIDTH-1:0]     in_pilot,
  input  logic [29:0]              cfg_threshold,
  input  logic                     cfg_enable,
  input  logic [1:0]               half_free,
  output logic                     take,
  output logic                     take_half,
  output logic                     complete,
  output logic                     complete_half,
  output logic [1:0][TAG_BITS-1:0] half_tag,
  output logic [1:0][29:0]         half_threshold,
  output logic [1:0]               half_enable,
  output logic                     element_valid,
  output logic                     element_held,       // bins 0 to 5
  output logic [2:0]               element_slot,
  output logic                     element_load,       // bin 6
  output logic                     element_last,       // bin 4095
  output logic [29:0]              element_bin,
  output logic [31:0]              element_residual,
  output logic                     element_observed,
  output logic                     element_blocker,
  output logic                     event_take,
  output logic                     event_cut,
  output logic                     event_dropped,
  output logic [TAG_BITS-1:0]      event_tag,
  output logic                     event_enable_off,
  output logic                     event_late,
  output logic                     write,
  output logic                     write_half,
  output logic [1:0]               write_bank,
  output logic [7:0]               write_word,
  output logic [127:0]             write_data
);

  // PORT REGISTERS
  logic                 port_valid;
  logic                 port_sos;
  logic [TAG_BITS-1:0]  port_tag;
  logic [BIN_WIDTH-1:0] port_bin;
  logic [BIN_WIDTH-1:0] port_pilot;
  logic [29:0]          port_threshold;
  logic                 port_enable;

  // The port register follows the reset at the port, one cycle ahead of the lane's
  // own reset register, so that a start in the first cycle after reset is taken.
  always_ff @(posedge clk)
    if (!port_reset_n)
      port_valid <= 1'b0;
    else
      port_valid <= in_valid;

  always_ff @(posedge clk) begin
    port_sos <= in_sos;
    port_tag <= in_tag;
    port_bin <= in_bin;
    port_pilot <= in_pilot;
    port_threshold <= cfg_threshold;
    port_enable <= cfg_enable;
  end

  // SYMBOL CONTROL
  logic                filling;    // a taken symbol is arriving
  logic                dropping;   // a dropped symbol is arriving
  logic                last_half;  // the half of the last symbol taken
  logic [BIN_BITS-1:0] bin_index;  // index of the next bin of the symbol
  logic                armed;      // a start has been seen since reset
  logic                late;       // bins arrived between symbols

  logic start;
  logic more;
  logic dropped;
  logic accept;
  logic final_bin;
  logic [BIN_BITS-1:0] index;

  assign start = port_valid & port_sos;
  assign more = port_valid & !port_sos;
  assign take = start & (filling | (|half_free));
  assign dropped = start & !take;
  assign final_bin = bin_index == BIN_BITS'(BINS - 1);
  assign complete = more & filling & final_bin;
  assign complete_half = last_half;
  assign accept = take | (more & filling);
  assign index = take ? '0 : bin_index;

  // A cut symbol gives its half to the new one. With both halves free, the new symbol
  // takes the one that the last symbol did not use.
  always_comb
    if (filling)
      take_half = last_half;
    else if (&half_free)
      take_half = !last_half;
    else
      take_half = half_free[1];

  always_ff @(posedge clk)
    if (!reset_n) begin
      filling <= 1'b0;
      dropping <= 1'b0;
      last_half <= 1'b1;
      bin_index <= '0;
      armed <= 1'b0;
      late <= 1'b0;
    end else begin
      if (start) begin
        filling <= take;
        dropping <= dropped;
        bin_index <= BIN_BITS'(1);
        armed <= 1'b1;
        late <= 1'b0;
      end else if (more) begin
        if (filling | dropping) begin
          filling <= filling & !final_bin;
          dropping <= dropping & !final_bin;
          bin_index <= bin_index + 1'b1;
        end else if (armed)
          late <= 1'b1;
      end

      if (take)
        last_half <= take_half;
    end

  always_ff @(posedge clk)
    if (take) begin
      half_tag[take_half] <= port_tag;
      half_threshold[take_half] <= port_threshold;
      half_enable[take_half] <= port_enable;
    end

  // START EVENTS
  always_ff @(posedge clk)
    if (!reset_n) begin
      event_take <= 1'b0;
      event_cut <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      event_take <= take;
      event_cut <= take & filling;
      event_dropped <= dropped;
    end

  always_ff @(posedge clk)
    if (start) begin
      event_tag <= port_tag;
      event_enable_off <= !port_enable;
      event_late <= late;
    end

  // ELEMENT STAGE
  logic                element_clk;
  logic [1:0]          bin_type;
  logic signed [14:0]  bin_i;
  logic signed [14:0]  bin_q;
  logic [31:0]         residual;

  function automatic logic [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'h7fff;
    else if (value < -17'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  assign bin_type = port_bin[31:30];
  assign bin_i = port_bin[29:15];
  assign bin_q = port_bin[14:0];

  always_comb
    if (bin_type == TYPE_PILOT)
      residual = {saturate16(17'(bin_i) - 17'($signed(port_pilot[31:16]))),
                  saturate16(17'(bin_q) - 17'($signed(port_pilot[15:0])))};
    else
      residual = {16'(bin_i), 16'(bin_q)};

  always_ff @(posedge clk)
    if (!reset_n)
      element_valid <= 1'b0;
    else
      element_valid <= accept;

  rmc_clock_gate u_element_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  always_ff @(posedge element_clk) begin
    element_held <= index < BIN_BITS'(TAPS - 1);
    element_slot <= index[2:0];
    element_load <= index == BIN_BITS'(TAPS - 1);
    element_last <= index == BIN_BITS'(BINS - 1);
    element_bin <= port_bin[29:0];
    element_residual <= residual;
    element_observed <= bin_type == TYPE_NULL || bin_type == TYPE_PILOT;
    write_bank <= index[11:10];
    write_word <= index[9:2];
  end

  // A start writes its threshold at the edge that ends the compare of the bin before it.
  // Every bin therefore meets its own symbol's threshold, also across a cut.
  rmc_lane_detector u_detector (
    .clk       (element_clk),
    .bin       (port_bin[29:0]),
    .threshold (half_threshold[last_half]),
    .blocker   (element_blocker)
  );

  // BUFFER WORD
  assign write_half = last_half;

  always_ff @(posedge clk)
    if (!reset_n)
      write <= 1'b0;
    else
      write <= accept & (index[1:0] == 2'd3);

  for (genvar position = 0; position < 4; position++) begin : g_position
    logic                 position_clk;
    logic [BIN_WIDTH-1:0] position_bin;

    rmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (index[1:0] == position)),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk)
      position_bin <= port_bin;

    assign write_data[32*position +: 32] = position_bin;
  end

endmodule
