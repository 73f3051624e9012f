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

  // LANE INPUTS
  input  logic [3:0]               lane_in_valid,
  input  logic [3:0]               lane_in_sos,
  input  logic [3:0][TAG_BITS-1:0] lane_in_tag,

  // END-OF-SYMBOL TRANSFERS
  input  logic [3:0]               end_arrived,
  input  logic [3:0]               end_eos,
  input  logic [3:0][TAG_BITS-1:0] end_tag,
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
  // Entries are indexed [tag][lane] and cleared when their tag opens again.
  // The clear wins over a late transfer of the tag's previous use in the same cycle.
  // An end or an output start counts only from a lane that started a symbol of the tag since
  // it opened, so that a late end or output of the tag's earlier use lands in the new record
  // only once its lane has started again. The starts of an opening come in the cycle of its
  // clear, and win over it.
  logic [TAGS-1:0][3:0]      member_q;           // lanes that started a symbol of the tag
  logic [TAGS-1:0][3:0]      end_seen_q;
  logic [TAGS-1:0][3:0]      end_faulty_q;       // cut short or dropped
  logic [TAGS-1:0][3:0][6:0] end_rows_q;         // rows dropped, saturated
  logic [TAGS-1:0][3:0]      started_q;
  logic [TAGS-1:0][3:0]      uncorrected_q;
  logic [TAGS-1:0][7:0]      kernel_status_q;

  // Each record is clocked only in a cycle that can change it, since the eight records hold
  // 448 flops that change a few times a symbol.
  for (genvar t = 0; t < TAGS; t++) begin : g_record
    logic record_clk;
    logic touched;

    always_comb begin
      touched = clear_q[t] || (kernel_valid && kernel_tag == TAG_BITS'(t));
      for (int n = 0; n < 4; n++)
        touched = touched || (lane_in_sos[n] && lane_in_tag[n] == TAG_BITS'(t))
                  || (end_arrived[n] && end_eos[n] && end_tag[n] == TAG_BITS'(t))
                  || (start_q[n] && start_tag_q[n] == TAG_BITS'(t));
    end

    rmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (touched),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      for (int n = 0; n < 4; n++)
        if (lane_in_sos[n] && lane_in_tag[n] == TAG_BITS'(t))
          member_q[t][n] <= 1'b1;
        else if (clear_q[t])
          member_q[t][n] <= 1'b0;

      if (clear_q[t]) begin
        end_seen_q[t] <= '0;
        end_faulty_q[t] <= '0;
        end_rows_q[t] <= '0;
        started_q[t] <= '0;
        uncorrected_q[t] <= '0;
        kernel_status_q[t] <= '0;
      end else begin
        for (int n = 0; n < 4; n++) begin
          if (end_arrived[n] && end_eos[n] && end_tag[n] == TAG_BITS'(t) && member_q[t][n]) begin
            end_seen_q[t][n] <= 1'b1;
            end_faulty_q[t][n] <= end_cut_short[n] || end_symbol_dropped[n];
            end_rows_q[t][n] <= end_rows[n];
          end
          if (start_q[n] && start_tag_q[n] == TAG_BITS'(t) && member_q[t][n]) begin
            started_q[t][n] <= 1'b1;
            uncorrected_q[t][n] <= start_uncorrected_q[n];
          end
        end
        if (kernel_valid && kernel_tag == TAG_BITS'(t))
          kernel_status_q[t] <= kernel_status;
      end
    end
  end

  // LANE 0 SYMBOL
  logic                lane0_inside_q;
  logic [11:0]         lane0_next_bin_q;
  logic                lane0_final_q;      // the next bin is bin 4095
  logic [TAG_BITS-1:0] status_tag_q;
  logic                last_bin;

  assign last_bin = lane_valid[0] && !lane_sos[0] && lane0_inside_q && lane0_final_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane0_inside_q <= 1'b0;
      lane0_next_bin_q <= '0;
      lane0_final_q <= 1'b0;
    end else if (lane_valid[0] && lane_sos[0]) begin
      lane0_inside_q <= 1'b1;
      lane0_next_bin_q <= 12'd1;
      lane0_final_q <= 1'b0;
    end else if (lane_valid[0] && lane0_inside_q) begin
      lane0_inside_q <= !lane0_final_q;
      lane0_next_bin_q <= lane0_next_bin_q + 12'd1;
      lane0_final_q <= lane0_next_bin_q == LAST_BIN - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid[0] && lane_sos[0])
      status_tag_q <= lane_tag[0];
  end

  // SELECTION
  logic [TAG_BITS-1:0] select_tag_q;
  logic [3:0]          select_seen_q;
  logic [3:0]          select_faulty_q;
  logic [3:0][6:0]     select_rows_q;
  logic [3:0]          select_started_q;
  logic [3:0]          select_uncorrected_q;
  logic [7:0]          select_kernel_q;

  always_ff @(posedge clk) begin
    select_tag_q <= status_tag_q;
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
      status_fields_q <= {select_tag_q[1:0],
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
      pending_q <= last_bin || (pending_q && lane_valid[0]);
      out_valid <= {lane_valid[3:1], lane_valid[0] || send};
      out_sos <= lane_valid & lane_sos;
    end
  end

  always_ff @(posedge clk) begin
    out_bin[3:1] <= lane_bin[3:1];
    out_bin[0] <= lane_valid[0] ? lane_bin[0] : {TYPE_CONFIG, status_fields_q, cfg_error, status_rows_q};
  end

  // TAG BUSY
  // A tag is busy while its kernel is still to come, or while lane 0 holds a symbol of the tag
  // in a buffer half, whose status word needs the tag's record. The sequencer opens a tag
  // only when it is free.
  //
  // The top follows lane 0's two halves from the starts and bins that it passes and from
  // lane 0's last output bins, so it needs no end-of-symbol transfer, which can be lost. The
  // lane decides a start a cycle after this unit sees it, with the half that its last bin
  // frees already free in the cycle of that bin. Each start is counted at once and dropped
  // from the count a cycle later if the lane had no half for it. A symbol leaves the count
  // at its status word, or when the next start cuts it short, since it is then never sent.
  localparam int COUNT_BITS = 2;

  // Lane 0's symbol at its input, counted as the lane counts it
  logic                lane0_in_q;         // the symbol has bins to come
  logic                lane0_taken_q;      // and holds a half
  logic [11:0]         lane0_in_next_q;    // index of its next bin
  logic [TAG_BITS-1:0] lane0_in_tag_q;
  logic                decide_q;           // a start in the previous cycle
  logic                decide_cut_q;       // that cut the symbol before it short
  logic [TAG_BITS-1:0] decide_tag_q;
  logic [1:0]          halves_held_q;      // lane 0's halves that hold a symbol
  logic [1:0]          halves_left;
  logic                taken;
  logic                dropped;
  logic                lane0_taken;
  logic                lane0_cut;

  assign halves_left = halves_held_q - 2'(last_bin);
  assign taken = decide_q && (decide_cut_q || halves_left != 2'd2);
  assign dropped = decide_q && !taken;
  assign lane0_taken = decide_q ? taken : lane0_taken_q;
  assign lane0_cut = lane_in_sos[0] && lane0_in_q && lane0_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane0_in_q <= 1'b0;
      lane0_taken_q <= 1'b0;
      lane0_in_next_q <= '0;
      decide_q <= 1'b0;
      halves_held_q <= '0;
    end else begin
      if (lane_in_sos[0]) begin
        lane0_in_q <= 1'b1;
        lane0_in_next_q <= 12'd1;
      end else if (lane_in_valid[0] && lane0_in_q) begin
        lane0_in_q <= lane0_in_next_q != LAST_BIN;
        lane0_in_next_q <= lane0_in_next_q + 12'd1;
      end
      lane0_taken_q <= lane0_taken;
      decide_q <= lane_in_sos[0];
      halves_held_q <= halves_left + 2'(taken && !decide_cut_q);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_in_sos[0]) begin
      lane0_in_tag_q <= lane_in_tag[0];
      decide_tag_q <= lane_in_tag[0];
      decide_cut_q <= lane0_cut;
    end
  end

  logic [TAGS-1:0]                 kernel_due_q;
  logic [TAGS-1:0][COUNT_BITS-1:0] word_count_q;    // lane 0's symbols of the tag in its halves
  logic [TAGS-1:0]                 kernel_due_next;
  logic [TAGS-1:0]                 word_due_next;

  for (genvar t = 0; t < TAGS; t++) begin : g_busy
    logic                  add;
    logic [COUNT_BITS-1:0] removed;
    logic [COUNT_BITS-1:0] count_next;

    assign add = lane_in_sos[0] && lane_in_tag[0] == TAG_BITS'(t);
    assign removed = COUNT_BITS'(lane0_cut && lane0_in_tag_q == TAG_BITS'(t))
                   + COUNT_BITS'(last_bin && select_tag_q == TAG_BITS'(t))
                   + COUNT_BITS'(dropped && decide_tag_q == TAG_BITS'(t));
    assign count_next = word_count_q[t] + COUNT_BITS'(add) - removed;

    assign kernel_due_next[t] = (tag_open && open_tag == TAG_BITS'(t))
                              || (kernel_due_q[t] && !(kernel_valid && kernel_tag == TAG_BITS'(t)));
    assign word_due_next[t] = count_next != '0;

    always_ff @(posedge clk) begin
      if (!reset_n)
        word_count_q[t] <= '0;
      else
        word_count_q[t] <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kernel_due_q <= '0;
      tag_busy <= '0;
    end else begin
      kernel_due_q <= kernel_due_next;
      tag_busy <= kernel_due_next | word_due_next;
    end
  end

endmodule
