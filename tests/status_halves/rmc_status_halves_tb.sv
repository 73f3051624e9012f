// Lane 0 beside the top's status block: the top's view of the lane's buffer halves, cycle by cycle.
module rmc_status_halves_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rmc_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int REACH = 4;              // boundary offsets checked on each side of a last bin
  localparam int LEAD = 2;               // cycles from a request to the lane's decision on it
  localparam int WATCH_BIN = 4089;       // output bin from which a start is timed to the last one
  localparam int WAIT_LIMIT = 60_000;
  localparam int ERROR_LIMIT = 10;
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
  // As in the top: the status block takes rst_n through one register and lane 0 through two.
  logic rst_n = 1'b0;
  logic reset_n = 1'b0;
  logic lane_reset_n = 1'b0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    lane_reset_n <= reset_n;
  end

  // LANE 0 INPUT REGISTERS
  // The stimulus asks for a word, and a register reset by reset_n passes it on, as the
  // sequencer does, so that no start reaches the lane while that reset held the register.
  logic                 ask_valid = 1'b0;
  logic                 ask_sos = 1'b0;
  logic [TAG_BITS-1:0]  ask_tag = '0;
  logic [BIN_WIDTH-1:0] ask_bin = '0;
  logic                 ask_enable = 1'b1;
  logic                 in_valid = 1'b0;
  logic                 in_sos = 1'b0;
  logic [TAG_BITS-1:0]  in_tag = '0;
  logic [BIN_WIDTH-1:0] in_bin = '0;
  logic                 cfg_enable = 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_sos <= 1'b0;
    end else begin
      in_valid <= ask_valid;
      in_sos <= ask_valid & ask_sos;
    end
    in_tag <= ask_tag;
    in_bin <= ask_bin;
    cfg_enable <= ask_enable;
  end

  // LANE 0
  logic                    out_valid;
  logic                    out_sos;
  logic [TAG_BITS-1:0]     out_tag;
  logic                    out_uncorrected;
  logic [BIN_WIDTH-1:0]    out_bin;
  logic                    row_valid;
  logic                    row_ready = 1'b1;
  logic                    row_eos;
  logic [TAG_BITS-1:0]     row_tag;
  logic [ROW_WIDTH-1:0]    row_data;
  logic                    kernel_valid = 1'b0;
  logic [TAG_BITS-1:0]     kernel_tag = '0;
  logic [KERNEL_WIDTH-1:0] kernel_data = '0;
  logic [LANE_CHAINS-1:0]  scan_out;

  rmc_lane dut (
    .clk             (clk),
    .rst_n           (lane_reset_n),
    .in_valid        (in_valid),
    .in_sos          (in_sos),
    .in_tag          (in_tag),
    .in_bin          (in_bin),
    .in_pilot        ('0),
    .out_valid       (out_valid),
    .out_sos         (out_sos),
    .out_tag         (out_tag),
    .out_uncorrected (out_uncorrected),
    .out_bin         (out_bin),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_eos         (row_eos),
    .row_tag         (row_tag),
    .row_data        (row_data),
    .kernel_valid    (kernel_valid),
    .kernel_tag      (kernel_tag),
    .kernel_data     (kernel_data),
    .cfg_threshold   (THRESHOLD_RESET),
    .cfg_enable      (cfg_enable),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // STATUS BLOCK
  // Lanes 1 to 3, the ends, the kernels and the sequencer's openings are held quiet, so a
  // tag is busy only through lane 0's count.
  logic [TAGS-1:0]    tag_busy;
  logic               error_clear;
  logic [3:0]         status_valid;
  logic [3:0]         status_sos;
  logic [3:0][31:0]   status_bin;

  rmc_top_status u_status (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .tag_open           (1'b0),
    .open_tag           ('0),
    .tag_busy           (tag_busy),
    .lane_in_valid      ({3'b0, in_valid}),
    .lane_in_sos        ({3'b0, in_sos}),
    .lane_in_tag        ({{3 * TAG_BITS{1'b0}}, in_tag}),
    .end_arrived        ('0),
    .end_eos            ('0),
    .end_tag            ('0),
    .end_rows_dropped   ('0),
    .end_cut_short      ('0),
    .end_symbol_dropped ('0),
    .kernel_valid       (1'b0),
    .kernel_tag         ('0),
    .kernel_status      ('0),
    .cfg_error          (1'b0),
    .error_clear        (error_clear),
    .lane_valid         ({3'b0, out_valid}),
    .lane_sos           ({3'b0, out_sos}),
    .lane_tag           ({{3 * TAG_BITS{1'b0}}, out_tag}),
    .lane_uncorrected   ({3'b0, out_uncorrected}),
    .lane_bin           ({96'b0, out_bin}),
    .out_valid          (status_valid),
    .out_sos            (status_sos),
    .out_bin            (status_bin)
  );

  // LANE STATE
  // The lane frees a half in the cycle after its done, which is the cycle of the last bin.
  int   cycle = 0;
  logic done_q = 1'b0;
  logic reset_n_q = 1'b0;
  logic reset_n_qq = 1'b0;
  int   out_bins = 0;     // bins of the symbol on out before this cycle

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    done_q <= dut.u_output.done;
    reset_n_q <= reset_n;
    reset_n_qq <= reset_n_q;
    if (out_valid)
      out_bins <= out_sos ? 1 : out_bins + 1;
  end

  function automatic int lane_held();
    return int'(dut.u_output.half_state[0] != FREE) + int'(dut.u_output.half_state[1] != FREE);
  endfunction

  function automatic bit lane_start();
    return dut.u_input.start;
  endfunction

  function automatic bit lane_filling();
    return dut.u_input.filling;
  endfunction

  // Lane 0's symbols of a tag as the top must count them in this cycle: those in a half that
  // is not free, the one whose last bin is on out now, and the start that the lane decides
  // now, less the symbol that this start cuts short.
  function automatic int lane_count(int tag);
    int count = 0;
    for (int half = 0; half < 2; half++)
      if (dut.u_output.half_state[half] != FREE && dut.u_input.half_tag[half] == TAG_BITS'(tag))
        count++;
    if (done_q && out_tag == TAG_BITS'(tag))
      count++;
    if (dut.u_input.start && dut.u_input.port_tag == TAG_BITS'(tag))
      count++;
    if (dut.u_input.start && dut.u_input.filling
        && dut.u_input.half_tag[dut.u_input.last_half] == TAG_BITS'(tag))
      count--;
    return count;
  endfunction

  // COMPARISON
  int errors = 0;
  bit status_cut_q = 1'b0;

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

  always @(negedge clk) begin
    if (reset_n) begin
      if (dut.u_input.take !== u_status.taken)
        fail($sformatf("take differs: lane %b, top %b (lane holds %0d halves, top %0d, last bin %b)",
                       dut.u_input.take, u_status.taken, lane_held(), u_status.halves_left, done_q));
      if (dut.u_input.dropped !== u_status.dropped)
        fail($sformatf("drop differs: lane %b, top %b", dut.u_input.dropped, u_status.dropped));
      if ((dut.u_input.take & dut.u_input.filling) !== status_cut_q)
        fail($sformatf("cut differs: lane %b, top %b a cycle before",
                       dut.u_input.take & dut.u_input.filling, status_cut_q));
      if (int'(u_status.halves_left) != lane_held())
        fail($sformatf("halves held differ: lane %0d, top %0d", lane_held(), u_status.halves_left));
      if (int'(u_status.halves_held_q) != lane_held() + int'(done_q))
        fail($sformatf("halves register %0d, lane %0d with last bin %b", u_status.halves_held_q,
                       lane_held(), done_q));
      for (int tag = 0; tag < TAGS; tag++) begin
        if (int'(u_status.word_count_q[tag]) != lane_count(tag))
          fail($sformatf("count of tag %0d: top %0d, lane %0d", tag, u_status.word_count_q[tag],
                         lane_count(tag)));
        if (tag_busy[tag] !== (lane_count(tag) != 0))
          fail($sformatf("tag %0d busy %b, lane holds %0d of its symbols", tag, tag_busy[tag],
                         lane_count(tag)));
      end
      if (done_q && !out_valid)
        fail("done without a bin on out");
    end
    status_cut_q = u_status.lane0_cut;
  end

  // COVERAGE
  int starts = 0;
  int taken = 0;
  int drops = 0;
  int cuts = 0;
  int wholes = 0;
  int last_bins = 0;
  int cut_after_start = 0;       // a start that cuts the one of the cycle before
  int start_runs = 0;            // a third start in three cycles
  int start_dropping = 0;        // a start while a dropped symbol arrives
  int start_last_word = 0;       // a start in place of bin 4095
  int double_removals = 0;       // a cut and a status word in one cycle
  int double_same_tag = 0;
  int count_three = 0;           // a tag counted three times
  int resets = 0;
  int resets_mid = 0;            // a reset while a half is held
  int start_reset_first = 0;     // a start in the first cycle of the top's reset
  int start_after_reset = 0;     // a start in the first cycle in which one can come
  int kernels = 0;
  int deadlines = 0;
  int stall_cycles = 0;
  int boundary [2 * REACH + 1] = '{default: 0};   // by offset + REACH
  int start_history = 0;

  // Boundary: a start that the lane decides within REACH cycles of a last bin, with both
  // halves held and no symbol filling just before that bin. The lane must drop it before
  // the bin and take it from the bin's cycle on.
  int pending_cycle [$];
  bit pending_taken [$];
  int last_bin_cycle [$];
  int held_before = 0;
  int held_now = 0;
  logic [1:0] expired_q = '0;

  always @(negedge clk) begin
    held_before = held_now;
    held_now = lane_held();
    if (reset_n) begin
      if (lane_start()) begin
        starts++;
        start_history = (start_history << 1) | 1;
        if (dut.u_input.take) taken++;
        if (dut.u_input.dropped) drops++;
        if (dut.u_input.take && lane_filling()) begin
          cuts++;
          if (start_history[1]) cut_after_start++;
          if (dut.u_input.bin_index == BIN_BITS'(BINS - 1)) start_last_word++;
        end
        if (dut.u_input.dropping) start_dropping++;
        if ((start_history & 7) == 7) start_runs++;
      end else begin
        start_history = start_history << 1;
      end
      if (dut.u_input.complete) wholes++;
      if (done_q) last_bins++;
      if (u_status.lane0_cut && u_status.last_bin) begin
        double_removals++;
        if (u_status.lane0_in_tag_q == u_status.select_tag_q) double_same_tag++;
      end
      for (int tag = 0; tag < TAGS; tag++)
        if (u_status.word_count_q[tag] == 2'd3) count_three++;
      kernels += int'(|dut.u_output.tap_write);
      if (row_valid && !row_ready) stall_cycles++;
      deadlines += $countones(dut.u_output.expired & ~expired_q);

      // A last bin settles the starts decided before it, and a start looks back to the last
      // bins before it.
      if (done_q) begin
        if (held_before == 2) begin
          foreach (pending_cycle[n])
            if (cycle - pending_cycle[n] <= REACH) begin
              boundary[pending_cycle[n] - cycle + REACH]++;
              if (pending_taken[n])
                fail($sformatf("start %0d cycles before a last bin taken", cycle - pending_cycle[n]));
            end
          last_bin_cycle.push_back(cycle);
        end
      end
      if (lane_start() && !lane_filling()) begin
        foreach (last_bin_cycle[n])
          if (cycle - last_bin_cycle[n] <= REACH && held_now == 1) begin
            boundary[cycle - last_bin_cycle[n] + REACH]++;
            if (!dut.u_input.take)
              fail($sformatf("start %0d cycles after a last bin dropped", cycle - last_bin_cycle[n]));
          end
        if (held_now == 2) begin
          pending_cycle.push_back(cycle);
          pending_taken.push_back(dut.u_input.take);
        end
      end
      while (pending_cycle.size() != 0 && cycle - pending_cycle[0] >= REACH) begin
        void'(pending_cycle.pop_front());
        void'(pending_taken.pop_front());
      end
      while (last_bin_cycle.size() != 0 && cycle - last_bin_cycle[0] >= REACH) begin
        void'(last_bin_cycle.pop_front());
      end
    end else begin
      pending_cycle.delete();
      pending_taken.delete();
      last_bin_cycle.delete();
      start_history = 0;
    end

    // Starts at the edges of a reset, as the top's status block sees them
    if (in_valid && in_sos && !reset_n && reset_n_q) start_reset_first++;
    if (in_valid && in_sos && reset_n && reset_n_q && !reset_n_qq) start_after_reset++;
    if (!reset_n && reset_n_q) begin
      resets++;
      if (lane_held() != 0 || lane_filling() || dut.u_input.dropping) resets_mid++;
    end
    expired_q = dut.u_output.expired;
  end

  // KERNELS
  // A kernel goes to a half that waits for one, at a rate that the stimulus sets; at rate 0
  // none comes and the lane's deadline passes.
  int kernel_rate = 400;
  int kernel_half = 0;

  always @(negedge clk) begin
    kernel_valid = 1'b0;
    if (kernel_rate != 0 && $urandom_range(kernel_rate - 1) == 0) begin
      kernel_half = $urandom_range(1);
      if (!dut.u_output.half_open[kernel_half])
        kernel_half = 1 - kernel_half;
      if (dut.u_output.half_open[kernel_half]) begin
        kernel_valid = 1'b1;
        kernel_tag = dut.u_input.half_tag[kernel_half];
        kernel_data = {7{$urandom()}};
      end
    end
  end

  // ROW LINK
  // 0 drains the link, 1 stalls it at random, 2 holds it.
  int row_mode = 0;

  always @(negedge clk)
    row_ready = row_mode == 0 || (row_mode == 1 && $urandom_range(1) == 1);

  // STIMULUS
  int tag_mode = 0;     // 0 any tag, 1 tag 5 alone, 2 tags 2 and 3
  int gap_percent = 0;  // chance of an idle cycle between two bins

  function automatic logic [TAG_BITS-1:0] next_tag();
    case (tag_mode)
      1: return TAG_BITS'(5);
      2: return TAG_BITS'(2 + $urandom_range(1));
      default: return TAG_BITS'($urandom_range(TAGS - 1));
    endcase
  endfunction

  function automatic logic [BIN_WIDTH-1:0] random_bin();
    if ($urandom_range(199) == 0)
      return {TYPE_NULL, 15'(8000), 15'(-3000)};
    return {2'($urandom_range(2)), 15'($urandom_range(200)), 15'($urandom_range(200))};
  endfunction

  task automatic idle(int cycles);
    ask_valid = 1'b0;
    ask_sos = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic word(bit sos);
    ask_valid = 1'b1;
    ask_sos = sos;
    ask_bin = random_bin();
    if (sos) begin
      ask_tag = next_tag();
      ask_enable = $urandom_range(3) != 0;
    end
    @(negedge clk);
    ask_valid = 1'b0;
    ask_sos = 1'b0;
  endtask

  // A symbol of `words` words, the first its start, with idle cycles between them at random.
  task automatic symbol(int words);
    for (int n = 0; n < words; n++) begin
      if (n != 0 && gap_percent != 0 && $urandom_range(99) < gap_percent)
        idle($urandom_range(3, 1));
      word(n == 0);
    end
  endtask

  task automatic start_run(int count);
    repeat (count) word(1'b1);
  endtask

  // Until lane 0 holds two halves with no symbol filling, whole symbols come in.
  task automatic fill_halves();
    int guard = 0;
    while ((lane_held() < 2 || lane_filling()) && guard < 4) begin
      symbol(BINS);
      guard++;
    end
  endtask

  // Waits for output bin WATCH_BIN of a half while the other half is held, and returns the
  // cycles that it took, or -1. The stream keeps sending the bins of a symbol in the
  // meantime, when one is given.
  task automatic watch_output(inout int stream, output int waited);
    waited = 0;
    forever begin
      if (out_valid && !out_sos && out_bins == WATCH_BIN && lane_held() == 2 && !lane_filling())
        return;
      if (waited == WAIT_LIMIT || !rst_n) begin
        waited = -1;
        return;
      end
      if (stream > 0) begin
        word(1'b0);
        stream--;
      end else begin
        idle(1);
      end
      waited++;
    end
  endtask

  // A start timed to be decided `offset` cycles after the last bin of a half, with both
  // halves held until then. With `dropped_first` a symbol that the lane drops is still
  // arriving at that point.
  task automatic aim(int offset, bit dropped_first, int follow);
    int stream = 0;
    int waited;
    int delay;
    int guard = 0;

    fill_halves();
    if (dropped_first) begin
      // Start the dropped symbol about 3,300 cycles before the last bin.
      while (lane_held() == 2 && !(out_valid && out_bins == WATCH_BIN - 1100) && rst_n
             && guard < WAIT_LIMIT) begin
        idle(1);
        guard++;
      end
      if (lane_held() == 2 && !lane_filling()) begin
        word(1'b1);
        stream = BINS - 1;
      end
    end
    watch_output(stream, waited);
    if (waited < 0)
      return;

    // The last bin is on out (BINS - 1 - WATCH_BIN) * BIN_INTERVAL cycles from now, and a
    // word asked for now is decided LEAD cycles on.
    delay = (BINS - 1 - WATCH_BIN) * BIN_INTERVAL - LEAD + offset;
    repeat (delay) begin
      if (stream > 0) begin
        word(1'b0);
        stream--;
      end else begin
        idle(1);
      end
    end
    case (follow)
      0: symbol(BINS);
      1: symbol($urandom_range(BINS - 1, 1));
      2: start_run(2 * REACH + 2);
      default: word(1'b1);
    endcase
  endtask

  task automatic pulse_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A run of starts across both edges of a reset.
  task automatic reset_edges(int length);
    fork
      start_run(length + 12);
      begin
        repeat (4) @(negedge clk);
        pulse_reset(length);
      end
    join
  endtask

  task automatic random_settings();
    case ($urandom_range(9))
      0, 1, 2: kernel_rate = 300;
      3, 4: kernel_rate = 3000;
      5: kernel_rate = 0;
      default: kernel_rate = 1000;
    endcase
    row_mode = $urandom_range(9) < 6 ? 0 : ($urandom_range(1) == 0 ? 1 : 2);
    tag_mode = $urandom_range(2);
    gap_percent = $urandom_range(3) == 0 ? $urandom_range(30) : 0;
  endtask

  task automatic random_episode();
    int choice = $urandom_range(99);
    if (choice < 20)
      symbol(BINS);
    else if (choice < 25)
      repeat ($urandom_range(4, 2)) symbol(BINS);
    else if (choice < 35)
      case ($urandom_range(3))
        0: symbol($urandom_range(3, 1));
        1: symbol($urandom_range(BINS - 1, BINS - 3));
        default: symbol($urandom_range(BINS - 1, 1));
      endcase
    else if (choice < 43)
      start_run($urandom_range(12, 2));
    else if (choice < 50)
      idle($urandom_range(20_000));
    else if (choice < 54)
      repeat ($urandom_range(40, 1)) word(1'b0);
    else if (choice < 80)
      aim(int'($urandom_range(2 * REACH + 2)) - REACH - 1, $urandom_range(3) == 0, $urandom_range(3));
    else if (choice < 84)
      fork
        begin
          repeat ($urandom_range(15_000)) @(negedge clk);
          pulse_reset($urandom_range(40, 16));
        end
        symbol(BINS);
      join
    else if (choice < 86)
      reset_edges($urandom_range(24, 16));
    else if (choice < 93)
      random_settings();
    else
      symbol($urandom_range(BINS));
  endtask

  int limit = 2_000_000;
  int seed = 1;

  initial begin : run
    void'($value$plusargs("cycles=%d", limit));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The lane's own checks hold only once its reset has reached every register.
    $assertoff;
    idle(RESET_CYCLES);
    $asserton;
    rst_n = 1'b1;
    idle(4);

    // DIRECTED
    // Every offset around a last bin, with and without a dropped symbol arriving, then
    // the same with a run of starts across the bin.
    kernel_rate = 300;
    for (int offset = -REACH - 1; offset <= REACH + 1; offset++)
      aim(offset, 1'b0, 0);
    for (int offset = -REACH - 1; offset <= REACH + 1; offset++)
      aim(offset, 1'b1, 1);
    for (int offset = -2 * REACH - 2; offset <= 0; offset += 3)
      aim(offset, offset % 2 != 0, 2);

    // Cut at each end of a symbol, and a start in place of its last bin
    symbol(1);
    symbol(2);
    symbol(BINS - 1);
    symbol(BINS);
    start_run(5);
    symbol(BINS);

    // Reset while filling, while both halves are held, and across a run of starts
    fork
      symbol(BINS);
      begin
        idle(2000);
        pulse_reset(16);
      end
    join
    fill_halves();
    pulse_reset(16);
    idle(4);
    reset_edges(16);
    tag_mode = 1;
    fill_halves();
    start_run(6);
    tag_mode = 0;

    // RANDOM
    while (cycle < limit && errors == 0)
      random_episode();
    idle(64);

    $display("cycle %0d: %0d starts, %0d taken, %0d dropped, %0d cut, %0d whole, %0d last bins",
             cycle, starts, taken, drops, cuts, wholes, last_bins);
    $display("- cut in the cycle after its start %0d, third start in three cycles %0d, start while a dropped symbol arrives %0d, start in place of bin 4095 %0d",
             cut_after_start, start_runs, start_dropping, start_last_word);
    $display("- cut and status word in one cycle %0d (same tag %0d), cycles with a count of 3 %0d",
             double_removals, double_same_tag, count_three);
    $display("- resets %0d (%0d with a half held or a symbol arriving), start in the top's first reset cycle %0d, start in the first cycle after reset %0d",
             resets, resets_mid, start_reset_first, start_after_reset);
    $display("- kernels %0d, lane deadlines %0d, cycles with the row link stalled %0d", kernels,
             deadlines, stall_cycles);
    for (int offset = -REACH; offset <= REACH; offset++)
      $display("- boundary %0d: %0d starts", offset, boundary[offset + REACH]);

    // Every edge above must have been reached, or the run proves nothing about it.
    for (int offset = -REACH; offset <= REACH; offset++)
      if (boundary[offset + REACH] == 0)
        fail($sformatf("no start at boundary offset %0d", offset));
    if (cut_after_start == 0 || start_runs == 0 || start_dropping == 0 || start_last_word == 0
        || double_same_tag == 0 || count_three == 0 || resets_mid == 0 || start_reset_first == 0
        || start_after_reset == 0 || deadlines == 0 || stall_cycles == 0 || drops == 0)
      fail("an edge of the stimulus was not reached");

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
