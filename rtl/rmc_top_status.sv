// Status word store and merge on out0, the tags' busy flags, and the output registers of all four lanes.
module rmc_top_status
  import rmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // TAGS
  input  logic                     tag_open,
  input  logic [TAG_BITS-1:0]      open_tag,
  output logic [TAGS-1:0]          tag_busy,
  output logic [3:0]               lane_full,         // the lane holds LANE_TAGS tags
  output logic [3:0][TAG_BITS-1:0] lane_own_tag,      // the one that its next start takes

  // LANE INPUTS
  input  logic [3:0]               lane_in_valid,
  input  logic [3:0]               lane_in_sos,
  input  logic [3:0]               lane_in_shown,     // the start took the window's tag
  input  logic [3:0][TAG_BITS-1:0] lane_in_tag,

  // END-OF-SYMBOL TRANSFERS
  input  logic [3:0]               end_arrived,
  input  logic [3:0]               end_eos,
  input  logic [3:0][TAG_BITS-1:0] end_tag,
  input  logic [3:0]               link_valid,        // a row station holds a transfer
  input  logic [3:0]               link_ready,        // and the estimator takes it
  input  logic [3:0][11:0]         end_rows_dropped,
  input  logic [3:0]               end_cut_short,
  input  logic [3:0]               end_symbol_dropped,

  // KERNEL
  input  logic                     kernel_valid,
  input  logic [TAG_BITS-1:0]      kernel_tag,
  input  logic [7:0]               kernel_status,

  // CONFIGURATION ERROR
  input  logic                     cfg_error,
  output logic                     error_clear,

  // LANE OUTPUTS
  input  logic [3:0]               lane_valid,
  input  logic [3:0]               lane_sos,
  input  logic [3:0][TAG_BITS-1:0] lane_tag,
  input  logic [3:0]               lane_uncorrected,
  input  logic [3:0][31:0]         lane_bin,

  // OUTPUT PORTS
  output logic [3:0]               out_valid,
  output logic [3:0]               out_sos,
  output logic [3:0][31:0]         out_bin
);

  localparam logic [11:0] LAST_BIN = 12'(BINS - 1);

  // LANE STARTS
  // The store keeps its own copy of each start, so that out_sos drives only its port.
  logic [3:0]               start_q;
  logic [3:0][TAG_BITS-1:0] start_tag_q;
  logic [3:0]               start_uncorrected_q;

  always_ff @(posedge clk)
    if (!reset_n)
      start_q <= '0;
    else
      start_q <= lane_valid & lane_sos;

  always_ff @(posedge clk) begin
    start_tag_q <= lane_tag;
    start_uncorrected_q <= lane_uncorrected;
  end

  // END FIELDS
  logic [3:0][6:0] end_rows;

  always_comb begin
    for (int n = 0; n < 4; n++)
      end_rows[n] = end_rows_dropped[n][11:7] != '0 ? 7'h7f : end_rows_dropped[n][6:0];
  end

  // TAG CLEAR
  // The store takes its reset through these registers too, one cycle late, to keep the reset tree off its enables.
  logic [TAGS-1:0] clear_q;    // tags that opened in the previous cycle

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++)
      clear_q[t] <= !reset_n || (tag_open && open_tag == TAG_BITS'(t));
  end

  // STORE
  // Entries are indexed [tag][lane] and cleared when their tag opens again. A tag opens only
  // when no lane can still send an end or an output start of its earlier use (TAG BUSY), so
  // everything that reaches a record belongs to the tag's present use.
  logic [TAGS-1:0][3:0]      end_seen_q;
  logic [TAGS-1:0][3:0]      end_faulty_q;       // cut short or dropped
  logic [TAGS-1:0][3:0][6:0] end_rows_q;         // rows dropped, saturated
  logic [TAGS-1:0][3:0]      started_q;
  logic [TAGS-1:0][3:0]      uncorrected_q;
  logic [TAGS-1:0][7:0]      kernel_status_q;

  // Each record is clocked only in a cycle that can change it, since the eight records hold
  // 416 flops that change a few times a symbol.
  for (genvar t = 0; t < TAGS; t++) begin : g_record
    logic record_clk;
    logic touched;

    always_comb begin
      touched = clear_q[t] || (kernel_valid && kernel_tag == TAG_BITS'(t));
      for (int n = 0; n < 4; n++)
        touched = touched || (end_arrived[n] && end_eos[n] && end_tag[n] == TAG_BITS'(t))
                  || (start_q[n] && start_tag_q[n] == TAG_BITS'(t));
    end

    rmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (touched),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (clear_q[t]) begin
        end_seen_q[t] <= '0;
        end_faulty_q[t] <= '0;
        end_rows_q[t] <= '0;
        started_q[t] <= '0;
        uncorrected_q[t] <= '0;
        kernel_status_q[t] <= '0;
      end else begin
        for (int n = 0; n < 4; n++) begin
          if (end_arrived[n] && end_eos[n] && end_tag[n] == TAG_BITS'(t)) begin
            end_seen_q[t][n] <= 1'b1;
            end_faulty_q[t][n] <= end_cut_short[n] || end_symbol_dropped[n];
            end_rows_q[t][n] <= end_rows[n];
          end
          if (start_q[n] && start_tag_q[n] == TAG_BITS'(t)) begin
            started_q[t][n] <= 1'b1;
            uncorrected_q[t][n] <= start_uncorrected_q[n];
          end
        end
        if (kernel_valid && kernel_tag == TAG_BITS'(t))
          kernel_status_q[t] <= kernel_status;
      end
    end
  end

  // LANE OUTPUT SYMBOLS
  // Each lane's symbol at its output, counted from its first bin. Every lane's last bin frees
  // the symbol's buffer half, and lane 0's also sends the status word.
  logic [3:0]               out_inside_q;
  logic [3:0][11:0]         out_next_bin_q;
  logic [3:0]               out_final_q;       // the next bin is bin 4095
  logic [3:0]               last_bin;

  always_comb begin
    for (int n = 0; n < 4; n++)
      last_bin[n] = lane_valid[n] && !lane_sos[n] && out_inside_q[n] && out_final_q[n];
  end

  // Each lane's view is clocked only in a cycle with a bin at its output, to save power.
  for (genvar n = 0; n < 4; n++) begin : g_output
    logic out_clk;

    rmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!reset_n || lane_valid[n]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (!reset_n) begin
        out_inside_q[n] <= 1'b0;
        out_next_bin_q[n] <= '0;
        out_final_q[n] <= 1'b0;
      end else if (lane_sos[n]) begin
        out_inside_q[n] <= 1'b1;
        out_next_bin_q[n] <= 12'd1;
        out_final_q[n] <= 1'b0;
      end else if (out_inside_q[n]) begin
        out_inside_q[n] <= !out_final_q[n];
        out_next_bin_q[n] <= out_next_bin_q[n] + 12'd1;
        out_final_q[n] <= out_next_bin_q[n] == LAST_BIN - 12'd1;
      end
    end
  end

  logic [TAG_BITS-1:0] status_tag_q;

  always_ff @(posedge clk) begin
    if (lane_valid[0] && lane_sos[0])
      status_tag_q <= lane_tag[0];
  end

  // SELECTION
  logic [1:0]          select_tag_q;
  logic [3:0]          select_seen_q;
  logic [3:0]          select_faulty_q;
  logic [3:0][6:0]     select_rows_q;
  logic [3:0]          select_started_q;
  logic [3:0]          select_uncorrected_q;
  logic [7:0]          select_kernel_q;

  always_ff @(posedge clk) begin
    select_tag_q <= status_tag_q[1:0];
    select_seen_q <= end_seen_q[status_tag_q];
    select_faulty_q <= end_faulty_q[status_tag_q];
    select_rows_q <= end_rows_q[status_tag_q];
    select_started_q <= started_q[status_tag_q];
    select_uncorrected_q <= uncorrected_q[status_tag_q];
    select_kernel_q <= kernel_status_q[status_tag_q];
  end

  // STATUS WORD
  // The word is held from the cycle after lane 0's last bin until it is sent, because the next symbol can start meanwhile.
  logic [3:0]  rows_flag;
  logic [8:0]  rows_total;
  logic [6:0]  rows_field;
  logic [21:0] status_fields_q;    // tag, lane flags and kernel status
  logic [6:0]  status_rows_q;
  logic        pending_q;
  logic        send;

  always_comb begin
    for (int n = 0; n < 4; n++)
      rows_flag[n] = select_rows_q[n] != '0;
  end

  assign rows_total = 9'(select_rows_q[0]) + 9'(select_rows_q[1]) + 9'(select_rows_q[2]) + 9'(select_rows_q[3]);
  assign rows_field = rows_total[8:7] != '0 ? 7'h7f : rows_total[6:0];

  always_ff @(posedge clk) begin
    if (!pending_q) begin
      status_fields_q <= {select_tag_q,
                          ~select_started_q | select_uncorrected_q,
                          rows_flag,
                          ~select_seen_q | select_faulty_q,
                          select_kernel_q};
      status_rows_q <= rows_field;
    end
  end

  // OUTPUT REGISTERS
  // A lane 0 bin wins over the status word, which waits for the next free cycle.
  assign send = pending_q && !lane_valid[0];
  assign error_clear = send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= 1'b0;
      out_valid <= '0;
      out_sos <= '0;
    end else begin
      pending_q <= last_bin[0] || (pending_q && lane_valid[0]);
      out_valid <= {lane_valid[3:1], lane_valid[0] || send};
      out_sos <= lane_valid & lane_sos;
    end
  end

  always_ff @(posedge clk) begin
    out_bin[3:1] <= lane_bin[3:1];
    out_bin[0] <= lane_valid[0] ? lane_bin[0] : {TYPE_CONFIG, status_fields_q, cfg_error, status_rows_q};
  end

  // TAG BUSY
  // A tag opens again only when no lane can still send a row, an end or an output start of its
  // earlier use, so the estimator and the records never take one for the new use. A tag is busy
  // while its kernel is still to come, while a lane holds a symbol of the tag that has not left,
  // or while a lane may still send the end-of-symbol transfer of a symbol of the tag.
  localparam int COUNT_BITS = 2;
  localparam logic [7:0] IDLE_WAIT = 8'd255;
  localparam logic [6:0] TAKEN_WAIT = 7'd96;

  // LANE HALVES
  // The top follows each lane's two halves from the starts and bins that it passes and from
  // the lane's last output bins. The lane decides a start a cycle after this unit sees it, with
  // the half that its last bin frees already free in the cycle of that bin.
  logic [3:0]               in_q;              // the symbol has bins to come
  logic [3:0]               in_taken_q;        // and holds a half
  logic [3:0][11:0]         in_next_bin_q;     // index of its next bin
  logic [3:0][TAG_BITS-1:0] in_tag_q;
  logic [3:0]               decide_q;          // a start in the previous cycle
  logic [3:0]               decide_cut_q;      // that cut the symbol before it short
  logic [3:0][TAG_BITS-1:0] decide_tag_q;
  logic [3:0][1:0]          halves_held_q;     // halves that hold a symbol
  logic [3:0][1:0]          halves_left;
  logic [3:0]               taken;
  logic [3:0]               dropped;
  logic [3:0]               in_taken;
  logic [3:0]               cut;
  logic [3:0]               in_last;           // the symbol's bin 4095 at the lane input

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      halves_left[n] = halves_held_q[n] - 2'(last_bin[n]);
      taken[n] = decide_q[n] && (decide_cut_q[n] || halves_left[n] != 2'd2);
      dropped[n] = decide_q[n] && !taken[n];
      in_taken[n] = decide_q[n] ? taken[n] : in_taken_q[n];
      cut[n] = lane_in_sos[n] && in_q[n] && in_taken[n];
      in_last[n] = lane_in_valid[n] && !lane_in_sos[n] && in_q[n] && in_next_bin_q[n] == LAST_BIN;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_q <= '0;
      in_taken_q <= '0;
      decide_q <= '0;
      halves_held_q <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (lane_in_sos[n])
          in_q[n] <= 1'b1;
        else if (lane_in_valid[n] && in_q[n])
          in_q[n] <= !in_last[n];
        halves_held_q[n] <= halves_left[n] + 2'(taken[n] && !decide_cut_q[n]);
      end
      in_taken_q <= in_taken;
      decide_q <= lane_in_sos;
    end
  end

  // The bin counts and tags are clocked only in a cycle with a bin at the lane's input.
  for (genvar n = 0; n < 4; n++) begin : g_input
    logic in_clk;

    rmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!reset_n || lane_in_valid[n] || lane_in_sos[n]),
      .test_enable (scan_en),
      .gated_clk   (in_clk)
    );

    always_ff @(posedge in_clk) begin
      if (!reset_n)
        in_next_bin_q[n] <= '0;
      else if (lane_in_sos[n])
        in_next_bin_q[n] <= 12'd1;
      else if (in_q[n])
        in_next_bin_q[n] <= in_next_bin_q[n] + 12'd1;
    end

    always_ff @(posedge in_clk) begin
      if (lane_in_sos[n]) begin
        in_tag_q[n] <= lane_in_tag[n];
        decide_tag_q[n] <= lane_in_tag[n];
        decide_cut_q[n] <= cut[n];
      end
    end
  end

  // SYMBOLS NOT LEFT
  // A start is counted at once and dropped from the count a cycle later if the lane had no half
  // for it. A symbol leaves the count when the next start cuts it short, since it is then never
  // sent, or when it starts to leave the lane. Lane 0's symbol stays until its last bin, when its
  // status word is captured.
  logic [3:0] left;

  assign left = {lane_valid[3:1] & lane_sos[3:1], last_bin[0]};

  // LANE ENDS
  // A lane makes a symbol's end within 12 cycles of the lane dropping it, of the start that cuts
  // it short, or of its bin 4095, and the end then leaves the lane in start order. From these
  // events the end is counted, until the estimator takes it from the row station. An end that
  // finds another one waiting in a full queue is lost, and its symbol sends nothing at all, so
  // each lane's counts are kept in two generations. The older one is cleared once the station
  // has taken 96 transfers or been empty for 255 cycles in a row since the newer one began,
  // which no made end can outlast: it is taken within about 70 transfers (the queue's 64
  // entries, the link register and the station), and it reaches an empty station within about
  // 80 cycles. The newer generation then becomes the older.
  logic [3:0]               made;              // an end is made, of in_tag_q or decide_tag_q
  logic [3:0][TAG_BITS-1:0] made_tag;
  logic [3:0]               end_taken_q;       // the estimator took an end in the previous cycle
  logic [3:0][TAG_BITS-1:0] end_taken_tag_q;
  logic [3:0][7:0]          idle_q;            // cycles in a row with the station empty
  logic [3:0][6:0]          taken_q;           // transfers taken from the station
  logic [3:0]               turn;              // the older generation is cleared

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      made[n] = dropped[n] || cut[n] || (in_last[n] && in_taken[n]);
      made_tag[n] = dropped[n] ? decide_tag_q[n] : in_tag_q[n];
      turn[n] = idle_q[n] == IDLE_WAIT || taken_q[n] == TAKEN_WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_taken_q <= '0;
      idle_q <= '0;
    end else begin
      end_taken_q <= link_valid & link_ready & end_eos;
      for (int n = 0; n < 4; n++)
        if (turn[n] || link_valid[n])
          idle_q[n] <= '0;
        else
          idle_q[n] <= idle_q[n] + 8'd1;
    end
  end

  logic [TAGS-1:0]                      kernel_due_q;
  logic [3:0][TAGS-1:0][COUNT_BITS-1:0] half_count_q;    // symbols of the tag that have not left
  logic [3:0][TAGS-1:0][COUNT_BITS-1:0] end_new_q;       // ends of the tag still to come
  logic [3:0][TAGS-1:0][COUNT_BITS-1:0] end_old_q;
  logic [TAGS-1:0]                      kernel_due_next;
  logic [TAGS-1:0]                      lane_due_next;
  logic [3:0][TAGS-1:0]                 counted_next;    // the lane's counts of the tag are not 0

  // Each lane's counts, its taken count and the tag of its taken end are clocked only in a cycle
  // that can change them, to save power.
  logic [3:0] count_clk;

  for (genvar n = 0; n < 4; n++) begin : g_count
    rmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!reset_n || lane_in_sos[n] || decide_q[n] || left[n] || made[n] || end_taken_q[n]
                    || turn[n] || (link_valid[n] && link_ready[n])),
      .test_enable (scan_en),
      .gated_clk   (count_clk[n])
    );

    always_ff @(posedge count_clk[n]) begin
      if (!reset_n)
        taken_q[n] <= '0;
      else if (turn[n])
        taken_q[n] <= '0;
      else
        taken_q[n] <= taken_q[n] + 7'(link_valid[n] && link_ready[n]);
    end

    always_ff @(posedge count_clk[n]) begin
      if (link_valid[n] && link_ready[n])
        end_taken_tag_q[n] <= end_tag[n];
    end
  end

  // A count that reaches 3 is no longer taken down by the ends, since it may stand for more, and
  // it is cleared with its generation.
  for (genvar t = 0; t < TAGS; t++) begin : g_busy
    logic [3:0]                 add;
    logic [3:0]                 end_add;
    logic [3:0]                 end_take;
    logic [3:0][COUNT_BITS-1:0] removed;
    logic [3:0][COUNT_BITS-1:0] half_next;
    logic [3:0][COUNT_BITS-1:0] old_kept;
    logic [3:0][COUNT_BITS-1:0] new_kept;
    logic [3:0][COUNT_BITS-1:0] old_next;
    logic [3:0][COUNT_BITS-1:0] new_next;
    logic [3:0]                 counted;

    always_comb begin
      lane_due_next[t] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        add[n] = lane_in_sos[n] && lane_in_tag[n] == TAG_BITS'(t);
        removed[n] = COUNT_BITS'(cut[n] && in_tag_q[n] == TAG_BITS'(t))
                   + COUNT_BITS'(left[n] && (n == 0 ? status_tag_q : lane_tag[n]) == TAG_BITS'(t))
                   + COUNT_BITS'(dropped[n] && decide_tag_q[n] == TAG_BITS'(t));
        half_next[n] = half_count_q[n][t] + COUNT_BITS'(add[n]) - removed[n];

        // The older generation's ends come first.
        end_add[n] = made[n] && made_tag[n] == TAG_BITS'(t);
        end_take[n] = end_taken_q[n] && end_taken_tag_q[n] == TAG_BITS'(t);
        old_kept[n] = end_old_q[n][t];
        new_kept[n] = end_new_q[n][t];
        if (end_take[n] && end_old_q[n][t] != '0) begin
          if (end_old_q[n][t] != '1)
            old_kept[n] = end_old_q[n][t] - 1'b1;
        end else if (end_take[n] && end_new_q[n][t] != '0 && end_new_q[n][t] != '1) begin
          new_kept[n] = end_new_q[n][t] - 1'b1;
        end
        if (turn[n]) begin
          old_next[n] = new_kept[n];
          new_next[n] = COUNT_BITS'(end_add[n]);
        end else begin
          old_next[n] = old_kept[n];
          new_next[n] = new_kept[n] == '1 ? new_kept[n] : new_kept[n] + COUNT_BITS'(end_add[n]);
        end

        counted[n] = half_next[n] != '0 || old_next[n] != '0 || new_next[n] != '0;
        lane_due_next[t] = lane_due_next[t] || counted[n];
      end
    end

    assign kernel_due_next[t] = (tag_open && open_tag == TAG_BITS'(t))
                              || (kernel_due_q[t] && !(kernel_valid && kernel_tag == TAG_BITS'(t)));

    for (genvar n = 0; n < 4; n++) begin : g_lane
      assign counted_next[n][t] = counted[n];

      always_ff @(posedge count_clk[n]) begin
        if (!reset_n) begin
          half_count_q[n][t] <= '0;
          end_new_q[n][t] <= '0;
          end_old_q[n][t] <= '0;
        end else begin
          half_count_q[n][t] <= half_next[n];
          end_new_q[n][t] <= new_next[n];
          end_old_q[n][t] <= old_next[n];
        end
      end
    end

    // An end taken with nothing counted would mean that a generation was cleared too early.
    always_ff @(posedge clk) begin
      if (reset_n)
        for (int n = 0; n < 4; n++)
          assert (!(end_take[n] && end_old_q[n][t] == '0 && end_new_q[n][t] == '0))
            else $error("lane %0d: end of tag %0d taken with none counted", n, t);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kernel_due_q <= '0;
      tag_busy <= '0;
    end else begin
      kernel_due_q <= kernel_due_next;
      tag_busy <= kernel_due_next | lane_due_next;
    end
  end

  // TAGS HELD BY A LANE
  // A lane holds a tag while its counts of the tag are not 0, and while the tag's kernel is
  // still to come after a start of the lane took the window's tag. A lane that holds LANE_TAGS
  // tags takes one of them again at its next start (sequencer), so no lane holds more and the
  // eight tags always leave one free for a lane that holds fewer. The start of the previous
  // cycle is not yet counted, so it is added here.
  localparam int LANE_TAGS = 2;

  logic [3:0][TAGS-1:0] counted_q;
  logic [3:0][TAGS-1:0] member_q;          // a start took the tag since it opened
  logic [3:0][TAGS-1:0] held;

  for (genvar n = 0; n < 4; n++) begin : g_held
    logic member_clk;

    always_ff @(posedge count_clk[n]) begin
      if (!reset_n)
        counted_q[n] <= '0;
      else
        counted_q[n] <= counted_next[n];
    end

    rmc_clock_gate u_member_gate (
      .clk         (clk),
      .enable      (!reset_n || lane_in_sos[n] || tag_open),
      .test_enable (scan_en),
      .gated_clk   (member_clk)
    );

    always_ff @(posedge member_clk) begin
      if (!reset_n)
        member_q[n] <= '0;
      else
        for (int t = 0; t < TAGS; t++)
          if (tag_open && open_tag == TAG_BITS'(t))
            member_q[n][t] <= 1'b0;
          else if (lane_in_sos[n] && lane_in_shown[n] && lane_in_tag[n] == TAG_BITS'(t))
            member_q[n][t] <= 1'b1;
    end

    always_comb begin
      logic [TAG_BITS-1:0] newest;

      newest = lane_in_sos[n] ? lane_in_tag[n] : in_tag_q[n];
      held[n] = counted_q[n] | (member_q[n] & kernel_due_q);
      if (lane_in_sos[n])
        held[n][lane_in_tag[n]] = 1'b1;
      lane_full[n] = $countones(held[n]) >= LANE_TAGS;

      // The tag of the lane's newest start, or else its lowest held tag.
      lane_own_tag[n] = newest;
      if (!held[n][newest])
        for (int t = TAGS - 1; t >= 0; t--)
          if (held[n][t])
            lane_own_tag[n] = TAG_BITS'(t);
    end
  end

  // No lane ever holds more than LANE_TAGS tags, and every busy tag is held by some lane, so a
  // lane that holds fewer always finds a free tag.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int n = 0; n < 4; n++)
        assert ($countones(held[n]) <= LANE_TAGS)
          else $error("lane %0d holds %0d tags", n, $countones(held[n]));
      for (int t = 0; t < TAGS; t++)
        assert (!tag_busy[t] || held[0][t] || held[1][t] || held[2][t] || held[3][t])
          else $error("tag %0d is busy and held by no lane", t);
    end
  end

endmodule
