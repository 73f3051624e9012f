// Row link intake and tag control of the estimator.
module rmc_estimator_intake (
  input  logic         clk,
  input  logic         rst,          // synchronous, active high
  input  logic         scan_en,

  // ROW LINKS
  input  logic [3:0]   row_valid,
  output logic [3:0]   row_ready,
  input  logic [3:0]   row_eos,
  input  logic [7:0]   row_tag,      // link n at [2n+1:2n]
  input  logic [255:0] row_data0,
  input  logic [255:0] row_data1,
  input  logic [255:0] row_data2,
  input  logic [255:0] row_data3,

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
  output logic [1:0]   open_tag,
  output logic [3:0]   eos_taken,
  output logic         by_deadline
);

  localparam logic [10:0] CLOSE_WAIT = 11'(rmc_pkg::CLOSE_WAIT);

  typedef enum logic [1:0] {ST_IDLE, ST_OPEN, ST_SOLVE} state_t;
  state_t state;

  // REGISTERED VIEWS
  logic [3:0] view_valid, view_eos, ready_q, took_q, row_take_q;
  logic [1:0] view_tag [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      view_valid <= '0;
      view_eos   <= '0;
      for (int n = 0; n < 4; n++) view_tag[n] <= '0;
    end else begin
      view_valid <= row_valid;
      view_eos   <= row_eos;
      for (int n = 0; n < 4; n++) view_tag[n] <= row_tag[2 * n +: 2];
    end
  end

  // TAG STATE
  logic [1:0]  tag_q, last_tag;
  logic        last_valid;
  logic [3:0]  ended;
  logic        dl_run;
  logic [10:0] dl_count;
  logic        pass_pending;   // pass_start this cycle

  logic [3:0] fresh, discard, of_tag, eos_of_tag, row_of_tag, other;
  logic [3:0] ended_next, take, row_take;
  logic       close_now, pass_go, open_go, all_ended;
  logic       waiting;
  logic [1:0] open_new;

  always_comb begin
    // A view is stale in the cycle of its link's ready pulse and in the cycle after it.
    // The link is skipped until the view shows what the link presents after the transfer.
    for (int n = 0; n < 4; n++) begin
      fresh[n]      = view_valid[n] && !ready_q[n] && !took_q[n];
      discard[n]    = fresh[n] && last_valid && view_tag[n] == last_tag;
      of_tag[n]     = fresh[n] && !discard[n] && view_tag[n] == tag_q;
      eos_of_tag[n] = of_tag[n] && view_eos[n];
      row_of_tag[n] = of_tag[n] && !view_eos[n] && !ended[n];
      other[n]      = fresh[n] && !discard[n] && view_tag[n] != tag_q;
    end

    // Lowest link opens its tag
    open_go  = 1'b0;
    open_new = '0;
    for (int n = 3; n >= 0; n--) begin
      if (fresh[n] && !discard[n]) begin
        open_go  = 1'b1;
        open_new = view_tag[n];
      end
    end

    // The deadline counts only idle cycles, so a backlog of rows on a healthy
    // link is never cut off by another link's early end.
    waiting = !pass_busy && !pass_pending && !(|row_of_tag);

    ended_next = ended;
    take       = '0;
    row_take   = '0;
    close_now  = 1'b0;
    pass_go    = 1'b0;
    all_ended  = 1'b0;
    case (state)
      ST_IDLE: begin
        take = discard;
      end
      ST_OPEN: begin
        // A transfer of another tag stays at the head but still ends its link.
        ended_next = ended | eos_of_tag | other;
        all_ended  = &ended_next;
        // A due close waits for the running pass, and no new pass starts meanwhile.
        // An end seen in the closing cycle still counts, so a last end that meets the deadline closes by the ends.
        if (all_ended || (dl_run && dl_count >= CLOSE_WAIT)) begin
          close_now = !pass_busy && !pass_pending;
        end else begin
          pass_go = |row_of_tag && !pass_pending && pass_next_ok;
        end
        row_take = pass_go ? row_of_tag : 4'b0000;
        take     = discard | eos_of_tag | row_take;
      end
      // Nothing is taken during the solve
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= ST_IDLE;
      tag_q        <= '0;
      last_tag     <= '0;
      last_valid   <= 1'b0;
      ended        <= '0;
      eos_taken    <= '0;
      by_deadline  <= 1'b0;
      dl_run       <= 1'b0;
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
            tag_q       <= open_new;
            ended       <= '0;
            eos_taken   <= '0;
            by_deadline <= 1'b0;
            dl_run      <= 1'b0;
            dl_count    <= '0;
          end
        end
        ST_OPEN: begin
          ended     <= ended_next;
          eos_taken <= eos_taken | eos_of_tag;
          if (dl_run) begin
            if (dl_count < CLOSE_WAIT && waiting) dl_count <= dl_count + 11'd1;
          end else if (|ended_next) begin
            dl_run   <= 1'b1;
            dl_count <= '0;
          end
          if (close_now) begin
            state       <= ST_SOLVE;
            by_deadline <= !all_ended;
          end
        end
        ST_SOLVE: begin
          if (solve_done) begin
            state      <= ST_IDLE;
            last_tag   <= tag_q;
            last_valid <= 1'b1;
          end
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
