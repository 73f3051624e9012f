// Row link intake and tag control of the estimator.
module rmc_estimator_intake (
  input  logic         clk,
  input  logic         rst,          // synchronous, active high
  input  logic         port_rst,     // the partition's reset pin, a cycle ahead of rst
  input  logic         scan_en,

  // ROW LINKS
  input  logic [3:0]   row_valid,
  output logic [3:0]   row_ready,
  input  logic [3:0]   row_eos,
  input  logic [4*rmc_pkg::TAG_BITS-1:0] row_tag,  // link n at [3n+2:3n]
  input  logic [255:0] row_data0,
  input  logic [255:0] row_data1,
  input  logic [255:0] row_data2,
  input  logic [255:0] row_data3,

  // SEQUENCER
  input  logic         seq_open,
  input  logic [3:0]   seq_start,
  input  logic [rmc_pkg::TAG_BITS-1:0] seq_tag,
  input  logic [3:0]   seq_bin,

  // ACCUMULATION ENGINE
  output logic         pass_start,   // rows taken this cycle
  output logic [3:0]   pass_mask,
  output logic [255:0] head0,
  output logic [255:0] head1,
  output logic [255:0] head2,
  output logic [255:0] head3,
  output logic         flags_clear,
  input  logic         pass_next_ok,
  input  logic         pass_busy,

  // SOLVER AND KERNEL
  output logic         solve_start,  // one cycle at the close
  input  logic         solve_done,   // one cycle as the kernel leaves
  output logic [rmc_pkg::TAG_BITS-1:0] open_tag,
  output logic [3:0]   eos_taken,
  output logic         by_deadline
);

  localparam int TAG_BITS = rmc_pkg::TAG_BITS;
  localparam int TAGS = rmc_pkg::TAGS;
  localparam logic [10:0] CLOSE_WAIT = 11'(rmc_pkg::CLOSE_WAIT);
  localparam logic [6:0] SKEW_WINDOW = 7'(rmc_pkg::SKEW_WINDOW);

  typedef logic [TAG_BITS-1:0] tag_t;

  typedef enum logic [1:0] {ST_IDLE, ST_OPEN, ST_SOLVE} state_t;
  state_t state;

  // REGISTERED VIEWS
  logic [3:0] view_valid, view_eos, ready_q, took_q, row_take_q;
  tag_t       view_tag [4];
  logic       seq_open_q;
  logic [3:0] seq_start_q, seq_bin_q;
  tag_t       seq_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      view_valid  <= '0;
      view_eos    <= '0;
      for (int n = 0; n < 4; n++) view_tag[n] <= '0;
    end else begin
      view_valid  <= row_valid;
      view_eos    <= row_eos;
      for (int n = 0; n < 4; n++) view_tag[n] <= row_tag[TAG_BITS * n +: TAG_BITS];
    end
  end

  // A start in the first cycle after a reset reaches this register while rst is still high,
  // so the register takes the reset pin, as a lane's input register does.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      seq_open_q  <= 1'b0;
      seq_start_q <= '0;
      seq_tag_q   <= '0;
      seq_bin_q   <= '0;
    end else begin
      seq_open_q  <= seq_open;
      seq_start_q <= seq_start;
      seq_tag_q   <= seq_tag;
      seq_bin_q   <= seq_bin;
    end
  end

  // OPENINGS
  logic [TAGS-1:0] outstanding;
  logic [3:0]      members [TAGS];
  tag_t            antenna_tag [4];
  logic [3:0]      in_symbol;        // the antenna's symbol has bins to come
  logic [rmc_pkg::BIN_BITS-1:0] next_bin [4];  // index of the antenna's next bin
  tag_t            newest;
  logic [6:0]      window_age;     // cycles since the newest opening, up to SKEW_WINDOW
  tag_t            order [TAGS];   // outstanding tags in the order they opened
  tag_t            order_head;
  logic [TAG_BITS:0] order_count;

  // TAG STATE
  tag_t        tag_q;
  logic [3:0]  ended;
  logic [10:0] dl_count;
  logic        pass_pending;   // pass_start this cycle

  logic [3:0] fresh, stale, of_tag, later, live, eos_of_tag, row_of_tag, lost;
  logic [3:0] ended_next, take, row_take, bin_of_tag;
  logic       close_now, pass_go, open_go, ends_close, window_over;
  logic       waiting, restart;

  always_comb begin
    // A view is stale in the cycle of its link's ready pulse and in the cycle after it.
    // The link is skipped until the view shows what the link presents after the transfer.
    // A transfer of a tag that is not pending is a late one of a closed tag. The top opens a
    // tag again only when no lane can still send one, so it is discarded.
    for (int n = 0; n < 4; n++) begin
      fresh[n]      = view_valid[n] && !ready_q[n] && !took_q[n];
      stale[n]      = fresh[n] && !outstanding[view_tag[n]];
      of_tag[n]     = fresh[n] && !stale[n] && view_tag[n] == tag_q;
      later[n]      = fresh[n] && !stale[n] && view_tag[n] != tag_q;
      live[n]       = members[tag_q][n] && !ended[n];
      eos_of_tag[n] = of_tag[n] && live[n] && view_eos[n];
      row_of_tag[n] = of_tag[n] && live[n] && !view_eos[n];
      lost[n]       = later[n] && live[n];
      // Only a bin of the member's symbol of the open tag counts: its start, which carries
      // the new tag in its own cycle and makes the antenna a member, and bins 1 to 4095 after
      // it, but no start of another tag and no late bin after bin 4095.
      bin_of_tag[n] = seq_start_q[n] ? seq_tag_q == tag_q && !ended[n]
                                     : live[n] && seq_bin_q[n] && in_symbol[n] && antenna_tag[n] == tag_q;
    end

    // Tags are worked on in the order in which they opened.
    open_go = order_count != '0;

    // Skew window of the open tag
    window_over = newest != tag_q || window_age == SKEW_WINDOW;

    // A bin of a live member's symbol of the tag restarts the deadline. Otherwise it counts idle cycles only,
    // so a backlog of rows on a healthy link is never cut off.
    restart = |bin_of_tag;
    waiting = !pass_busy && !pass_pending && !(|row_of_tag);

    ended_next = ended;
    take       = '0;
    row_take   = '0;
    close_now  = 1'b0;
    pass_go    = 1'b0;
    ends_close = 1'b0;
    case (state)
      ST_IDLE: begin
        take = stale;
      end
      ST_OPEN: begin
        // A transfer of a later tag stays at the head but ends a live member, whose end was lost.
        ended_next = ended | eos_of_tag | lost;
        ends_close = (members[tag_q] & ~ended_next) == '0 && window_over;
        // A due close waits for the running pass, and no new pass starts meanwhile.
        // An end seen in the closing cycle still counts, so a last end that meets the deadline closes by the ends.
        if (ends_close || dl_count >= CLOSE_WAIT) begin
          close_now = !pass_busy && !pass_pending;
        end else begin
          pass_go = |row_of_tag && !pass_pending && pass_next_ok;
        end
        row_take = pass_go ? row_of_tag : 4'b0000;
        take     = stale | eos_of_tag | row_take;
      end
      // Nothing is taken during the solve
      default: ;
    endcase
  end

  // SEQUENCER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      for (int t = 0; t < TAGS; t++) members[t] <= '0;
      for (int a = 0; a < 4; a++) antenna_tag[a] <= '0;
      in_symbol   <= '0;
      for (int a = 0; a < 4; a++) next_bin[a] <= '0;
      newest      <= '0;
      window_age  <= '0;
      order_head  <= '0;
      order_count <= '0;
      for (int t = 0; t < TAGS; t++) order[t] <= '0;
    end else begin
      if (close_now) outstanding[tag_q] <= 1'b0;
      if (seq_open_q) order[TAG_BITS'(order_head + order_count)] <= seq_tag_q;
      order_head  <= order_head + TAG_BITS'(close_now);
      order_count <= order_count + (TAG_BITS + 1)'(seq_open_q) - (TAG_BITS + 1)'(close_now);

      if (seq_open_q) begin
        outstanding[seq_tag_q] <= 1'b1;
        members[seq_tag_q]     <= seq_start_q;
        newest                 <= seq_tag_q;
        window_age             <= 7'd1;
      end else begin
        if (outstanding[seq_tag_q]) members[seq_tag_q] <= members[seq_tag_q] | seq_start_q;
        if (window_age != SKEW_WINDOW) window_age <= window_age + 7'd1;
      end
      for (int a = 0; a < 4; a++) begin
        if (seq_start_q[a]) antenna_tag[a] <= seq_tag_q;
        // Each antenna's symbol runs from its start to bin 4095, as its lane counts it.
        if (seq_start_q[a]) begin
          in_symbol[a] <= 1'b1;
          next_bin[a] <= rmc_pkg::BIN_BITS'(1);
        end else if (seq_bin_q[a] && in_symbol[a]) begin
          in_symbol[a] <= next_bin[a] != rmc_pkg::BIN_BITS'(rmc_pkg::BINS - 1);
          next_bin[a] <= next_bin[a] + 1'b1;
        end
      end
    end
  end

  // TAG CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= ST_IDLE;
      tag_q        <= '0;
      ended        <= '0;
      eos_taken    <= '0;
      by_deadline  <= 1'b0;
      dl_count     <= '0;
      ready_q      <= '0;
      took_q       <= '0;
      row_take_q   <= '0;
      pass_pending <= 1'b0;
      pass_mask    <= '0;
    end else begin
      ready_q      <= take;
      took_q       <= ready_q;
      row_take_q   <= row_take;
      pass_pending <= pass_go;
      if (pass_go) pass_mask <= row_take;
      case (state)
        ST_IDLE: begin
          if (open_go) begin
            state       <= ST_OPEN;
            tag_q       <= order[order_head];
            ended       <= '0;
            eos_taken   <= '0;
            by_deadline <= 1'b0;
            dl_count    <= '0;
          end
        end
        ST_OPEN: begin
          ended     <= ended_next;
          eos_taken <= eos_taken | eos_of_tag;
          if (restart) dl_count <= '0;
          else if (dl_count < CLOSE_WAIT && waiting) dl_count <= dl_count + 11'd1;
          if (close_now) begin
            state       <= ST_SOLVE;
            by_deadline <= !ends_close;
          end
        end
        ST_SOLVE: begin
          if (solve_done) state <= ST_IDLE;
        end
        default: state <= ST_IDLE;
      endcase
    end
  end

  assign row_ready   = ready_q;
  assign pass_start  = pass_pending;
  assign flags_clear = state == ST_IDLE && open_go;
  assign solve_start = state == ST_OPEN && close_now;
  assign open_tag    = tag_q;

  // HEAD REGISTERS
  // A head register loads only in the transfer cycle of a row that joins a pass.
  logic [255:0] data_in [4];
  assign data_in[0] = row_data0;
  assign data_in[1] = row_data1;
  assign data_in[2] = row_data2;
  assign data_in[3] = row_data3;

  for (genvar n = 0; n < 4; n++) begin : g_head
    logic         gclk;
    logic [255:0] head_q;
    logic [95:0]  head_upper;
    logic [127:0] head_lower;
    rmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_take_q[n]),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );
    // Slot 4 (x_3) is zero on every link, so it is not stored.
    always_ff @(posedge gclk) begin
      head_upper <= data_in[n][255:160];
      head_lower <= data_in[n][127:0];
    end

    assign head_q = {head_upper, 32'b0, head_lower};
  end

  assign head0 = g_head[0].head_q;
  assign head1 = g_head[1].head_q;
  assign head2 = g_head[2].head_q;
  assign head3 = g_head[3].head_q;

endmodule
