// Row builder: blocker window, edge test, observation rows and end-of-symbol records.
module rmc_lane_rows
  import rmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 element_valid,
  input  logic                 element_held,
  input  logic [2:0]           element_slot,
  input  logic                 element_load,
  input  logic                 element_last,
  input  logic [29:0]          element_bin,
  input  logic [31:0]          element_residual,
  input  logic                 element_observed,
  input  logic                 element_blocker,
  input  logic                 event_take,
  input  logic                 event_cut,
  input  logic                 event_dropped,
  input  logic [TAG_BITS-1:0]  event_tag,
  input  logic                 event_enable_off,
  input  logic                 event_late,
  input  logic                 queue_full,
  output logic                 push,
  output logic                 push_row,
  output logic                 push_end,
  output logic [TAG_BITS-1:0]  push_tag,
  output logic [22:0]          push_fields,
  output logic [ROW_WIDTH-1:0] push_data
);

  localparam int HELD = TAPS - 1;    // bins 0 to 5, kept for the wrap rows
  localparam int CENTRE = TAPS / 2;

  // FLAG STAGE
  logic        stage_clk;
  logic        stage_valid;
  logic        stage_held;
  logic [2:0]  stage_slot;
  logic        stage_load;
  logic        stage_last;
  logic [29:0] stage_bin;
  logic [31:0] stage_residual;
  logic        stage_observed;
  logic        stage_blocker;

  always_ff @(posedge clk)
    if (!reset_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= element_valid;

  rmc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (element_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_held <= element_held;
    stage_slot <= element_slot;
    stage_load <= element_load;
    stage_last <= element_last;
    stage_bin <= element_bin;
    stage_residual <= element_residual;
    stage_observed <= element_observed;
    stage_blocker <= element_blocker;
  end

  // One word holds the blocker value or the residual, because a flagged bin is only
  // ever a neighbour and an unflagged one only a centre.
  logic [31:0] stage_value;

  assign stage_value = stage_blocker ? {16'($signed(stage_bin[29:15])), 16'($signed(stage_bin[14:0]))}
                                     : stage_residual;

  // HELD BINS
  logic [HELD-1:0][31:0] held_value;
  logic [HELD-1:0]       held_blocker;
  logic [HELD-1:0]       held_observed;

  for (genvar slot = 0; slot < HELD; slot++) begin : g_held
    logic        held_clk;
    logic [31:0] slot_value;
    logic        slot_blocker;
    logic        slot_observed;

    rmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid & stage_held & (stage_slot == slot)),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      slot_value <= stage_value;
      slot_blocker <= stage_blocker;
      slot_observed <= stage_observed;
    end

    assign held_value[slot] = slot_value;
    assign held_blocker[slot] = slot_blocker;
    assign held_observed[slot] = slot_observed;
  end

  // WRAP REPLAY
  // After bin 4095 the held bins enter the window as bins 4096 to 4101. One set of slots
  // serves two symbols, because the next symbol's bin n lands in slot n no earlier than
  // the step that reads it.
  logic       replay;
  logic [2:0] replay_step;

  always_ff @(posedge clk)
    if (!reset_n) begin
      replay <= 1'b0;
      replay_step <= '0;
    end else if (stage_valid & stage_last) begin
      replay <= 1'b1;
      replay_step <= '0;
    end else if (replay) begin
      replay <= replay_step != 3'(HELD - 1);
      replay_step <= replay_step + 1'b1;
    end

  // WINDOW
  // Position 0 holds bin k+3 and position 6 bin k-3. Bin 6 loads the whole window from the held bins.
  logic                  window_clk;
  logic                  window_update;
  logic                  window_load;
  logic [31:0]           entry_value;
  logic                  entry_blocker;
  logic                  entry_observed;
  logic [TAPS-1:0][31:0] window_value;
  logic [TAPS-1:0]       window_blocker;
  logic [CENTRE:0]       window_observed;

  assign window_update = replay | (stage_valid & !stage_held);
  assign window_load = stage_valid & stage_load;
  always_comb begin
    entry_value = stage_value;
    entry_blocker = stage_blocker;
    entry_observed = stage_observed;
    for (int slot = 0; slot < HELD; slot++)
      if (replay && replay_step == 3'(slot)) begin
        entry_value = held_value[slot];
        entry_blocker = held_blocker[slot];
        entry_observed = held_observed[slot];
      end
  end

  rmc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_update),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_value[0] <= entry_value;
    window_blocker[0] <= entry_blocker;
    window_observed[0] <= entry_observed;
    for (int position = 1; position < TAPS; position++) begin
      window_value[position] <= window_load ? held_value[HELD-position] : window_value[position-1];
      window_blocker[position] <= window_load ? held_blocker[HELD-position] : window_blocker[position-1];
    end
    for (int position = 1; position <= CENTRE; position++)
      window_observed[position] <= window_load ? held_observed[HELD-position]
                                               : window_observed[position-1];
  end

  logic state_valid;  // the window holds a centre bin to test
  logic state_last;   // row 2, the last of a complete symbol

  always_ff @(posedge clk)
    if (!reset_n) begin
      state_valid <= 1'b0;
      state_last <= 1'b0;
    end else begin
      state_valid <= window_update;
      state_last <= replay & (replay_step == 3'(HELD - 1));
    end

  // START EVENTS
  // A start reaches this point eight cycles after the input stage took it, which is after
  // the previous symbol's last wrap row and before the new symbol's first row. A dropped
  // start waits one cycle more to keep its end clear of a wrap that ends then.
  localparam int EVENT_DELAY = 7;

  logic [EVENT_DELAY-1:0][2:0]          event_kind;   // {take, cut, dropped}
  logic [EVENT_DELAY-1:0][TAG_BITS+1:0] event_info;   // {tag, enable off, late}
  logic                                 drop_marker;
  logic [TAG_BITS+1:0]                  drop_info;

  always_ff @(posedge clk)
    if (!reset_n) begin
      event_kind <= '0;
      drop_marker <= 1'b0;
    end else begin
      event_kind <= {event_kind[EVENT_DELAY-2:0], {event_take, event_cut, event_dropped}};
      drop_marker <= event_kind[EVENT_DELAY-1][0];
    end

  always_ff @(posedge clk) begin
    event_info <= {event_info[EVENT_DELAY-2:0], {event_tag, event_enable_off, event_late}};
    drop_info <= event_info[EVENT_DELAY-1];
  end

  logic                context_load;
  logic                cut_marker;
  logic [TAG_BITS-1:0] context_tag;
  logic                context_enable_off;
  logic                context_late;

  assign context_load = event_kind[EVENT_DELAY-1][2];
  assign cut_marker = event_kind[EVENT_DELAY-1][1];

  always_ff @(posedge clk)
    if (context_load)
      {context_tag, context_enable_off, context_late} <= event_info[EVENT_DELAY-1];

  // ROW TEST
  logic left;
  logic right;
  logic candidate;

  assign left = |window_blocker[TAPS-1:CENTRE+1];
  assign right = |window_blocker[CENTRE-1:0];
  assign candidate = state_valid & !window_blocker[CENTRE] & (left ^ right) & window_observed[CENTRE];

  // Slot 0 holds the residual and slot 1 + j holds b(k + 3 - j). The queue fills slot 4.
  always_comb begin
    push_data = '0;
    push_data[31:0] = window_value[CENTRE];
    for (int position = 0; position < TAPS; position++)
      if (position != CENTRE && window_blocker[position])
        push_data[32*(position+1) +: 32] = window_value[position];
  end

  // COUNTS AND ENDS
  logic [6:0]          rows_queued;
  logic [11:0]         rows_dropped;
  logic                end_waiting;
  logic [TAG_BITS-1:0] waiting_tag;
  logic [22:0]         waiting_fields;

  logic                room;
  logic                take_row;
  logic                count_drop;
  logic [6:0]          queued_next;
  logic [11:0]         dropped_next;
  logic                end_event;
  logic [TAG_BITS-1:0] end_tag;
  logic [22:0]         end_fields;
  logic                flush_end;
  logic                merge_end;
  logic                alone_end;
  logic                park_end;

  assign room = !queue_full & !end_waiting;
  assign take_row = candidate & room & (rows_queued != 7'(ROW_CAP));
  assign queued_next = rows_queued + 7'(take_row);
  assign count_drop = candidate & !take_row & (rows_dropped != '1);
  assign dropped_next = rows_dropped + 12'(count_drop);
  assign end_event = state_last | cut_marker | drop_marker;

  always_comb begin
    end_fields = '0;
    if (drop_marker) begin
      end_tag = drop_info[TAG_BITS+1:2];
      end_fields[EOS_SYMBOL_DROPPED] = 1'b1;
      end_fields[EOS_ENABLE_OFF] = drop_info[1];
      end_fields[EOS_LATE_BINS] = drop_info[0];
    end else begin
      end_tag = context_tag;
      end_fields[EOS_QUEUED_LSB +: 7] = queued_next;
      end_fields[EOS_DROPPED_LSB +: 12] = dropped_next;
      end_fields[EOS_CUT_SHORT] = cut_marker;
      end_fields[EOS_ENABLE_OFF] = context_enable_off;
      end_fields[EOS_LATE_BINS] = context_late;
    end
  end

  // An end that finds the queue full waits and takes the first free entry; rows meanwhile
  // are dropped. An end that finds another one waiting is lost.
  assign flush_end = end_waiting & !queue_full;
  assign merge_end = take_row & state_last;
  assign alone_end = end_event & !take_row & room;
  assign park_end = end_event & !merge_end & !alone_end & (!end_waiting | flush_end);

  assign push = flush_end | take_row | alone_end;
  assign push_row = take_row;
  assign push_end = flush_end | merge_end | alone_end;
  assign push_tag = flush_end ? waiting_tag : end_tag;
  assign push_fields = flush_end ? waiting_fields : end_fields;

  always_ff @(posedge clk)
    if (!reset_n) begin
      rows_queued <= '0;
      rows_dropped <= '0;
      end_waiting <= 1'b0;
    end else begin
      if (state_last | cut_marker) begin
        rows_queued <= '0;
        rows_dropped <= '0;
      end else begin
        rows_queued <= queued_next;
        rows_dropped <= dropped_next;
      end
      end_waiting <= park_end | (end_waiting & !flush_end);
    end

  always_ff @(posedge clk)
    if (park_end) begin
      waiting_tag <= end_tag;
      waiting_fields <= end_fields;
    end

  // Ends and rows never meet at this stage (see the event delay above).
  always_ff @(posedge clk)
    if (reset_n) begin
      assert (!(cut_marker | drop_marker) || !state_valid);
      assert (!(cut_marker & drop_marker));
      assert (!replay || !(stage_valid & !stage_held));
    end

endmodule
