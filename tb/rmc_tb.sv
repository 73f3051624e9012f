module rmc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rmc_pkg::*;

  // SIZES
  localparam int LANES = 4;
  localparam int SCAN_WIDTH = LANES * LANE_CHAINS + ESTIMATOR_CHAINS + TOP_CHAINS;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int CASE_DEPTH = 64;
  localparam int MAX_RESETS = (CASE_DEPTH - 5) / 2;
  localparam int MAX_SYMBOLS = 64;
  localparam int MAX_CYCLES = 4_000_000;
  localparam int PRINT_LIMIT = 20;
  localparam int MISMATCH_PRINT_LIMIT = 3;

  // RESET TIMING
  localparam int RESET_CYCLES = 20;   // initial reset
  localparam int ASSERTIONS_ON = 8 - RESET_CYCLES;   // after the reset pipeline has acted
  localparam int RESET_MINIMUM = 16;
  // Outputs may still move for five cycles after rst_n falls: three reset
  // stages, then the lane's and the top's output registers.
  localparam int RESET_SETTLE = 5;

  // KERNEL LATENCY
  // From the last bin of a tag's latest antenna to each lane's first output bin, when the
  // tag closes on four ends with no row after the last bin and the symbol waits only for
  // its kernel: to the close, the solve, the broadcast, then the lane's read and multiply
  // pipeline with the top's output register.
  localparam int END_TO_CLOSE = 17;
  localparam int SOLVE_CYCLES = 745;
  localparam int BROADCAST_CYCLES = 3;
  localparam int OUTPUT_PIPELINE = 11 + 7 * BIN_INTERVAL;
  localparam int KERNEL_FIRST_BIN = END_TO_CLOSE + SOLVE_CYCLES + BROADCAST_CYCLES
                                    + OUTPUT_PIPELINE;

  // PORTS
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              ant_valid [LANES] = '{default: 1'b0};
  logic              ant_sos [LANES] = '{default: 1'b0};
  logic [31:0]       ant_bin [LANES] = '{default: '0};
  logic [31:0]       ant_pilot [LANES] = '{default: '0};
  logic              out_valid [LANES];
  logic              out_sos [LANES];
  logic [31:0]       out_bin [LANES];
  logic              scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  rmc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ant0_valid (ant_valid[0]),
    .ant0_sos   (ant_sos[0]),
    .ant0_bin   (ant_bin[0]),
    .ant0_pilot (ant_pilot[0]),
    .ant1_valid (ant_valid[1]),
    .ant1_sos   (ant_sos[1]),
    .ant1_bin   (ant_bin[1]),
    .ant1_pilot (ant_pilot[1]),
    .ant2_valid (ant_valid[2]),
    .ant2_sos   (ant_sos[2]),
    .ant2_bin   (ant_bin[2]),
    .ant2_pilot (ant_pilot[2]),
    .ant3_valid (ant_valid[3]),
    .ant3_sos   (ant_sos[3]),
    .ant3_bin   (ant_bin[3]),
    .ant3_pilot (ant_pilot[3]),
    .out0_valid (out_valid[0]),
    .out0_sos   (out_sos[0]),
    .out0_bin   (out_bin[0]),
    .out1_valid (out_valid[1]),
    .out1_sos   (out_sos[1]),
    .out1_bin   (out_bin[1]),
    .out2_valid (out_valid[2]),
    .out2_sos   (out_sos[2]),
    .out2_bin   (out_bin[2]),
    .out3_valid (out_valid[3]),
    .out3_sos   (out_sos[3]),
    .out3_bin   (out_bin[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCK
  // The period is rounded to whole picoseconds and split into two phases,
  // so that 0.941 ns gives 941 ps and not twice a rounded half.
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

  // RUN DESCRIPTION
  string test_name;
  int    errors = 0;
  int    run_cycles = 0;
  int    reset_count = 0;
  int    reset_start [MAX_RESETS];
  int    reset_length [MAX_RESETS];
  int    compare_from = 0;
  bit    print_figures = 1'b0;

  // VECTORS
  logic [31:0] case_words [CASE_DEPTH];
  logic [99:0] stim_words [STIM_DEPTH];
  logic [35:0] expect_words [EXPECT_DEPTH];

  int          stim_count [LANES];
  int unsigned stim_cycle [LANES][STIM_DEPTH];
  logic [64:0] stim_data [LANES][STIM_DEPTH];   // {sos, bin, pilot}
  int          expect_count [LANES];
  logic [32:0] expect_data [LANES][EXPECT_DEPTH];   // {sos, bin}

  // CHECKER STATE
  int stim_index [LANES];
  int expect_index [LANES];
  bit compare_armed [LANES];
  int mismatches [LANES];
  int extra_words [LANES];
  bit in_symbol [LANES];
  int bin_count [LANES];
  int last_bin_cycle [LANES];
  bit awaiting_first [LANES];
  bit start_seen [LANES];
  bit status_pending = 1'b0;
  bit status_sos_passed = 1'b0;

  // FIGURES
  int input_symbols [LANES];
  int input_last [LANES][MAX_SYMBOLS];
  int output_symbols [LANES];
  int output_first [LANES][MAX_SYMBOLS];
  int output_last [LANES][MAX_SYMBOLS];
  int widest_gap = 0;

  // REPORTING
  function automatic void fail(int cycle, string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == PRINT_LIMIT + 1)
      $display("ERROR further errors not printed");
  endfunction

  function automatic string describe(logic sos, logic [31:0] word);
    return $sformatf("sos %0d bin %08h (type %0d i %0d q %0d)", sos, word, word[31:30],
                     $signed(word[29:15]), $signed(word[14:0]));
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // CASE FILE
  // Every file is filled with ones before it is read. A token of all ones
  // cannot occur in a valid file, so a short or long file shows against
  // its own count.
  task automatic load_case();
    string path;
    int    entries;

    path = {"tests/cases/", test_name, "/case.hex"};
    if (!file_exists(path)) begin
      fail(0, {"cannot open ", path});
      return;
    end
    foreach (case_words[i])
      case_words[i] = '1;
    $readmemh(path, case_words);

    entries = case_words[0];
    if ($isunknown(case_words[0]) || entries < 3 || entries > CASE_DEPTH - 2
        || case_words[entries] == '1 || case_words[entries + 1] != '1) begin
      fail(0, {path, ": count does not match the entries"});
      return;
    end
    for (int i = 1; i <= entries; i++)
      if ($isunknown(case_words[i])) begin
        fail(0, $sformatf("%s: entry %0d is malformed", path, i));
        return;
      end
    run_cycles = case_words[1];
    reset_count = case_words[2];
    if (reset_count > MAX_RESETS || entries != 3 + 2 * reset_count) begin
      fail(0, $sformatf("%s: %0d entries do not hold %0d resets", path, entries, reset_count));
      return;
    end
    if (run_cycles <= 0 || run_cycles > MAX_CYCLES) begin
      fail(0, $sformatf("%s: run length %0d out of range", path, run_cycles));
      return;
    end

    for (int k = 0; k < reset_count; k++) begin
      reset_start[k] = case_words[3 + 2 * k];
      reset_length[k] = case_words[4 + 2 * k];
      if (reset_length[k] < RESET_MINIMUM)
        fail(0, $sformatf("reset %0d is %0d cycles, below the minimum of %0d", k, reset_length[k],
                          RESET_MINIMUM));
      if (k > 0 && reset_start[k] <= reset_start[k - 1] + reset_length[k - 1])
        fail(0, $sformatf("reset %0d overlaps or precedes reset %0d", k, k - 1));
      if (reset_start[k] + reset_length[k] >= run_cycles)
        fail(0, $sformatf("reset %0d ends after the run", k));
    end
    if (reset_count > 0)
      compare_from = reset_start[reset_count - 1] + reset_length[reset_count - 1];

    if (case_words[3 + 2 * reset_count] > 1)
      fail(0, {path, ": figure flag is neither 0 nor 1"});
    print_figures = case_words[3 + 2 * reset_count][0];
  endtask

  // STIMULUS FILES
  task automatic load_stimulus(int lane);
    string path;
    logic [99:0] count_word;
    int count;
    int unsigned previous;

    stim_count[lane] = 0;
    path = $sformatf("tests/cases/%s/stim_%0d.hex", test_name, lane);
    if (!file_exists(path)) begin
      fail(0, {"cannot open ", path});
      return;
    end
    foreach (stim_words[i])
      stim_words[i] = '1;
    $readmemh(path, stim_words);

    count_word = stim_words[0];
    if ($isunknown(count_word) || count_word > 100'(STIM_DEPTH - 2)) begin
      fail(0, {path, ": count missing or above the bench's depth"});
      return;
    end
    count = int'(count_word);
    if (stim_words[count + 1] != '1) begin
      fail(0, {path, ": more entries than its count"});
      return;
    end

    for (int i = 0; i < count; i++) begin
      logic [99:0] word;
      word = stim_words[i + 1];
      if ($isunknown(word) || word == '1 || word[67:65] != 3'b000) begin
        fail(0, $sformatf("%s: entry %0d is missing or malformed", path, i + 1));
        return;
      end
      stim_cycle[lane][i] = word[99:68];
      stim_data[lane][i] = word[64:0];
      if (i > 0 && word[99:68] <= previous) begin
        fail(0, $sformatf("%s: entry %0d is not after the one before", path, i + 1));
        return;
      end
      if (word[99:68] >= run_cycles) begin
        fail(0, $sformatf("%s: entry %0d lies beyond the run", path, i + 1));
        return;
      end
      previous = word[99:68];
    end
    stim_count[lane] = count;
  endtask

  // EXPECTED OUTPUT FILES
  task automatic load_expected(int lane);
    string path;
    logic [35:0] count_word;
    int count;

    expect_count[lane] = 0;
    path = $sformatf("tests/cases/%s/expect_%0d.hex", test_name, lane);
    if (!file_exists(path)) begin
      fail(0, {"cannot open ", path});
      return;
    end
    foreach (expect_words[i])
      expect_words[i] = '1;
    $readmemh(path, expect_words);

    count_word = expect_words[0];
    if ($isunknown(count_word) || count_word > 36'(EXPECT_DEPTH - 2)) begin
      fail(0, {path, ": count missing or above the bench's depth"});
      return;
    end
    count = int'(count_word);
    if (expect_words[count + 1] != '1) begin
      fail(0, {path, ": more entries than its count"});
      return;
    end

    for (int i = 0; i < count; i++) begin
      logic [35:0] word;
      word = expect_words[i + 1];
      if ($isunknown(word) || word[35:33] != 3'b000) begin
        fail(0, $sformatf("%s: entry %0d is missing or malformed", path, i + 1));
        return;
      end
      expect_data[lane][i] = word[32:0];
    end
    expect_count[lane] = count;
  endtask

  // INPUT SYMBOLS
  // The figures pair each output symbol with the input symbol of the same
  // rank, so only complete input symbols are recorded.
  task automatic find_input_symbols(int lane);
    input_symbols[lane] = 0;
    for (int i = 0; i < stim_count[lane]; i++) begin
      bit complete;
      if (!stim_data[lane][i][64])
        continue;
      complete = (i + BINS <= stim_count[lane]);
      for (int k = i + 1; complete && k < i + BINS; k++)
        if (stim_data[lane][k][64])
          complete = 1'b0;
      if (!complete) begin
        fail(0, $sformatf("figures: symbol at entry %0d of antenna %0d is not complete", i + 1,
                          lane));
        continue;
      end
      if (input_symbols[lane] == MAX_SYMBOLS) begin
        fail(0, $sformatf("figures: more than %0d symbols on antenna %0d", MAX_SYMBOLS, lane));
        return;
      end
      input_last[lane][input_symbols[lane]] = stim_cycle[lane][i + BINS - 1];
      input_symbols[lane]++;
    end
  endtask

  // RESET SCHEDULE
  function automatic bit reset_driven(int cycle);
    if (cycle < 0)
      return 1'b1;
    for (int k = 0; k < reset_count; k++)
      if (cycle >= reset_start[k] && cycle < reset_start[k] + reset_length[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // Output phase of a cycle: 0 running, 1 settling after rst_n fell, 2 held in reset.
  function automatic int reset_phase(int cycle);
    int start;
    int length;
    for (int k = -1; k < reset_count; k++) begin
      start = (k < 0) ? -RESET_CYCLES : reset_start[k];
      length = (k < 0) ? RESET_CYCLES : reset_length[k];
      if (cycle >= start && cycle < start + RESET_SETTLE)
        return 1;
      if (cycle >= start + RESET_SETTLE && cycle < start + length)
        return 2;
    end
    return 0;
  endfunction

  function automatic bit reset_begins(int cycle);
    if (cycle == -RESET_CYCLES)
      return 1'b1;
    for (int k = 0; k < reset_count; k++)
      if (cycle == reset_start[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // INPUT DRIVE
  // Between valid words sos is held high and bin and pilot keep the last
  // word, because both must be read only with valid.
  task automatic drive_inputs(int cycle);
    bit in_reset;
    in_reset = reset_driven(cycle);
    rst_n = !in_reset;

    for (int n = 0; n < LANES; n++) begin
      if (cycle >= 0 && stim_index[n] < stim_count[n]
          && stim_cycle[n][stim_index[n]] == cycle) begin
        ant_valid[n] = 1'b1;
        {ant_sos[n], ant_bin[n], ant_pilot[n]} = stim_data[n][stim_index[n]];
        stim_index[n]++;
        if (ant_sos[n] && !in_reset)
          start_seen[n] = 1'b1;
      end else begin
        ant_valid[n] = 1'b0;
        ant_sos[n] = 1'b1;
      end
    end
  endtask

  // OUTPUT COMPARISON
  task automatic compare_word(int cycle, int lane, logic sos, logic [31:0] word);
    logic [32:0] wanted;

    if (expect_index[lane] >= expect_count[lane]) begin
      extra_words[lane]++;
      if (extra_words[lane] == 1)
        fail(cycle, $sformatf("out%0d extra word %0d: %s", lane, expect_index[lane] + 1,
                              describe(sos, word)));
      expect_index[lane]++;
      return;
    end

    wanted = expect_data[lane][expect_index[lane]];
    if ({sos, word} !== wanted) begin
      mismatches[lane]++;
      if (mismatches[lane] <= MISMATCH_PRINT_LIMIT)
        $display("MISMATCH cycle %0d out%0d word %0d: expected %s, got %s", cycle, lane,
                 expect_index[lane] + 1, describe(wanted[32], wanted[31:0]), describe(sos, word));
      errors++;
    end
    expect_index[lane]++;
  endtask

  // SYMBOL STRUCTURE
  // On out0 the status word must take the first cycle after the 4,096th bin
  // that carries no bin. Only the next symbol's bin 0 may come between.
  task automatic check_structure(int cycle, int lane, logic sos, logic [31:0] word);
    int gap;

    if (lane == 0 && status_pending && !(sos && !status_sos_passed)) begin
      assert (!sos && word[31:30] == TYPE_CONFIG)
      else fail(cycle, $sformatf("out0 status word expected, got %s", describe(sos, word)));
      status_pending = 1'b0;
      return;
    end

    if (sos) begin
      if (lane == 0 && status_pending)
        status_sos_passed = 1'b1;
      assert (!in_symbol[lane])
      else fail(cycle, $sformatf("out%0d_sos after only %0d bins of a symbol", lane,
                                 bin_count[lane]));
      in_symbol[lane] = 1'b1;
      bin_count[lane] = 1;
      last_bin_cycle[lane] = cycle;
      if (output_symbols[lane] < MAX_SYMBOLS)
        output_first[lane][output_symbols[lane]] = cycle;
      output_symbols[lane]++;
      return;
    end

    assert (in_symbol[lane])
    else fail(cycle, $sformatf("out%0d word outside a symbol: %s", lane, describe(sos, word)));
    if (!in_symbol[lane])
      return;

    gap = cycle - last_bin_cycle[lane];
    assert (gap <= BIN_INTERVAL)
    else fail(cycle, $sformatf("out%0d bin %0d came %0d cycles after the one before", lane,
                               bin_count[lane], gap));
    if (gap > widest_gap)
      widest_gap = gap;
    bin_count[lane]++;
    last_bin_cycle[lane] = cycle;

    if (bin_count[lane] == BINS) begin
      in_symbol[lane] = 1'b0;
      if (output_symbols[lane] <= MAX_SYMBOLS)
        output_last[lane][output_symbols[lane] - 1] = cycle;
      if (lane == 0) begin
        status_pending = 1'b1;
        status_sos_passed = 1'b0;
      end
    end
  endtask

  // OUTPUT OBSERVATION
  task automatic observe_outputs(int cycle);
    int phase;
    phase = reset_phase(cycle);

    if (reset_begins(cycle)) begin
      status_pending = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        in_symbol[n] = 1'b0;
        awaiting_first[n] = 1'b1;
        start_seen[n] = 1'b0;
      end
    end

    for (int n = 0; n < LANES; n++) begin
      if (phase == 1 && cycle < -RESET_CYCLES + RESET_SETTLE)
        continue;

      assert (!$isunknown(out_valid[n]))
      else fail(cycle, $sformatf("out%0d_valid is unknown", n));
      if (out_valid[n] === 1'b1) begin
        assert (!$isunknown(out_sos[n]) && !$isunknown(out_bin[n]))
        else fail(cycle, $sformatf("out%0d word has unknown bits", n));
      end

      if (phase == 2) begin
        assert (out_valid[n] !== 1'b1)
        else fail(cycle, $sformatf("out%0d_valid during reset", n));
      end
      if (phase != 0 || out_valid[n] !== 1'b1)
        continue;

      if (awaiting_first[n]) begin
        assert (start_seen[n])
        else fail(cycle, $sformatf("out%0d word after reset before any start on antenna %0d", n,
                                   n));
        awaiting_first[n] = 1'b0;
      end

      check_structure(cycle, n, out_sos[n], out_bin[n]);

      if (!compare_armed[n] && cycle >= compare_from && (reset_count == 0 || out_sos[n]))
        compare_armed[n] = 1'b1;
      if (compare_armed[n])
        compare_word(cycle, n, out_sos[n], out_bin[n]);
    end

    // A symbol that stops short shows here, not only at the next out_sos.
    for (int n = 0; n < LANES; n++) begin
      if (phase == 0 && in_symbol[n] && cycle - last_bin_cycle[n] > BIN_INTERVAL) begin
        fail(cycle, $sformatf("out%0d stopped after %0d bins of a symbol", n, bin_count[n]));
        in_symbol[n] = 1'b0;
      end
    end

    // A free cycle on out0 with the status word still owed.
    if (phase == 0 && status_pending && out_valid[0] !== 1'b1) begin
      fail(cycle, "out0 free cycle without the status word after bin 4095");
      status_pending = 1'b0;
    end
  endtask

  // FIGURES
  task automatic report_figures();
    int first_latency = 0;
    int drain = 0;

    for (int n = 0; n < LANES; n++) begin
      if (output_symbols[n] != input_symbols[n] || output_symbols[n] > MAX_SYMBOLS) begin
        fail(run_cycles, $sformatf("figures: out%0d sent %0d symbols for %0d input symbols", n,
                                   output_symbols[n], input_symbols[n]));
        return;
      end
      for (int k = 0; k < output_symbols[n]; k++) begin
        if (output_first[n][k] - input_last[n][k] > first_latency)
          first_latency = output_first[n][k] - input_last[n][k];
        if (output_last[n][k] - input_last[n][k] > drain)
          drain = output_last[n][k] - input_last[n][k];
      end
    end

    $display("FIGURE bin_interval_cycles %0d", widest_gap);
    $display("FIGURE first_bin_latency_cycles %0d", first_latency);
    $display("FIGURE symbol_drain_cycles %0d", drain);

    // Every symbol of the figures run gets its kernel from a tag that closes on four ends,
    // so each first bin is timed exactly from the latest antenna's last bin.
    for (int k = 0; k < output_symbols[0]; k++) begin
      int latest = 0;
      for (int n = 0; n < LANES; n++) begin
        if (k >= output_symbols[n]) begin
          fail(run_cycles, $sformatf("figures: out%0d sent fewer symbols than out0", n));
          return;
        end
        if (input_last[n][k] > latest)
          latest = input_last[n][k];
      end
      for (int n = 0; n < LANES; n++)
        assert (output_first[n][k] - latest == KERNEL_FIRST_BIN)
        else fail(output_first[n][k], $sformatf(
          "out%0d symbol %0d: first bin %0d cycles after the latest last bin, not %0d",
          n, k, output_first[n][k] - latest, KERNEL_FIRST_BIN));
    end
    $display("kernel first bin %0d cycles after the latest last bin, %0d symbols checked",
             KERNEL_FIRST_BIN, output_symbols[0]);
  endtask

  // RUN
  initial begin : run
    // The design may start from any state, and its own assertions hold only once
    // the initial reset has reached every register, so they wait for it.
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      errors++;
    end else begin
      $display("test %s", test_name);
      load_case();
      if (errors == 0) begin
        for (int n = 0; n < LANES; n++) begin
          load_stimulus(n);
          load_expected(n);
        end
      end
      if (errors == 0 && print_figures)
        for (int n = 0; n < LANES; n++)
          find_input_symbols(n);
    end

    if (errors == 0) begin
      for (int n = 0; n < LANES; n++) begin
        stim_index[n] = 0;
        expect_index[n] = 0;
        compare_armed[n] = 1'b0;
        mismatches[n] = 0;
        extra_words[n] = 0;
        in_symbol[n] = 1'b0;
        bin_count[n] = 0;
        last_bin_cycle[n] = 0;
        awaiting_first[n] = 1'b1;
        start_seen[n] = 1'b0;
        output_symbols[n] = 0;
      end

      // The run lasts exactly the length from case.hex, which is its watchdog.
      for (int cycle = -RESET_CYCLES; cycle < run_cycles; cycle++) begin
        @(negedge clk);
        if (cycle == ASSERTIONS_ON)
          $asserton;
        observe_outputs(cycle);
        drive_inputs(cycle);
      end

      for (int n = 0; n < LANES; n++) begin
        if (expect_index[n] < expect_count[n])
          fail(run_cycles, $sformatf("out%0d missing %0d words from word %0d (%s)", n,
                                     expect_count[n] - expect_index[n], expect_index[n] + 1,
                                     describe(expect_data[n][expect_index[n]][32],
                                              expect_data[n][expect_index[n]][31:0])));
        $display("out%0d: %0d words expected, %0d compared, %0d mismatches, %0d extra", n,
                 expect_count[n], expect_index[n], mismatches[n], extra_words[n]);
      end
      if (status_pending)
        fail(run_cycles, "out0 run ended before the status word");
      if (print_figures)
        report_figures();
    end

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
