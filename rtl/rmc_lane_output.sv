// Output engine: half states, kernel deadline, buffer reads and the bin feed.
module rmc_lane_output
  import rmc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         take,
  input  logic                         take_half,
  input  logic                         complete,
  input  logic                         complete_half,
  input  logic [1:0][TAG_BITS-1:0]     half_tag,
  input  logic [1:0][29:0]             half_threshold,
  input  logic [1:0]                   half_enable,
  input  logic [1:0]                   tap_write,
  input  logic [1:0][KERNEL_WIDTH-1:0] taps,
  output logic [1:0]                   half_free,
  output logic [1:0]                   half_open,
  output logic                         read,
  output logic                         read_half,
  output logic [1:0]                   read_bank,
  output logic [7:0]                   read_word,
  input  logic [127:0]                 buffer_word,
  output logic                         out_valid,
  output logic                         out_sos,
  output logic [TAG_BITS-1:0]          out_tag,
  output logic                         out_uncorrected,
  output logic [BIN_WIDTH-1:0]         out_bin
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;
  localparam logic [1:0] SENDING = 2'd3;
  localparam int FEED_BINS = BINS + TAPS - 1;  // bins 4093 to 4095, 0 to 4095, then 0 to 2
  localparam int FEED_BITS = $clog2(FEED_BINS);
  localparam int PHASE_BITS = $clog2(BIN_INTERVAL);
  localparam int DEADLINE_BITS = $clog2(KERNEL_WAIT);

  // A half turns waiting two cycles after its last bin was at the port, and the start
  // sees the flag one cycle after it is set. The taps win when the kernel is at the
  // port no later than 6,400 cycles after the last bin.
  localparam logic [DEADLINE_BITS-1:0] DEADLINE_LIMIT = DEADLINE_BITS'(KERNEL_WAIT - 2);

  // HALF STATES
  logic [1:0][1:0]               half_state;
  logic [1:0]                    taps_written;
  logic [1:0]                    expired;
  logic [1:0][DEADLINE_BITS-1:0] deadline;
  logic                          last_complete;  // the half whose input completed last
  logic                          sending_half;
  logic                          sending;
  logic [1:0]                    start;
  logic                          done;

  assign sending = (half_state[0] == SENDING) | (half_state[1] == SENDING);

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic ready;
    logic first_in_line;

    assign half_free[half] = half_state[half] == FREE;
    assign half_open[half] = (half_state[half] == FILLING)
                           | ((half_state[half] == WAITING) & !taps_written[half]);
    assign ready = taps_written[half] | !half_enable[half] | expired[half];
    assign first_in_line = (half_state[1-half] != WAITING) | (last_complete != half);
    assign start[half] = !sending & (half_state[half] == WAITING) & ready & first_in_line;

    always_ff @(posedge clk)
      if (!reset_n) begin
        half_state[half] <= FREE;
        taps_written[half] <= 1'b0;
        deadline[half] <= '0;
        expired[half] <= 1'b0;
      end else begin
        if (take & (take_half == half))
          half_state[half] <= FILLING;
        else if (complete & (complete_half == half))
          half_state[half] <= WAITING;
        else if (start[half])
          half_state[half] <= SENDING;
        else if (done & (sending_half == half))
          half_state[half] <= FREE;

        if (take & (take_half == half))
          taps_written[half] <= 1'b0;
        else if (tap_write[half])
          taps_written[half] <= 1'b1;

        if (complete & (complete_half == half)) begin
          deadline[half] <= '0;
          expired[half] <= 1'b0;
        end else if ((half_state[half] == WAITING) & !expired[half]) begin
          deadline[half] <= deadline[half] + 1'b1;
          expired[half] <= deadline[half] == DEADLINE_LIMIT;
        end
      end
  end

  always_ff @(posedge clk)
    if (!reset_n)
      last_complete <= 1'b0;
    else if (complete)
      last_complete <= complete_half;

  // FEED SCHEDULE
  // The feed runs from bin 4093 round to bin 2, one bin every BIN_INTERVAL cycles.
  logic                  issuing;
  logic                  use_taps;
  logic [PHASE_BITS-1:0] phase;
  logic [FEED_BITS-1:0]  feed_count;
  logic [BIN_BITS-1:0]   feed_index;
  logic                  select;
  logic                  start_any;

  assign start_any = |start;
  assign select = issuing & (phase == '0);
  assign feed_index = BIN_BITS'(feed_count) - BIN_BITS'(TAPS / 2);

  always_ff @(posedge clk)
    if (!reset_n) begin
      issuing <= 1'b0;
      use_taps <= 1'b0;
      sending_half <= 1'b0;
      phase <= '0;
      feed_count <= '0;
    end else if (start_any) begin
      issuing <= 1'b1;
      use_taps <= taps_written[start[1]] & half_enable[start[1]];
      sending_half <= start[1];
      phase <= PHASE_BITS'(BIN_INTERVAL - 2);  // the first word is at the mouth three cycles on
      feed_count <= '0;
    end else if (issuing) begin
      phase <= (phase == PHASE_BITS'(BIN_INTERVAL - 1)) ? '0 : phase + 1'b1;
      if (select) begin
        issuing <= feed_count != FEED_BITS'(FEED_BINS - 1);
        feed_count <= feed_count + 1'b1;
      end
    end

  // BUFFER READS
  // The next word is read while the last bin of a word is taken, and it reaches the
  // mouth before the next feed.
  logic       read_next;
  logic [9:0] read_next_word;

  assign read_next = start_any | (select & (feed_index[1:0] == 2'd3));
  assign read_next_word = start_any ? '1 : feed_index[11:2] + 1'b1;

  always_ff @(posedge clk)
    if (!reset_n)
      read <= 1'b0;
    else
      read <= read_next;

  always_ff @(posedge clk)
    if (read_next)
      {read_bank, read_word} <= read_next_word;

  assign read_half = sending_half;

  // FEED
  logic                 feed_clk;
  logic [BIN_WIDTH-1:0] feed_bin;
  logic                 feed_output;
  logic                 feed_first;
  logic                 feed_last;
  logic [1:0]           feed_valid;

  rmc_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_bin <= buffer_word[32*feed_index[1:0] +: 32];
    feed_output <= feed_count >= FEED_BITS'(TAPS - 1);
    feed_first <= feed_count == FEED_BITS'(TAPS - 1);
    feed_last <= feed_count == FEED_BITS'(FEED_BINS - 1);
  end

  always_ff @(posedge clk)
    if (!reset_n)
      feed_valid <= '0;
    else
      feed_valid <= {feed_valid[0], select};

  logic detector_clk;
  logic feed_blocker;

  rmc_clock_gate u_detector_gate (
    .clk         (clk),
    .enable      (feed_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  rmc_lane_detector u_detector (
    .clk       (detector_clk),
    .bin       (feed_bin[29:0]),
    .threshold (half_threshold[sending_half]),
    .blocker   (feed_blocker)
  );

  // CONVOLUTION
  rmc_lane_convolver u_convolver (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .shift           (feed_valid[1]),
    .shift_bin       (feed_bin),
    .shift_blocker   (feed_blocker),
    .shift_output    (feed_output),
    .shift_first     (feed_first),
    .shift_last      (feed_last),
    .taps            (taps[sending_half]),
    .use_taps        (use_taps),
    .tag             (half_tag[sending_half]),
    .done            (done),
    .out_valid       (out_valid),
    .out_sos         (out_sos),
    .out_tag         (out_tag),
    .out_uncorrected (out_uncorrected),
    .out_bin         (out_bin)
  );

endmodule
