// The top's status block beside the four lanes, checked against their halves and ends in every cycle.
module rmc_status_halves_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rmc_pkg::*;

  localparam int LANES = 4;
  localparam int RESET_CYCLES = 20;
  localparam int REACH = 4;              // boundary offsets checked on each side of a last bin
  localparam int LEAD = 2;               // cycles from a request to the lane's decision on it
  localparam int WATCH_BIN = 4089;       // output bin from which a start is timed to the last one
  localparam int WAIT_LIMIT = 60_000;
  localparam int ERROR_LIMIT = 10;
  localparam int TURN_TAKES = 96;        // transfers taken, and station cycles empty, for a turn
  localparam int TURN_IDLE = 255;
  localparam int TURN_LIMIT = (TURN_TAKES + 1) * (TURN_IDLE + 1);
  localparam int FAST_GAP = 100;         // longest gap between starts in a fast run
  localparam int FAST_RUN = 200;         // starts in a long fast run
  localparam logic [1:0] FREE = 2'd0;

  // CLOCK
  logic clk = 1'b0;

  initial begin : clock
    real period_ns;
    int  period_ps;
    int  high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;

    forever begin
      #(real'(high_ps) / 1000.0) clk = 1'b1;
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // RESET
  // As in the top: the status block and the row stations take rst_n through one register and
  // the lanes through two. Any stream can ask for a reset, and rst_n is low while one does.
  logic rst_n = 1'b0;
  logic reset_n = 1'b0;
  logic lane_reset_n = 1'b0;
  int   reset_requests = 0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    lane_reset_n <= reset_n;
  end

  // LANE INPUT REGISTERS
  // Each stream asks for a word, and a register reset by reset_n passes it on, as the
  // sequencer does, so that no start reaches a lane while that reset held the register.
  logic [LANES-1:0]                 ask_valid = '0;
  logic [LANES-1:0]                 ask_sos = '0;
  logic [LANES-1:0][TAG_BITS-1:0]   ask_tag = '0;
  logic [LANES-1:0][BIN_WIDTH-1:0]  ask_bin = '0;
  logic [LANES-1:0]                 ask_enable = '1;
  logic [LANES-1:0]                 in_valid = '0;
  logic [LANES-1:0]                 in_sos = '0;
  logic [LANES-1:0]                 in_shown = '0;
  logic [LANES-1:0][TAG_BITS-1:0]   in_tag = '0;
  logic [LANES-1:0][BIN_WIDTH-1:0]  in_bin = '0;
  logic [LANES-1:0]                 cfg_enable = '1;

  // With no sequencer here, a start is shown to the estimator or not at random. The block uses
  // the flag only while the tag's kernel is due, which never holds in this bench.
  int shown_seed = 7;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= '0;
      in_sos <= '0;
      in_shown <= '0;
    end else begin
      in_valid <= ask_valid;
      in_sos <= ask_valid & ask_sos;
      in_shown <= ask_valid & ask_sos & LANES'($random(shown_seed));
    end
    // A lane that holds two tags takes one of its own again, as the top's sequencer gives it.
    for (int n = 0; n < LANES; n++)
      in_tag[n] <= ask_valid[n] && ask_sos[n] && lane_full[n] ? lane_own_tag[n] : ask_tag[n];
    in_bin <= ask_bin;
    cfg_enable <= ask_enable;
  end

  // LANES AND ROW STATIONS
  logic [LANES-1:0]                    out_valid;
  logic [LANES-1:0]                    out_sos;
  logic [LANES-1:0][TAG_BITS-1:0]      out_tag;
  logic [LANES-1:0]                    out_uncorrected;
  logic [LANES-1:0][BIN_WIDTH-1:0]     out_bin;
  logic [LANES-1:0]                    row_valid;
  logic [LANES-1:0]                    row_ready;
  logic [LANES-1:0]                    row_eos;
  logic [LANES-1:0][TAG_BITS-1:0]      row_tag;
  logic [LANES-1:0][ROW_WIDTH-1:0]     row_data;
  logic [LANES-1:0]                    kernel_valid = '0;
  logic [LANES-1:0][TAG_BITS-1:0]      kernel_tag = '0;
  logic [LANES-1:0][KERNEL_WIDTH-1:0]  kernel_data = '0;
  logic [LANES-1:0]                    link_valid;
  logic [LANES-1:0]                    link_ready = '1;     // the estimator's ready
  logic [LANES-1:0]                    link_eos;
  logic [LANES-1:0][TAG_BITS-1:0]      link_tag;
  logic [LANES-1:0][ROW_WIDTH-1:0]     link_data;
  logic [LANES-1:0]                    link_arrived;
  logic [LANES-1:0][11:0]              end_rows_dropped;
  logic [LANES-1:0]                    end_cut_short;
  logic [LANES-1:0]                    end_symbol_dropped;

  // Lane state read by the checks and the stimulus
  logic [LANES-1:0]                    lane_start;
  logic [LANES-1:0]                    lane_take;
  logic [LANES-1:0]                    lane_dropped;
  logic [LANES-1:0]                    lane_filling;
  logic [LANES-1:0]                    lane_dropping;
  logic [LANES-1:0]                    lane_complete;
  logic [LANES-1:0]                    lane_last_half;
  logic [LANES-1:0][BIN_BITS-1:0]      lane_bin_index;
  logic [LANES-1:0][TAG_BITS-1:0]      lane_port_tag;
  logic [LANES-1:0][1:0][TAG_BITS-1:0] lane_half_tag;
  logic [LANES-1:0][1:0][1:0]          lane_half_state;
  logic [LANES-1:0][1:0]               lane_half_open;
  logic [LANES-1:0][1:0]               lane_tap_write;
  logic [LANES-1:0][1:0]               lane_expired;
  logic [LANES-1:0]                    lane_done;
  logic [LANES-1:0]                    lane_send;         // a half is chosen to go out
  logic [LANES-1:0]                    end_event;
  logic [LANES-1:0]                    end_merged;
  logic [LANES-1:0]                    end_alone;
  logic [LANES-1:0]                    end_parked;
  logic [LANES-1:0][TAG_BITS-1:0]      end_event_tag;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [LANE_CHAINS-1:0] scan_out;

    rmc_lane u_lane (
      .clk             (clk),
      .rst_n           (lane_reset_n),
      .in_valid        (in_valid[n]),
      .in_sos          (in_sos[n]),
      .in_tag          (in_tag[n]),
      .in_bin          (in_bin[n]),
      .in_pilot        ('0),
      .out_valid       (out_valid[n]),
      .out_sos         (out_sos[n]),
      .out_tag         (out_tag[n]),
      .out_uncorrected (out_uncorrected[n]),
      .out_bin         (out_bin[n]),
      .row_valid       (row_valid[n]),
      .row_ready       (row_ready[n]),
      .row_eos         (row_eos[n]),
      .row_tag         (row_tag[n]),
      .row_data        (row_data[n]),
      .kernel_valid    (kernel_valid[n]),
      .kernel_tag      (kernel_tag[n]),
      .kernel_data     (kernel_data[n]),
      .cfg_threshold   (THRESHOLD_RESET),
      .cfg_enable      (cfg_enable[n]),
      .scan_en         (1'b0),
      .scan_in         ('0),
      .scan_out        (scan_out)
    );

    rmc_top_row_station u_station (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (1'b0),
      .lane_valid      (row_valid[n]),
      .lane_ready      (row_ready[n]),
      .lane_eos        (row_eos[n]),
      .lane_tag        (row_tag[n]),
      .lane_data       (row_data[n]),
      .estimator_valid (link_valid[n]),
      .estimator_ready (link_ready[n]),
      .estimator_eos   (link_eos[n]),
      .estimator_tag   (link_tag[n]),
      .estimator_data  (link_data[n]),
      .arrived         (link_arrived[n])
    );

    assign end_rows_dropped[n] = link_data[n][EOS_DROPPED_LSB +: 12];
    assign end_cut_short[n] = link_data[n][EOS_CUT_SHORT];
    assign end_symbol_dropped[n] = link_data[n][EOS_SYMBOL_DROPPED];

    assign lane_start[n] = u_lane.u_input.start;
    assign lane_take[n] = u_lane.u_input.take;
    assign lane_dropped[n] = u_lane.u_input.dropped;
    assign lane_filling[n] = u_lane.u_input.filling;
    assign lane_dropping[n] = u_lane.u_input.dropping;
    assign lane_complete[n] = u_lane.u_input.complete;
    assign lane_last_half[n] = u_lane.u_input.last_half;
    assign lane_bin_index[n] = u_lane.u_input.bin_index;
    assign lane_port_tag[n] = u_lane.u_input.port_tag;
    assign lane_half_tag[n] = u_lane.u_input.half_tag;
    assign lane_half_state[n] = u_lane.u_output.half_state;
    assign lane_half_open[n] = u_lane.u_output.half_open;
    assign lane_tap_write[n] = u_lane.u_output.tap_write;
    assign lane_expired[n] = u_lane.u_output.expired;
    assign lane_done[n] = u_lane.u_output.done;
    assign lane_send[n] = u_lane.u_output.start_any;
    assign end_event[n] = u_lane.u_rows.end_event;
    assign end_merged[n] = u_lane.u_rows.merge_end;
    assign end_alone[n] = u_lane.u_rows.alone_end;
    assign end_parked[n] = u_lane.u_rows.park_end;
    assign end_event_tag[n] = u_lane.u_rows.end_tag;
  end

  // STATUS BLOCK
  // The kernels and the sequencer's openings are held quiet, so a tag is busy only through
  // the lanes' counts.
  logic [TAGS-1:0]                  tag_busy;
  logic [LANES-1:0]                 lane_full;
  logic [LANES-1:0][TAG_BITS-1:0]   lane_own_tag;
  logic                             error_clear;
  logic [3:0]                       status_valid;
  logic [3:0]                       status_sos;
  logic [3:0][31:0]                 status_bin;

  rmc_top_status u_status (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .tag_open           (1'b0),
    .open_tag           ('0),
    .tag_busy           (tag_busy),
    .lane_full          (lane_full),
    .lane_own_tag       (lane_own_tag),
    .lane_in_valid      (in_valid),
    .lane_in_sos        (in_sos),
    .lane_in_shown      (in_shown),
    .lane_in_tag        (in_tag),
    .end_arrived        (link_arrived),
    .end_eos            (link_eos),
    .end_tag            (link_tag),
    .link_valid         (link_valid),
    .link_ready         (link_ready),
    .end_rows_dropped   (end_rows_dropped),
    .end_cut_short      (end_cut_short),
    .end_symbol_dropped (end_symbol_dropped),
    .kernel_valid       (1'b0),
    .kernel_tag         ('0),
    .kernel_status      ('0),
    .cfg_error          (1'b0),
    .error_clear        (error_clear),
    .lane_valid         (out_valid),
    .lane_sos           (out_sos),
    .lane_tag           (out_tag),
    .lane_uncorrected   (out_uncorrected),
    .lane_bin           (out_bin),
    .out_valid          (status_valid),
    .out_sos            (status_sos),
    .out_bin            (status_bin)
  );

  // LANE STATE
  // A lane frees a half in the cycle after its done, which is the cycle of the last bin.
  int               cycle = 0;
  logic [LANES-1:0] done_q = '0;
  logic             reset_n_q = 1'b0;
  logic             reset_n_qq = 1'b0;
  int               out_bins [LANES] = '{default: 0};   // bins of the symbol on out before this cycle
  int               send_cycle [LANES] = '{default: 0};
  int               send_latency [LANES] = '{default: 0};   // from a half chosen to its start on out

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    done_q <= lane_done;
    reset_n_q <= reset_n;
    reset_n_qq <= reset_n_q;
    for (int n = 0; n < LANES; n++) begin
      if (out_valid[n])
        out_bins[n] <= out_sos[n] ? 1 : out_bins[n] + 1;
      if (lane_send[n])
        send_cycle[n] <= cycle;
      if (out_valid[n] && out_sos[n])
        send_latency[n] <= cycle - send_cycle[n];
    end
  end

  // A symbol whose start was on out in an earlier cycle, until its last bin
  logic [LANES-1:0]               sending_q = '0;
  logic [LANES-1:0][TAG_BITS-1:0] sending_tag_q = '0;

  function automatic int lane_held(int lane);
    return int'(lane_half_state[lane][0] != FREE) + int'(lane_half_state[lane][1] != FREE);
  endfunction

  // A lane's symbols of a tag as the top must count them in this cycle: those in a half that
  // is not free, less the one that lanes 1 to 3 have begun to send, and for lane 0 the one
  // whose last bin is on out now. The start that the lane decides now is added, and the
  // symbol that this start cuts short is taken off.
  function automatic int lane_count(int lane, int tag);
    int count = 0;
    for (int half = 0; half < 2; half++)
      if (lane_half_state[lane][half] != FREE && lane_half_tag[lane][half] == TAG_BITS'(tag))
        count++;
    if (lane == 0) begin
      if (done_q[lane] && out_tag[lane] == TAG_BITS'(tag))
        count++;
    end else if (sending_q[lane] && !done_q[lane] && sending_tag_q[lane] == TAG_BITS'(tag)) begin
      count--;
    end
    if (lane_start[lane] && lane_port_tag[lane] == TAG_BITS'(tag))
      count++;
    if (lane_start[lane] && lane_filling[lane]
        && lane_half_tag[lane][lane_last_half[lane]] == TAG_BITS'(tag))
      count--;
    return count;
  endfunction

  // ENDS TO COME
  // Every end that a lane makes is followed from the event that makes it (a drop, a cut or a
  // taken symbol's bin 4095) through the row builder, which loses it or queues it, to the
  // estimator's take from the station. Ends pass each stage in the order made. Each end keeps
  // the number of the lane's turns when the block counted it, and the cycle it was made in.
  // A reset clears them, since it empties the lane and the station.
  typedef struct {
    logic [TAG_BITS-1:0] tag;
    int                  turn;
    int                  made_cycle;
    int                  made_transfers;
  } end_record;

  end_record made_ends [LANES][$];      // not yet through the row builder
  end_record sent_ends [LANES][$];      // queued, waiting or at the station
  end_record lost_ends [LANES][$];      // lost, until a turn clears them
  int        ends_due [LANES][TAGS];    // made, not yet lost or taken
  int        turns [LANES] = '{default: 0};
  int        transfers [LANES] = '{default: 0};   // taken from the station
  int        most_ahead [LANES] = '{default: 0};  // taken from an end's making to its own take

  // Turns since a tag's ends to come last fell to 0 with none made since, or -1 while some
  // are to come. At 2 the block must count none of the tag.
  int        settled [LANES][TAGS];
  int        settled_cycle [LANES][TAGS];
  bit        released [LANES][TAGS];

  logic [LANES-1:0]                 end_lost;
  logic [LANES-1:0]                 end_taken;
  int                               made_now [LANES][TAGS];    // ends that the block counted in the previous cycle
  logic [LANES-1:0][TAGS-1:0]       dropped_q = '0;
  logic [LANES-1:0]                 turn_q = '0;
  logic [LANES-1:0][TAGS-1:0][1:0]  end_old_q = '0;
  logic [LANES-1:0][TAGS-1:0][1:0]  end_new_q = '0;

  assign end_lost = end_event & ~end_merged & ~end_alone & ~end_parked;
  assign end_taken = link_valid & link_ready & link_eos;

  task automatic end_made(int lane, logic [TAG_BITS-1:0] tag);
    end_record record = '{tag: tag, turn: turns[lane], made_cycle: cycle,
                          made_transfers: transfers[lane]};

    made_ends[lane].push_back(record);
    ends_due[lane][tag]++;
    settled[lane][tag] = -1;
  endtask

  task automatic clear_ends(int lane);
    made_ends[lane].delete();
    sent_ends[lane].delete();
    lost_ends[lane].delete();
    for (int tag = 0; tag < TAGS; tag++) begin
      ends_due[lane][tag] = 0;
      settled[lane][tag] = 0;
      released[lane][tag] = 1'b1;
    end
    turns[lane] = 0;
  endtask

  // The row builder's end is the oldest one made, and it is lost or queued.
  task automatic pass_end(int lane);
    end_record next;

    if (made_ends[lane].size() == 0) begin
      fail($sformatf("end model: lane %0d: an end of tag %0d in the row builder, none made", lane,
                     end_event_tag[lane]));
      return;
    end
    next = made_ends[lane].pop_front();
    if (next.tag != end_event_tag[lane])
      fail($sformatf("end model: lane %0d: an end of tag %0d in the row builder, tag %0d made first",
                     lane, end_event_tag[lane], next.tag));
    if (end_lost[lane]) begin
      lost_ends[lane].push_back(next);
      ends_due[lane][next.tag]--;
    end else begin
      sent_ends[lane].push_back(next);
    end
  endtask

  task automatic take_end(int lane);
    end_record next;

    if (sent_ends[lane].size() == 0) begin
      fail($sformatf("end model: lane %0d: an end of tag %0d taken, none queued", lane,
                     link_tag[lane]));
      return;
    end
    next = sent_ends[lane].pop_front();
    if (next.tag != link_tag[lane])
      fail($sformatf("end model: lane %0d: an end of tag %0d taken, tag %0d queued first", lane,
                     link_tag[lane], next.tag));
    ends_due[lane][next.tag]--;
    if (transfers[lane] - next.made_transfers > most_ahead[lane])
      most_ahead[lane] = transfers[lane] - next.made_transfers;
  endtask

  // A turn clears the generation counted before the previous turn, which must hold no end
  // still to come. Lost ends of that generation leave the model with it.
  task automatic take_turn(int lane);
    int cleared = turns[lane] - 1;

    foreach (made_ends[lane][index])
      if (made_ends[lane][index].turn <= cleared)
        fail($sformatf("end generation: lane %0d turn %0d clears an end of tag %0d still to be made in the row builder, counted at turn %0d (%s)",
                       lane, turns[lane] + 1, made_ends[lane][index].tag,
                       made_ends[lane][index].turn, lane_ends(lane)));
    foreach (sent_ends[lane][index])
      if (sent_ends[lane][index].turn <= cleared)
        fail($sformatf("end generation: lane %0d turn %0d clears an end of tag %0d still to come, counted at turn %0d, made %0d cycles ago (%s)",
                       lane, turns[lane] + 1, sent_ends[lane][index].tag,
                       sent_ends[lane][index].turn, cycle - sent_ends[lane][index].made_cycle,
                       lane_ends(lane)));
    while (lost_ends[lane].size() != 0 && lost_ends[lane][0].turn <= cleared)
      void'(lost_ends[lane].pop_front());
    turns[lane]++;
    for (int tag = 0; tag < TAGS; tag++)
      if (settled[lane][tag] >= 0)
        settled[lane][tag]++;
  endtask

  // COMPARISON
  int errors = 0;
  logic [LANES-1:0] status_cut_q = '0;

  task automatic fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("cycle %0d: %s", cycle, text);
    if (errors == ERROR_LIMIT) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $fatal(0);
    end
  endtask

  // What the lane and the top hold of a lane's ends, for the messages
  function automatic string lane_ends(int lane);
    string input_side = $sformatf("lane filling %b dropping %b next bin %0d, top sees a symbol coming in %b taken %b tag %0d",
                                  lane_filling[lane], lane_dropping[lane], lane_bin_index[lane],
                                  u_status.in_q[lane], u_status.in_taken[lane], u_status.in_tag_q[lane]);
    string link_side = $sformatf("queue %0d entries, end waiting %b tag %0d, link %b eos %b tag %0d, station %b eos %b tag %0d",
                                 queue_level(lane), end_waiting(lane), waiting_tag(lane),
                                 row_valid[lane], row_eos[lane], row_tag[lane],
                                 link_valid[lane], link_eos[lane], link_tag[lane]);
    string block_side = $sformatf("block idle %0d taken %0d", u_status.idle_q[lane],
                                  u_status.taken_q[lane]);
    return {input_side, "; ", link_side, "; ", block_side};
  endfunction

  task automatic check_halves(int lane);
    int held = lane_held(lane);

    if (lane_take[lane] !== u_status.taken[lane])
      fail($sformatf("lane %0d: take differs: lane %b, top %b (lane holds %0d halves, top %0d, last bin %b)",
                     lane, lane_take[lane], u_status.taken[lane], held,
                     u_status.halves_left[lane], done_q[lane]));
    if (lane_dropped[lane] !== u_status.dropped[lane])
      fail($sformatf("lane %0d: drop differs: lane %b, top %b", lane, lane_dropped[lane],
                     u_status.dropped[lane]));
    if ((lane_take[lane] & lane_filling[lane]) !== status_cut_q[lane])
      fail($sformatf("lane %0d: cut differs: lane %b, top %b a cycle before", lane,
                     lane_take[lane] & lane_filling[lane], status_cut_q[lane]));
    if (int'(u_status.halves_left[lane]) != held)
      fail($sformatf("lane %0d: halves held differ: lane %0d, top %0d", lane, held,
                     u_status.halves_left[lane]));
    if (int'(u_status.halves_held_q[lane]) != held + int'(done_q[lane]))
      fail($sformatf("lane %0d: halves register %0d, lane %0d with last bin %b", lane,
                     u_status.halves_held_q[lane], held, done_q[lane]));
    for (int tag = 0; tag < TAGS; tag++)
      if (int'(u_status.half_count_q[lane][tag]) != lane_count(lane, tag))
        fail($sformatf("lane %0d: count of tag %0d: top %0d, lane %0d", lane, tag,
                       u_status.half_count_q[lane][tag], lane_count(lane, tag)));
    if (done_q[lane] && !out_valid[lane])
      fail($sformatf("lane %0d: done without a bin on out", lane));
  endtask

  // The block's two generations together must count every end to come, where a generation
  // at 3 counts any number, and must never count none while one is to come. Neither may grow
  // but by an end that the lane made, and a turn moves the newer one to the older. Two turns
  // after a tag's last end to come was taken or lost, the block must count none of it.
  task automatic check_ends(int lane);
    for (int tag = 0; tag < TAGS; tag++) begin
      int  old_count = int'(u_status.end_old_q[lane][tag]);
      int  new_count = int'(u_status.end_new_q[lane][tag]);
      int  counted = old_count + new_count;
      int  due = ends_due[lane][tag];
      int  made = int'(made_now[lane][tag]);
      int  old_limit = turn_q[lane] ? int'(end_new_q[lane][tag]) : int'(end_old_q[lane][tag]);
      int  new_limit = turn_q[lane] ? made : int'(end_new_q[lane][tag]) + made;

      if (due < 0)
        fail($sformatf("end model: lane %0d: %0d ends of tag %0d to come", lane, due, tag));
      if (due > 0 && counted == 0)
        fail($sformatf("end hold: lane %0d tag %0d: %0d ends to come, none counted (%s)",
                       lane, tag, due, lane_ends(lane)));
      else if (counted < due && old_count != 3 && new_count != 3)
        fail($sformatf("end hold: lane %0d tag %0d: %0d ends to come, %0d and %0d counted (%s)",
                       lane, tag, due, old_count, new_count, lane_ends(lane)));

      if (old_count > old_limit || new_count > (new_limit < 3 ? new_limit : 3))
        fail($sformatf("end count: lane %0d tag %0d: %0d and %0d counted after %0d and %0d, turn %b, %0d ends made",
                       lane, tag, old_count, new_count, end_old_q[lane][tag],
                       end_new_q[lane][tag], turn_q[lane], made));

      if (settled[lane][tag] >= 2 && counted != 0)
        fail($sformatf("tag release: lane %0d tag %0d: %0d and %0d counted %0d turns and %0d cycles after its last end to come was resolved",
                       lane, tag, old_count, new_count, settled[lane][tag],
                       cycle - settled_cycle[lane][tag]));
    end
  endtask

  task automatic check_busy(int tag);
    bit held = 1'b0;

    for (int lane = 0; lane < LANES; lane++)
      held |= lane_count(lane, tag) != 0 || u_status.end_old_q[lane][tag] != '0
              || u_status.end_new_q[lane][tag] != '0;
    if (tag_busy[tag] !== held)
      fail($sformatf("tag %0d busy %b, a lane holds a symbol or an end of it %b", tag,
                     tag_busy[tag], held));
  endtask

  // Queue state for the messages
  function automatic int queue_level(int lane);
    case (lane)
      0: return int'(7'(g_lane[0].u_lane.u_queue.write_pointer - g_lane[0].u_lane.u_queue.read_pointer));
      1: return int'(7'(g_lane[1].u_lane.u_queue.write_pointer - g_lane[1].u_lane.u_queue.read_pointer));
      2: return int'(7'(g_lane[2].u_lane.u_queue.write_pointer - g_lane[2].u_lane.u_queue.read_pointer));
      default: return int'(7'(g_lane[3].u_lane.u_queue.write_pointer - g_lane[3].u_lane.u_queue.read_pointer));
    endcase
  endfunction

  function automatic bit end_waiting(int lane);
    case (lane)
      0: return g_lane[0].u_lane.u_rows.end_waiting;
      1: return g_lane[1].u_lane.u_rows.end_waiting;
      2: return g_lane[2].u_lane.u_rows.end_waiting;
      default: return g_lane[3].u_lane.u_rows.end_waiting;
    endcase
  endfunction

  function automatic int waiting_tag(int lane);
    case (lane)
      0: return int'(g_lane[0].u_lane.u_rows.waiting_tag);
      1: return int'(g_lane[1].u_lane.u_rows.waiting_tag);
      2: return int'(g_lane[2].u_lane.u_rows.waiting_tag);
      default: return int'(g_lane[3].u_lane.u_rows.waiting_tag);
    endcase
  endfunction

  // COVERAGE
  int starts [LANES] = '{default: 0};
  int taken [LANES] = '{default: 0};
  int drops [LANES] = '{default: 0};
  int cuts [LANES] = '{default: 0};
  int wholes [LANES] = '{default: 0};
  int last_bins [LANES] = '{default: 0};
  int cut_after_start [LANES] = '{default: 0};    // a start that cuts the one of the cycle before
  int start_runs [LANES] = '{default: 0};         // a third start in three cycles
  int start_dropping [LANES] = '{default: 0};     // a start while a dropped symbol arrives
  int start_last_word [LANES] = '{default: 0};    // a start in place of bin 4095
  int double_removals [LANES] = '{default: 0};    // a cut and a symbol leaving in one cycle
  int double_same_tag [LANES] = '{default: 0};
  int count_three [LANES] = '{default: 0};        // cycles with a half count of 3
  int resets = 0;
  int resets_mid [LANES] = '{default: 0};         // a reset while a half is held
  int start_reset_first [LANES] = '{default: 0};  // a start in the first cycle of the top's reset
  int start_after_reset [LANES] = '{default: 0};  // a start in the first cycle in which one can come
  int kernels [LANES] = '{default: 0};
  int deadlines [LANES] = '{default: 0};
  int stall_cycles [LANES] = '{default: 0};       // the lane's link held by the station
  int boundary [LANES][2 * REACH + 1];            // by offset + REACH
  int start_history [LANES] = '{default: 0};

  int rows [LANES] = '{default: 0};
  int ends_taken [LANES] = '{default: 0};
  int ends_waited [LANES] = '{default: 0};
  int ends_lost [LANES] = '{default: 0};
  int saturations [LANES] = '{default: 0};        // an end count that reached 3
  int turns_by_takes [LANES] = '{default: 0};
  int turns_by_idle [LANES] = '{default: 0};
  int turns_other [LANES] = '{default: 0};        // before TURN_TAKES or TURN_IDLE
  int turns_lost [LANES] = '{default: 0};         // a turn that cleared a counted lost end
  int turns_saturated [LANES] = '{default: 0};    // a turn that cleared a generation at 3
  int longest_on_way [LANES] = '{default: 0};     // station empty in a row with an end on its way
  int longest_release [LANES] = '{default: 0};    // from a tag's last end resolved to no count of it
  int longest_fast_release [LANES] = '{default: 0};   // the same in fast restarts
  bit restarting [LANES] = '{default: 0};         // fast restarts under way
  int fast_runs [LANES] = '{default: 0};          // FAST_RUN starts a FAST_GAP apart, ends lost
  int fast_longest [LANES] = '{default: 0};       // starts of the longest such run
  int fast_starts [LANES] = '{default: 0};
  int fast_lost [LANES] = '{default: 0};
  int last_start [LANES] = '{default: 0};
  int idle_run [LANES] = '{default: 0};           // station empty, since the last turn
  int takes_run [LANES] = '{default: 0};          // transfers taken, since the last turn
  int empty_run [LANES] = '{default: 0};          // station empty
  int progress_run [LANES] = '{default: 0};       // station empty or taking, since the last turn
  int longest_turn_gap [LANES] = '{default: 0};   // most such cycles before a turn
  logic [LANES-1:0][TAGS-1:0] saturated_q = '0;

  // Boundary: a start that a lane decides within REACH cycles of a last bin, with both
  // halves held and no symbol filling just before that bin. The lane must drop it before
  // the bin and take it from the bin's cycle on.
  int pending_cycle [LANES][$];
  bit pending_taken [LANES][$];
  int last_bin_cycle [LANES][$];
  int held_before [LANES] = '{default: 0};
  int held_now [LANES] = '{default: 0};
  logic [LANES-1:0][1:0] expired_q = '0;

  initial
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset <= 2 * REACH; offset++)
        boundary[lane][offset] = 0;

  task automatic cover_halves(int lane);
    held_before[lane] = held_now[lane];
    held_now[lane] = lane_held(lane);
    if (lane_start[lane]) begin
      starts[lane]++;
      start_history[lane] = (start_history[lane] << 1) | 1;
      if (lane_take[lane]) taken[lane]++;
      if (lane_dropped[lane]) drops[lane]++;
      if (lane_take[lane] && lane_filling[lane]) begin
        cuts[lane]++;
        if (start_history[lane][1]) cut_after_start[lane]++;
        if (lane_bin_index[lane] == BIN_BITS'(BINS - 1)) start_last_word[lane]++;
      end
      if (lane_dropping[lane]) start_dropping[lane]++;
      if ((start_history[lane] & 7) == 7) start_runs[lane]++;
    end else begin
      start_history[lane] = start_history[lane] << 1;
    end
    if (lane_complete[lane]) wholes[lane]++;
    if (done_q[lane]) last_bins[lane]++;
    if (u_status.cut[lane] && u_status.left[lane]) begin
      double_removals[lane]++;
      if (u_status.in_tag_q[lane] == (lane == 0 ? u_status.status_tag_q : out_tag[lane]))
        double_same_tag[lane]++;
    end
    for (int tag = 0; tag < TAGS; tag++)
      if (u_status.half_count_q[lane][tag] == 2'd3) count_three[lane]++;
    kernels[lane] += int'(|lane_tap_write[lane]);
    if (row_valid[lane] && !row_ready[lane]) stall_cycles[lane]++;
    deadlines[lane] += $countones(lane_expired[lane] & ~expired_q[lane]);

    // A last bin settles the starts decided before it, and a start looks back to the last
    // bins before it.
    if (done_q[lane] && held_before[lane] == 2) begin
      foreach (pending_cycle[lane][index])
        if (cycle - pending_cycle[lane][index] <= REACH) begin
          boundary[lane][pending_cycle[lane][index] - cycle + REACH]++;
          if (pending_taken[lane][index])
            fail($sformatf("lane %0d: start %0d cycles before a last bin taken", lane,
                           cycle - pending_cycle[lane][index]));
        end
      last_bin_cycle[lane].push_back(cycle);
    end
    if (lane_start[lane] && !lane_filling[lane]) begin
      foreach (last_bin_cycle[lane][index])
        if (cycle - last_bin_cycle[lane][index] <= REACH && held_now[lane] == 1) begin
          boundary[lane][cycle - last_bin_cycle[lane][index] + REACH]++;
          if (!lane_take[lane])
            fail($sformatf("lane %0d: start %0d cycles after a last bin dropped", lane,
                           cycle - last_bin_cycle[lane][index]));
        end
      if (held_now[lane] == 2) begin
        pending_cycle[lane].push_back(cycle);
        pending_taken[lane].push_back(lane_take[lane]);
      end
    end
    while (pending_cycle[lane].size() != 0 && cycle - pending_cycle[lane][0] >= REACH) begin
      void'(pending_cycle[lane].pop_front());
      void'(pending_taken[lane].pop_front());
    end
    while (last_bin_cycle[lane].size() != 0 && cycle - last_bin_cycle[lane][0] >= REACH)
      void'(last_bin_cycle[lane].pop_front());
  endtask

  task automatic cover_ends(int lane);
    rows[lane] += int'(link_valid[lane] && link_ready[lane] && !link_eos[lane]);
    ends_taken[lane] += int'(end_taken[lane]);
    ends_waited[lane] += int'(end_parked[lane]);
    ends_lost[lane] += int'(end_lost[lane]);

    // The station's empty cycles in a row before an end arrived, from when the end was made
    if (link_arrived[lane] && link_eos[lane] && sent_ends[lane].size() != 0) begin
      int waited = cycle - sent_ends[lane][0].made_cycle;
      if (empty_run[lane] < waited)
        waited = empty_run[lane];
      if (waited > longest_on_way[lane])
        longest_on_way[lane] = waited;
    end
    empty_run[lane] = link_valid[lane] ? 0 : empty_run[lane] + 1;

    if (lane_start[lane]) begin
      if (cycle - last_start[lane] > FAST_GAP) begin
        fast_starts[lane] = 0;
        fast_lost[lane] = 0;
      end
      fast_starts[lane]++;
      last_start[lane] = cycle;
      if (fast_starts[lane] == FAST_RUN && fast_lost[lane] != 0)
        fast_runs[lane]++;
    end
    if (end_lost[lane] && fast_starts[lane] != 0) begin
      fast_lost[lane]++;
      if (fast_lost[lane] == 1 && fast_starts[lane] >= FAST_RUN)
        fast_runs[lane]++;
    end
    if (fast_lost[lane] != 0 && fast_starts[lane] > fast_longest[lane])
      fast_longest[lane] = fast_starts[lane];

    for (int tag = 0; tag < TAGS; tag++) begin
      bit saturated = u_status.end_old_q[lane][tag] == 2'd3 || u_status.end_new_q[lane][tag] == 2'd3;
      if (saturated && !saturated_q[lane][tag])
        saturations[lane]++;
      saturated_q[lane][tag] = saturated;
      if (settled[lane][tag] >= 0 && !released[lane][tag]
          && u_status.end_old_q[lane][tag] == '0 && u_status.end_new_q[lane][tag] == '0) begin
        released[lane][tag] = 1'b1;
        if (cycle - settled_cycle[lane][tag] > longest_release[lane])
          longest_release[lane] = cycle - settled_cycle[lane][tag];
        if (restarting[lane] && cycle - settled_cycle[lane][tag] > longest_fast_release[lane])
          longest_fast_release[lane] = cycle - settled_cycle[lane][tag];
      end
    end
  endtask

  // A turn is counted by what came before it, before the model clears its lost ends.
  task automatic cover_turn(int lane);
    bit lost = 1'b0;
    bit saturated = 1'b0;

    if (takes_run[lane] >= TURN_TAKES)
      turns_by_takes[lane]++;
    else if (idle_run[lane] >= TURN_IDLE)
      turns_by_idle[lane]++;
    else
      turns_other[lane]++;
    foreach (lost_ends[lane][index])
      if (lost_ends[lane][index].turn < turns[lane]
          && u_status.end_old_q[lane][lost_ends[lane][index].tag] != '0)
        lost = 1'b1;
    for (int tag = 0; tag < TAGS; tag++)
      if (u_status.end_old_q[lane][tag] == 2'd3)
        saturated = 1'b1;
    turns_lost[lane] += int'(lost);
    turns_saturated[lane] += int'(saturated);
  endtask

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (reset_n) begin
        cover_halves(lane);
      end else begin
        pending_cycle[lane].delete();
        pending_taken[lane].delete();
        last_bin_cycle[lane].delete();
        start_history[lane] = 0;
      end

    // Starts at the edges of a reset, as the top's status block sees them
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_valid[lane] && in_sos[lane] && !reset_n && reset_n_q) start_reset_first[lane]++;
      if (in_valid[lane] && in_sos[lane] && reset_n && reset_n_q && !reset_n_qq)
        start_after_reset[lane]++;
      if (!reset_n && reset_n_q
          && (lane_held(lane) != 0 || lane_filling[lane] || lane_dropping[lane]))
        resets_mid[lane]++;
    end
    if (!reset_n && reset_n_q) resets++;
    expired_q = lane_expired;
  end

  // TAGS HELD BY A LANE
  // A lane holds a tag while its symbol count or an end count of either generation is not 0,
  // and the start at the block's input holds its tag from that cycle. The bench takes the
  // symbol count from lane_count and keeps its own two generations of end counts, from the ends
  // that the lane makes (made_now), the ends that the estimator takes from the station, and
  // turns timed from the station's own traffic. A lane also holds a tag while its kernel is due
  // after a shown start of the lane took it, but no tag opens and no kernel comes here, so that
  // term never holds in this bench.
  localparam int FULL_TAGS = 2;
  localparam int COUNT_TOP = 3;          // an end count saturates here
  localparam int HELD_REPORTS = 10;

  int                             gen_old [LANES][TAGS];
  int                             gen_new [LANES][TAGS];
  int                             gen_idle [LANES] = '{default: 0};    // station empty in a row since the turn
  int                             gen_takes [LANES] = '{default: 0};   // transfers taken since the turn
  bit                             gen_turn_q [LANES] = '{default: 0};
  logic [LANES-1:0]               take_q = '0;     // the estimator took an end, one and two cycles ago
  logic [LANES-1:0]               take_qq = '0;
  logic [LANES-1:0][TAG_BITS-1:0] take_tag_q = '0;
  logic [LANES-1:0][TAG_BITS-1:0] take_tag_qq = '0;
  logic [LANES-1:0][TAG_BITS-1:0] newest_tag_q = '0;   // tag of the lane's previous start
  logic [LANES-1:0]               full_q = '0;

  int held_errors = 0;
  int full_cycles [LANES] = '{default: 0};
  int full_starts [LANES] = '{default: 0};        // a start given while the lane was full
  int full_by_start [LANES] = '{default: 0};      // full only with the start at the input
  int own_newest [LANES] = '{default: 0};         // the newest start's tag, held
  int own_newest_above [LANES] = '{default: 0};   // and a lower tag held too
  int own_lowest [LANES] = '{default: 0};         // the newest start's tag not held

  initial
    for (int lane = 0; lane < LANES; lane++)
      for (int tag = 0; tag < TAGS; tag++) begin
        gen_old[lane][tag] = 0;
        gen_new[lane][tag] = 0;
      end

  // A difference here is reported and counted, and it fails the run at its end. The stimulus
  // runs on meanwhile, so that the checks of the halves and ends still see the rest of the run.
  task automatic held_differs(string text);
    held_errors++;
    if (held_errors <= HELD_REPORTS)
      $display("cycle %0d: %s", cycle, text);
  endtask

  function automatic string tag_set(logic [TAGS-1:0] tags);
    string text = "";
    for (int tag = 0; tag < TAGS; tag++)
      if (tags[tag])
        text = {text, text == "" ? "" : " ", $sformatf("%0d", tag)};
    return {"{", text, "}"};
  endfunction

  function automatic logic [TAG_BITS-1:0] lowest_tag(logic [TAGS-1:0] tags);
    for (int tag = 0; tag < TAGS; tag++)
      if (tags[tag])
        return TAG_BITS'(tag);
    return '0;
  endfunction

  // The counts of this cycle from those of the previous one. A turn in the previous cycle
  // moves the newer generation to the older, an end taken two cycles ago leaves the older
  // generation first, and a count at COUNT_TOP stays there until its generation is cleared.
  task automatic step_generations(int lane);
    for (int tag = 0; tag < TAGS; tag++) begin
      int old_kept = gen_old[lane][tag];
      int new_kept = gen_new[lane][tag];
      int made = made_now[lane][tag];

      if (take_qq[lane] && take_tag_qq[lane] == TAG_BITS'(tag)) begin
        if (old_kept != 0) begin
          if (old_kept != COUNT_TOP)
            old_kept--;
        end else if (new_kept != 0 && new_kept != COUNT_TOP) begin
          new_kept--;
        end
      end
      if (gen_turn_q[lane]) begin
        gen_old[lane][tag] = new_kept;
        gen_new[lane][tag] = made < COUNT_TOP ? made : COUNT_TOP;
      end else begin
        gen_old[lane][tag] = old_kept;
        gen_new[lane][tag] = new_kept + made < COUNT_TOP ? new_kept + made : COUNT_TOP;
      end
    end
  endtask

  task automatic clear_generations(int lane);
    for (int tag = 0; tag < TAGS; tag++) begin
      gen_old[lane][tag] = 0;
      gen_new[lane][tag] = 0;
    end
    gen_idle[lane] = 0;
    gen_takes[lane] = 0;
    gen_turn_q[lane] = 1'b0;
    take_q[lane] = 1'b0;
    take_qq[lane] = 1'b0;
    full_q[lane] = 1'b0;
  endtask

  task automatic check_held(int lane);
    logic [TAGS-1:0]     counted = '0;
    logic [TAGS-1:0]     held;
    logic [TAG_BITS-1:0] newest = in_sos[lane] ? in_tag[lane] : newest_tag_q[lane];
    logic [TAG_BITS-1:0] own;
    bit                  full;
    bit                  turn = gen_idle[lane] == TURN_IDLE || gen_takes[lane] == TURN_TAKES;

    // The block's end counts and turn must agree with the bench's, or the held tags below
    // are compared against a reference that no longer follows the block.
    for (int tag = 0; tag < TAGS; tag++) begin
      if (gen_old[lane][tag] != int'(u_status.end_old_q[lane][tag])
          || gen_new[lane][tag] != int'(u_status.end_new_q[lane][tag]))
        held_differs($sformatf("held reference: lane %0d tag %0d: end counts %0d and %0d in the block, %0d and %0d in the bench",
                               lane, tag, u_status.end_old_q[lane][tag], u_status.end_new_q[lane][tag],
                               gen_old[lane][tag], gen_new[lane][tag]));
      counted[tag] = lane_count(lane, tag) != 0 || gen_old[lane][tag] != 0 || gen_new[lane][tag] != 0;
    end
    if (u_status.turn[lane] !== turn)
      held_differs($sformatf("held reference: lane %0d: turn %b in the block, %b in the bench after %0d empty station cycles in a row and %0d transfers taken",
                             lane, u_status.turn[lane], turn, gen_idle[lane], gen_takes[lane]));

    held = counted;
    if (in_sos[lane])
      held[in_tag[lane]] = 1'b1;
    full = $countones(held) >= FULL_TAGS;
    own = held[newest] ? newest : lowest_tag(held);

    if (lane_full[lane] !== full)
      held_differs($sformatf("lane %0d: lane_full differs: top %b, bench %b (held tags %s, start at the input %b tag %0d)",
                             lane, lane_full[lane], full, tag_set(held), in_sos[lane], in_tag[lane]));
    else if (full && lane_own_tag[lane] !== own)
      held_differs($sformatf("lane %0d: lane_own_tag differs: top %0d, bench %0d (held tags %s, newest start's tag %0d)",
                             lane, lane_own_tag[lane], own, tag_set(held), newest));

    if (full) begin
      full_cycles[lane]++;
      if ($countones(counted) < FULL_TAGS) full_by_start[lane]++;
      if (!held[newest]) own_lowest[lane]++;
      else if (newest != lowest_tag(held)) own_newest_above[lane]++;
      if (held[newest]) own_newest[lane]++;
    end
    if (in_sos[lane] && full_q[lane]) full_starts[lane]++;
    full_q[lane] = full;

    // The turn counters move on to the next cycle.
    gen_turn_q[lane] = turn;
    gen_idle[lane] = turn || link_valid[lane] ? 0 : gen_idle[lane] + 1;
    gen_takes[lane] = turn ? 0 : gen_takes[lane] + int'(link_valid[lane] && link_ready[lane]);
  endtask

  // The end taken in this cycle reaches the counts two cycles on.
  task automatic pass_take(int lane);
    take_qq[lane] = take_q[lane];
    take_tag_qq[lane] = take_tag_q[lane];
    take_q[lane] = end_taken[lane];
    take_tag_q[lane] = link_tag[lane];
  endtask

  // CHECKS
  // The block counts a cut and a bin 4095 a cycle before the lane sees them, and a drop in
  // the cycle in which the lane decides it. The cut and the bin are added to the model before
  // the checks, and the drop after them.
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tag = 0; tag < TAGS; tag++)
        made_now[lane][tag] = int'(dropped_q[lane][tag]);
      if (reset_n && ((lane_take[lane] && lane_filling[lane]) || lane_complete[lane])) begin
        end_made(lane, lane_half_tag[lane][lane_last_half[lane]]);
        made_now[lane][lane_half_tag[lane][lane_last_half[lane]]]++;
      end
    end

    if (reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        check_halves(lane);
        check_ends(lane);
        if (reset_n_q)
          step_generations(lane);
        check_held(lane);
        pass_take(lane);
      end
      for (int tag = 0; tag < TAGS; tag++)
        check_busy(tag);
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        clear_generations(lane);
    end
    status_cut_q = u_status.cut;
    for (int lane = 0; lane < LANES; lane++)
      if (in_sos[lane])
        newest_tag_q[lane] = in_tag[lane];

    for (int lane = 0; lane < LANES; lane++) begin
      dropped_q[lane] = '0;
      if (!reset_n) begin
        clear_ends(lane);
        transfers[lane] = 0;
        sending_q[lane] = 1'b0;
        turn_q[lane] = 1'b0;
        end_old_q[lane] = '0;
        end_new_q[lane] = '0;
        idle_run[lane] = 0;
        takes_run[lane] = 0;
        empty_run[lane] = 0;
        progress_run[lane] = 0;
        fast_starts[lane] = 0;
        fast_lost[lane] = 0;
        saturated_q[lane] = '0;
        continue;
      end

      if (done_q[lane])
        sending_q[lane] = 1'b0;
      if (out_valid[lane] && out_sos[lane]) begin
        sending_q[lane] = 1'b1;
        sending_tag_q[lane] = out_tag[lane];
      end

      // In cycles with the station empty or taking, a turn comes after TURN_IDLE empty ones in
      // a row, or else a take comes at least once in every TURN_IDLE + 1. A turn must
      // therefore come within TURN_LIMIT of them, however the rule picks its moment.
      if (u_status.turn[lane]) begin
        cover_turn(lane);
        take_turn(lane);
        if (progress_run[lane] > longest_turn_gap[lane])
          longest_turn_gap[lane] = progress_run[lane];
        idle_run[lane] = 0;
        takes_run[lane] = 0;
        progress_run[lane] = 0;
      end else begin
        idle_run[lane] = link_valid[lane] ? 0 : idle_run[lane] + 1;
        takes_run[lane] += int'(link_valid[lane] && link_ready[lane]);
        progress_run[lane] += int'(!link_valid[lane] || link_ready[lane]);
        if (progress_run[lane] == TURN_LIMIT + 1)
          fail($sformatf("turn late: lane %0d: no turn in %0d cycles with the station empty or taking (%s)",
                         lane, TURN_LIMIT, lane_ends(lane)));
      end
      cover_ends(lane);
      if (lane_dropped[lane]) begin
        end_made(lane, lane_port_tag[lane]);
        dropped_q[lane][lane_port_tag[lane]] = 1'b1;
      end
      if (end_event[lane])
        pass_end(lane);
      if (end_taken[lane])
        take_end(lane);
      transfers[lane] += int'(link_valid[lane] && link_ready[lane]);
      for (int tag = 0; tag < TAGS; tag++)
        if (settled[lane][tag] < 0 && ends_due[lane][tag] == 0) begin
          settled[lane][tag] = 0;
          settled_cycle[lane][tag] = cycle;
          released[lane][tag] = 1'b0;
        end

      turn_q[lane] = u_status.turn[lane];
      end_old_q[lane] = u_status.end_old_q[lane];
      end_new_q[lane] = u_status.end_new_q[lane];
    end
  end

  // KERNELS
  // A kernel goes to a half that waits for one, at a rate that the stimulus sets; at rate 0
  // none comes and the lane's deadline passes.
  int kernel_rate [LANES] = '{default: 400};

  always @(negedge clk) begin
    int half;

    for (int lane = 0; lane < LANES; lane++) begin
      kernel_valid[lane] = 1'b0;
      if (kernel_rate[lane] != 0 && $urandom_range(kernel_rate[lane] - 1) == 0) begin
        half = $urandom_range(1);
        if (!lane_half_open[lane][half])
          half = 1 - half;
        if (lane_half_open[lane][half]) begin
          kernel_valid[lane] = 1'b1;
          kernel_tag[lane] = lane_half_tag[lane][half];
          kernel_data[lane] = {7{$urandom()}};
        end
      end
    end
  end

  // ESTIMATOR READY
  // 0 takes every transfer, 1 takes at random, 2 holds the station for long stretches with
  // short spells of ready between them, 3 holds it until the stimulus lets go, and 4 takes
  // for 100 to 3,000 cycles and holds for 100 to 1,500 in turn. Ready is set just after the
  // clock edge, so that the checks see the value that the next edge takes.
  int ready_mode [LANES] = '{default: 0};
  int ready_spell [LANES] = '{default: 0};

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      case (ready_mode[lane])
        0: link_ready[lane] <= 1'b1;
        1: link_ready[lane] <= $urandom_range(1) == 1;
        2:
          if (ready_spell[lane] != 0) begin
            ready_spell[lane]--;
          end else begin
            link_ready[lane] <= !link_ready[lane];
            ready_spell[lane] = link_ready[lane] ? $urandom_range(20_000, 50) : $urandom_range(6000, 1);
          end
        3: link_ready[lane] <= 1'b0;
        default:
          if (ready_spell[lane] != 0) begin
            ready_spell[lane]--;
          end else begin
            link_ready[lane] <= !link_ready[lane];
            ready_spell[lane] = link_ready[lane] ? $urandom_range(1500, 100) : $urandom_range(3000, 100);
          end
      endcase
  end

  // STIMULUS
  int tag_mode [LANES] = '{default: 0};       // 0 any tag, 1 tag 5 alone, 2 tags 2 and 3, 3 fixed_tag
  int fixed_tag [LANES] = '{default: 0};
  int gap_percent [LANES] = '{default: 0};    // chance of an idle cycle between two bins
  int blocker_rate [LANES] = '{default: 5};   // blockers per thousand bins
  bit blocker_comb [LANES] = '{default: 0};   // a blocker every seventh bin instead
  bit corrected [LANES] = '{default: 0};      // every symbol waits for its kernel
  int comb_phase [LANES] = '{default: 0};

  function automatic logic [TAG_BITS-1:0] next_tag(int lane);
    case (tag_mode[lane])
      1: return TAG_BITS'(5);
      2: return TAG_BITS'(2 + $urandom_range(1));
      3: return TAG_BITS'(fixed_tag[lane]);
      default: return TAG_BITS'($urandom_range(TAGS - 1));
    endcase
  endfunction

  // A blocker is well above the threshold, and two thirds of the other bins are null or pilot
  // bins, which make rows on either side of it. In the comb all bins between two blockers are
  // null bins, so that each of them makes a row and the queue is pushed in six cycles of seven.
  function automatic logic [BIN_WIDTH-1:0] random_bin(int lane);
    if (blocker_comb[lane]) begin
      comb_phase[lane] = comb_phase[lane] == 6 ? 0 : comb_phase[lane] + 1;
      if (comb_phase[lane] == 0)
        return {TYPE_NULL, 15'(8000), 15'(-3000)};
      return {TYPE_NULL, 15'($urandom_range(200)), 15'($urandom_range(200))};
    end
    if (blocker_rate[lane] != 0 && $urandom_range(999) < blocker_rate[lane])
      return {TYPE_NULL, 15'(8000), 15'(-3000)};
    return {2'($urandom_range(2)), 15'($urandom_range(200)), 15'($urandom_range(200))};
  endfunction

  task automatic idle(int lane, int cycles);
    ask_valid[lane] = 1'b0;
    ask_sos[lane] = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic word(int lane, bit sos);
    ask_valid[lane] = 1'b1;
    ask_sos[lane] = sos;
    ask_bin[lane] = random_bin(lane);
    if (sos) begin
      ask_tag[lane] = next_tag(lane);
      ask_enable[lane] = corrected[lane] || $urandom_range(3) != 0;
    end
    @(negedge clk);
    ask_valid[lane] = 1'b0;
    ask_sos[lane] = 1'b0;
  endtask

  // A symbol of `words` words, the first its start, with idle cycles between them at random.
  task automatic symbol(int lane, int words);
    for (int index = 0; index < words; index++) begin
      if (index != 0 && gap_percent[lane] != 0 && $urandom_range(99) < gap_percent[lane])
        idle(lane, $urandom_range(3, 1));
      word(lane, index == 0);
    end
  endtask

  task automatic start_run(int lane, int count);
    repeat (count) word(lane, 1'b1);
  endtask

  task automatic wait_held(int lane, int most);
    int guard = 0;
    while (lane_held(lane) > most && guard < WAIT_LIMIT && rst_n) begin
      idle(lane, 1);
      guard++;
    end
  endtask

  // Until the lane holds two halves with no symbol filling, whole symbols come in.
  task automatic fill_halves(int lane);
    int guard = 0;
    while ((lane_held(lane) < 2 || lane_filling[lane]) && guard < 4) begin
      symbol(lane, BINS);
      guard++;
    end
  endtask

  // Waits for output bin WATCH_BIN of a half while the other half is held, and returns the
  // cycles that it took, or -1. The stream keeps sending the bins of a symbol in the
  // meantime, when one is given.
  task automatic watch_output(int lane, inout int stream, output int waited);
    waited = 0;
    forever begin
      if (out_valid[lane] && !out_sos[lane] && out_bins[lane] == WATCH_BIN && lane_held(lane) == 2
          && !lane_filling[lane])
        return;
      if (waited == WAIT_LIMIT || !rst_n) begin
        waited = -1;
        return;
      end
      if (stream > 0) begin
        word(lane, 1'b0);
        stream--;
      end else begin
        idle(lane, 1);
      end
      waited++;
    end
  endtask

  // A start timed to be decided `offset` cycles after the last bin of a half, with both
  // halves held until then. With `dropped_first` a symbol that the lane drops is still
  // arriving at that point.
  task automatic aim(int lane, int offset, bit dropped_first, int follow);
    int stream = 0;
    int waited;
    int delay;
    int guard = 0;

    fill_halves(lane);
    if (dropped_first) begin
      // Start the dropped symbol about 3,300 cycles before the last bin.
      while (lane_held(lane) == 2 && !(out_valid[lane] && out_bins[lane] == WATCH_BIN - 1100) && rst_n
             && guard < WAIT_LIMIT) begin
        idle(lane, 1);
        guard++;
      end
      if (lane_held(lane) == 2 && !lane_filling[lane]) begin
        word(lane, 1'b1);
        stream = BINS - 1;
      end
    end
    watch_output(lane, stream, waited);
    if (waited < 0)
      return;

    // The last bin is on out (BINS - 1 - WATCH_BIN) * BIN_INTERVAL cycles from now, and a
    // word asked for now is decided LEAD cycles on.
    delay = (BINS - 1 - WATCH_BIN) * BIN_INTERVAL - LEAD + offset;
    repeat (delay) begin
      if (stream > 0) begin
        word(lane, 1'b0);
        stream--;
      end else begin
        idle(lane, 1);
      end
    end
    case (follow)
      0: symbol(lane, BINS);
      1: symbol(lane, $urandom_range(BINS - 1, 1));
      2: start_run(lane, 2 * REACH + 2);
      default: word(lane, 1'b1);
    endcase
  endtask

  // A start that cuts a symbol of the same tag `offset` cycles from the cycle in which the
  // symbol before it starts on out, where lanes 1 to 3 let it leave their count. Kernels come
  // in every cycle, so the waiting symbol goes out as soon as it is complete.
  task automatic aim_leaving(int lane, int offset);
    int saved_tag_mode = tag_mode[lane];
    int saved_kernel_rate = kernel_rate[lane];
    int stream = BINS - 1;

    tag_mode[lane] = 1;
    kernel_rate[lane] = 1;
    wait_held(lane, 0);
    symbol(lane, BINS);
    word(lane, 1'b1);
    while (!lane_send[lane] && stream > 0 && rst_n) begin
      word(lane, 1'b0);
      stream--;
    end
    if (lane_send[lane] && send_latency[lane] > 1 - offset) begin
      repeat (send_latency[lane] - 1 + offset) begin
        word(lane, 1'b0);
        stream--;
      end
      word(lane, 1'b1);
    end
    tag_mode[lane] = saved_tag_mode;
    kernel_rate[lane] = saved_kernel_rate;
  endtask

  // Two symbols of one tag wait for kernels that do not come, and a third start of the tag
  // is dropped, so that the lane holds three of the tag for a cycle.
  task automatic hold_three(int lane);
    int saved_tag_mode = tag_mode[lane];
    int saved_kernel_rate = kernel_rate[lane];

    tag_mode[lane] = 1;
    kernel_rate[lane] = 0;
    corrected[lane] = 1'b1;
    wait_held(lane, 0);
    symbol(lane, BINS);
    symbol(lane, BINS);
    word(lane, 1'b1);
    corrected[lane] = 1'b0;
    tag_mode[lane] = saved_tag_mode;
    kernel_rate[lane] = saved_kernel_rate;
  endtask

  // Ends wait and are lost: the estimator holds the station while whole symbols fill the
  // queue with rows, and a run of starts of one tag then ends a symbol at every start. The
  // last symbol stops halfway, and its end comes only at the next start. The station is then
  // let go and the lane idles for long enough that turns clear the lost ends.
  task automatic overload(int lane, int count);
    int saved_tag_mode = tag_mode[lane];
    int saved_ready_mode = ready_mode[lane];
    int saved_blocker_rate = blocker_rate[lane];
    bit saved_blocker_comb = blocker_comb[lane];
    int guard = 0;

    ready_mode[lane] = 3;
    blocker_rate[lane] = 30;
    blocker_comb[lane] = $urandom_range(1) == 1;
    tag_mode[lane] = 1;
    while (queue_level(lane) < QUEUE_DEPTH && guard < 4 && rst_n) begin
      symbol(lane, BINS);
      guard++;
    end
    start_run(lane, count);
    symbol(lane, $urandom_range(BINS - 1, 1));
    ready_mode[lane] = 0;
    idle(lane, $urandom_range(2000, 700));
    tag_mode[lane] = saved_tag_mode;
    ready_mode[lane] = saved_ready_mode;
    blocker_rate[lane] = saved_blocker_rate;
    blocker_comb[lane] = saved_blocker_comb;
  endtask

  // A fast-restarting antenna: every start cuts the symbol before it after 5 to FAST_GAP
  // cycles, or up to 270 in some runs, while the estimator holds the station in spells long
  // enough that the queue fills and ends are lost. No symbol is whole.
  task automatic fast_restarts(int lane, int count);
    int saved_tag_mode = tag_mode[lane];
    int saved_ready_mode = ready_mode[lane];
    int saved_gap_percent = gap_percent[lane];
    bit saved_blocker_comb = blocker_comb[lane];
    int longest = $urandom_range(3) == 0 ? 270 : FAST_GAP;

    tag_mode[lane] = $urandom_range(2);
    ready_mode[lane] = 4;
    gap_percent[lane] = 0;
    blocker_comb[lane] = $urandom_range(3) != 0;
    restarting[lane] = 1'b1;
    repeat (count) begin
      int gap = $urandom_range(longest, 5);
      int words = $urandom_range(gap, 1);
      symbol(lane, words);
      idle(lane, gap - words);
      if (!rst_n)
        break;
    end
    restarting[lane] = 1'b0;
    tag_mode[lane] = saved_tag_mode;
    ready_mode[lane] = saved_ready_mode;
    gap_percent[lane] = saved_gap_percent;
    blocker_comb[lane] = saved_blocker_comb;
  endtask

  // Two symbols of different tags wait in the halves for kernels that do not come, and a start
  // of a third tag is dropped. Once its end has been taken, the lane is full without holding
  // its newest start's tag, until the older symbol starts on out at the lane deadline.
  task automatic drop_third_tag(int lane);
    int saved_tag_mode = tag_mode[lane];
    int saved_kernel_rate = kernel_rate[lane];
    int saved_ready_mode = ready_mode[lane];
    int saved_gap_percent = gap_percent[lane];
    int first = $urandom_range(TAGS - 1);
    int second = (first + $urandom_range(TAGS - 1, 1)) % TAGS;
    int third = $urandom_range(TAGS - 1);

    while (third == first || third == second)
      third = (third + 1) % TAGS;
    tag_mode[lane] = 3;
    kernel_rate[lane] = 0;
    ready_mode[lane] = 0;
    gap_percent[lane] = 0;
    corrected[lane] = 1'b1;
    wait_held(lane, 0);
    fixed_tag[lane] = first;
    symbol(lane, BINS);
    fixed_tag[lane] = second;
    symbol(lane, BINS);
    fixed_tag[lane] = third;
    symbol(lane, $urandom_range(40, 1));
    idle(lane, $urandom_range(3000, 500));
    corrected[lane] = 1'b0;
    tag_mode[lane] = saved_tag_mode;
    kernel_rate[lane] = saved_kernel_rate;
    ready_mode[lane] = saved_ready_mode;
    gap_percent[lane] = saved_gap_percent;
  endtask

  task automatic pulse_reset(int cycles);
    reset_requests++;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    reset_requests--;
    if (reset_requests == 0)
      rst_n = 1'b1;
  endtask

  // A run of starts across both edges of a reset.
  task automatic reset_edges(int lane, int length);
    fork
      start_run(lane, length + 12);
      begin
        repeat (4) @(negedge clk);
        pulse_reset(length);
      end
    join
  endtask

  task automatic random_settings(int lane);
    case ($urandom_range(9))
      0, 1, 2: kernel_rate[lane] = 300;
      3, 4: kernel_rate[lane] = 3000;
      5: kernel_rate[lane] = 0;
      default: kernel_rate[lane] = 1000;
    endcase
    case ($urandom_range(9))
      0, 1, 2, 3: ready_mode[lane] = 0;
      4, 5: ready_mode[lane] = 1;
      default: ready_mode[lane] = 2;
    endcase
    case ($urandom_range(4))
      0: blocker_rate[lane] = 0;
      1: blocker_rate[lane] = 30;
      default: blocker_rate[lane] = 5;
    endcase
    blocker_comb[lane] = $urandom_range(4) == 0;
    tag_mode[lane] = $urandom_range(2);
    gap_percent[lane] = $urandom_range(3) == 0 ? $urandom_range(30) : 0;
  endtask

  task automatic random_episode(int lane);
    int choice = $urandom_range(99);
    if (choice < 20)
      symbol(lane, BINS);
    else if (choice < 25)
      repeat ($urandom_range(4, 2)) symbol(lane, BINS);
    else if (choice < 35)
      case ($urandom_range(3))
        0: symbol(lane, $urandom_range(3, 1));
        1: symbol(lane, $urandom_range(BINS - 1, BINS - 3));
        default: symbol(lane, $urandom_range(BINS - 1, 1));
      endcase
    else if (choice < 43)
      start_run(lane, $urandom_range(12, 2));
    else if (choice < 50)
      idle(lane, $urandom_range(20_000));
    else if (choice < 54)
      repeat ($urandom_range(40, 1)) word(lane, 1'b0);
    else if (choice < 76)
      aim(lane, int'($urandom_range(2 * REACH + 2)) - REACH - 1, $urandom_range(3) == 0,
          $urandom_range(3));
    else if (choice < 78)
      overload(lane, $urandom_range(8, 3));
    else if (choice < 79)
      case ($urandom_range(2))
        0: aim_leaving(lane, int'($urandom_range(2)) - 1);
        1: hold_three(lane);
        default: drop_third_tag(lane);
      endcase
    else if (choice < 81)
      fork
        begin
          repeat ($urandom_range(15_000)) @(negedge clk);
          pulse_reset($urandom_range(40, 16));
        end
        symbol(lane, BINS);
      join
    else if (choice < 82)
      reset_edges(lane, $urandom_range(24, 16));
    else if (choice < 90)
      random_settings(lane);
    else if (choice < 92)
      fast_restarts(lane, $urandom_range(1000, 250));
    else
      symbol(lane, $urandom_range(BINS));
  endtask

  // Every offset around a last bin, with and without a dropped symbol arriving, then the
  // same with a run of starts across the bin. Then cuts around a start on out, three symbols
  // of a tag, a full lane whose newest start's tag has left it, cuts at each end of a symbol,
  // and a start in place of its last bin.
  task automatic directed(int lane);
    for (int offset = -REACH - 1; offset <= REACH + 1; offset++)
      aim(lane, offset, 1'b0, 0);
    for (int offset = -REACH - 1; offset <= REACH + 1; offset++)
      aim(lane, offset, 1'b1, 1);
    for (int offset = -2 * REACH - 2; offset <= 0; offset += 3)
      aim(lane, offset, offset % 2 != 0, 2);

    for (int offset = -1; offset <= 1; offset++)
      aim_leaving(lane, offset);
    hold_three(lane);
    repeat (2) drop_third_tag(lane);

    symbol(lane, 1);
    symbol(lane, 2);
    wait_held(lane, 1);
    symbol(lane, BINS - 1);
    symbol(lane, BINS);
    start_run(lane, 5);
    symbol(lane, BINS);
  endtask

  int limit = 2_000_000;
  int seed = 1;

  localparam int DIRECTED = 0;
  localparam int SYMBOL = 1;
  localparam int FILL = 2;
  localparam int RUN = 3;
  localparam int OVERLOAD = 4;
  localparam int FAST = 5;
  localparam int RANDOM = 6;

  task automatic lane_step(int lane, int step, int count);
    case (step)
      DIRECTED: directed(lane);
      SYMBOL: symbol(lane, count);
      FILL: fill_halves(lane);
      RUN: start_run(lane, count);
      OVERLOAD: overload(lane, count);
      FAST: fast_restarts(lane, count);
      default:
        while (cycle < limit && errors == 0)
          random_episode(lane);
    endcase
  endtask

  // Each lane runs a step of the run on its own stream, and the run waits until all four
  // have finished it.
  int step_number = 0;
  int step_kind = DIRECTED;
  int step_count = 0;
  int lanes_done = 0;

  task automatic every_lane(int step, int count);
    step_kind = step;
    step_count = count;
    lanes_done = 0;
    step_number++;
    wait (lanes_done == LANES);
  endtask

  for (genvar n = 0; n < LANES; n++) begin : g_stream
    initial
      for (int step = 1; ; step++) begin
        wait (step_number == step);
        lane_step(n, step_kind, step_count);
        lanes_done++;
      end
  end

  function automatic int total(int values [LANES]);
    int sum = 0;
    for (int lane = 0; lane < LANES; lane++)
      sum += values[lane];
    return sum;
  endfunction

  function automatic int longest(int values [LANES]);
    int most = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (values[lane] > most)
        most = values[lane];
    return most;
  endfunction

  initial begin : run
    void'($value$plusargs("cycles=%d", limit));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The lanes' own checks hold only once their reset has reached every register.
    $assertoff;
    repeat (RESET_CYCLES) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // DIRECTED
    for (int lane = 0; lane < LANES; lane++)
      kernel_rate[lane] = 300;
    every_lane(DIRECTED, 0);

    // Reset while filling, while both halves are held, and across a run of starts
    fork
      every_lane(SYMBOL, BINS);
      begin
        repeat (2000) @(negedge clk);
        pulse_reset(16);
      end
    join
    every_lane(FILL, 0);
    pulse_reset(16);
    repeat (4) @(negedge clk);
    fork
      every_lane(RUN, 28);
      begin
        repeat (4) @(negedge clk);
        pulse_reset(16);
      end
    join
    for (int lane = 0; lane < LANES; lane++)
      tag_mode[lane] = 1;
    every_lane(FILL, 0);
    every_lane(RUN, 6);
    for (int lane = 0; lane < LANES; lane++)
      tag_mode[lane] = 0;

    // Ends that wait and ends that are lost, in overload and with fast restarts
    every_lane(OVERLOAD, 8);
    every_lane(FAST, 1000);

    // RANDOM
    every_lane(RANDOM, 0);
    repeat (64) @(negedge clk);

    $display("cycle %0d: %0d starts, %0d taken, %0d dropped, %0d cut, %0d whole, %0d last bins; %0d ends taken, %0d waited, %0d lost; %0d turns by takes, %0d by idle, %0d other, %0d clearing a lost end, %0d clearing a count of 3; %0d end counts reached 3; %0d long fast runs with ends lost",
             cycle, total(starts), total(taken), total(drops), total(cuts), total(wholes),
             total(last_bins), total(ends_taken), total(ends_waited), total(ends_lost),
             total(turns_by_takes), total(turns_by_idle), total(turns_other), total(turns_lost),
             total(turns_saturated), total(saturations), total(fast_runs));
    $display("cycle %0d: most cycles with the station empty or taking between two turns %0d", cycle,
             longest(longest_turn_gap));
    $display("cycle %0d: lanes full in %0d cycles (%0d of them by the start at the input), %0d starts given while full; the own tag was the newest start's in %0d cycles (%0d above the lowest held), the lowest held in %0d; %0d held tag differences",
             cycle, total(full_cycles), total(full_by_start), total(full_starts), total(own_newest),
             total(own_newest_above), total(own_lowest), held_errors);
    $display("cycle %0d: longest station empty with an end on its way %0d cycles, most transfers taken from an end's making to its take %0d; longest from a tag's last end resolved to no count of it %0d cycles, %0d in fast restarts",
             cycle, longest(longest_on_way), longest(most_ahead), longest(longest_release),
             longest(longest_fast_release));
    for (int lane = 0; lane < LANES; lane++) begin
      $display("- lane %0d: %0d starts, %0d taken, %0d dropped, %0d cut, %0d whole, %0d last bins, %0d kernels, %0d deadlines, %0d cycles with the link held",
               lane, starts[lane], taken[lane], drops[lane], cuts[lane], wholes[lane],
               last_bins[lane], kernels[lane], deadlines[lane], stall_cycles[lane]);
      $display("- lane %0d: cut in the cycle after its start %0d, third start in three cycles %0d, start while a dropped symbol arrives %0d, start in place of bin 4095 %0d, cut and a symbol leaving in one cycle %0d (same tag %0d), cycles with a half count of 3 %0d",
               lane, cut_after_start[lane], start_runs[lane], start_dropping[lane],
               start_last_word[lane], double_removals[lane], double_same_tag[lane],
               count_three[lane]);
      $display("- lane %0d: resets with a half held or a symbol arriving %0d, start in the top's first reset cycle %0d, start in the first cycle after reset %0d",
               lane, resets_mid[lane], start_reset_first[lane], start_after_reset[lane]);
      $display("- lane %0d: %0d rows and %0d ends taken, %0d ends waited, %0d lost; %0d turns by takes, %0d by idle, %0d other, %0d clearing a lost end, %0d clearing a count of 3; %0d end counts reached 3",
               lane, rows[lane], ends_taken[lane], ends_waited[lane], ends_lost[lane],
               turns_by_takes[lane], turns_by_idle[lane], turns_other[lane], turns_lost[lane],
               turns_saturated[lane], saturations[lane]);
      $display("- lane %0d: %0d long fast runs with ends lost, longest %0d starts; station empty with an end on its way up to %0d cycles, up to %0d transfers taken from an end's making to its take; a tag's counts at 0 up to %0d cycles after its last end was resolved, %0d in fast restarts",
               lane, fast_runs[lane], fast_longest[lane], longest_on_way[lane], most_ahead[lane],
               longest_release[lane],
               longest_fast_release[lane]);
      $display("- lane %0d: starts at boundary offsets -4 to 4: %0d %0d %0d %0d %0d %0d %0d %0d %0d", lane,
               boundary[lane][0], boundary[lane][1], boundary[lane][2], boundary[lane][3],
               boundary[lane][4], boundary[lane][5], boundary[lane][6], boundary[lane][7],
               boundary[lane][8]);
      $display("- lane %0d: full in %0d cycles, %0d of them by the start at the input; %0d starts given while full; own tag the newest start's in %0d cycles, %0d of them above the lowest held, the lowest held in %0d",
               lane, full_cycles[lane], full_by_start[lane], full_starts[lane], own_newest[lane],
               own_newest_above[lane], own_lowest[lane]);
    end
    $display("- resets %0d", resets);

    // Every edge above must have been reached on every lane, or the run proves nothing about it.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = -REACH; offset <= REACH; offset++)
        if (boundary[lane][offset + REACH] == 0)
          fail($sformatf("lane %0d: no start at boundary offset %0d", lane, offset));
      if (cut_after_start[lane] == 0 || start_runs[lane] == 0 || start_dropping[lane] == 0
          || start_last_word[lane] == 0 || double_same_tag[lane] == 0 || count_three[lane] == 0
          || resets_mid[lane] == 0 || start_reset_first[lane] == 0 || start_after_reset[lane] == 0
          || deadlines[lane] == 0 || stall_cycles[lane] == 0 || drops[lane] == 0)
        fail($sformatf("lane %0d: an edge of the halves was not reached", lane));
      if (ends_waited[lane] == 0 || ends_lost[lane] == 0 || saturations[lane] == 0)
        fail($sformatf("lane %0d: an edge of the end hold was not reached", lane));
      if (turns_by_takes[lane] == 0)
        fail($sformatf("lane %0d: no turn after %0d takes", lane, TURN_TAKES));
      if (turns_by_idle[lane] == 0)
        fail($sformatf("lane %0d: no turn after %0d idle cycles", lane, TURN_IDLE));
      if (turns_lost[lane] == 0)
        fail($sformatf("lane %0d: no turn cleared a lost end", lane));
      if (turns_saturated[lane] == 0)
        fail($sformatf("lane %0d: no turn cleared a count of 3", lane));
      if (fast_runs[lane] == 0)
        fail($sformatf("lane %0d: no run of %0d starts %0d cycles apart with ends lost", lane,
                       FAST_RUN, FAST_GAP));
      // Under the sequencer's rule a full lane's newest start took a tag that it holds, so the
      // lowest held tag is never the own tag here.
      if (full_cycles[lane] == 0 || full_by_start[lane] == 0 || full_starts[lane] == 0
          || own_newest_above[lane] == 0)
        fail($sformatf("lane %0d: an edge of the held tags was not reached", lane));
    end
    if (held_errors != 0)
      fail($sformatf("the held tags differed %0d times", held_errors));

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(0);
    end
  end

endmodule
