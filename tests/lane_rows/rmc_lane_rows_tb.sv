// Row-link testbench of the lane alone: ends that find the row queue full.
//
// The top's station takes rows as fast as the lane gives them, so in the top's bench no end
// of symbol ever finds the queue full. Here the link's ready stays low while two symbols
// come in. The first fills the queue with its rows, and the second's end finds it full and
// has to wait for the first free entry (Specification, Row queue). The bench checks the
// link's handshake, that every symbol sent gives exactly one end, in order, and that each
// end counts the rows that went out under its tag. It judges the row words only by count.
module rmc_lane_rows_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rmc_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int MAX_CYCLES = 40_000;
  localparam int SETTLE_CYCLES = 64;    // idle cycles in which no further transfer may come
  localparam int HOLD_CYCLES = 400;     // ready stays low this long after the second symbol
  localparam int BLOCKERS = 12;         // bins 100, 400, ... 3400: more rows than a symbol keeps
  localparam int SPACING = 300;

  // PORTS
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    in_valid = 1'b0;
  logic                    in_sos = 1'b0;
  logic [2:0]              in_tag = '0;
  logic [BIN_WIDTH-1:0]    in_bin = '0;
  logic [BIN_WIDTH-1:0]    in_pilot = '0;
  logic                    out_valid;
  logic                    out_sos;
  logic [2:0]              out_tag;
  logic                    out_uncorrected;
  logic [BIN_WIDTH-1:0]    out_bin;
  logic                    row_valid;
  logic                    row_ready = 1'b0;
  logic                    row_eos;
  logic [2:0]              row_tag;
  logic [ROW_WIDTH-1:0]    row_data;
  logic                    kernel_valid = 1'b0;
  logic [2:0]              kernel_tag = '0;
  logic [KERNEL_WIDTH-1:0] kernel_data = '0;
  logic [29:0]             cfg_threshold = THRESHOLD_RESET;
  logic                    cfg_enable = 1'b1;
  logic                    scan_en = 1'b0;
  logic [LANE_CHAINS-1:0]  scan_in = '0;
  logic [LANE_CHAINS-1:0]  scan_out;

  rmc_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_sos          (in_sos),
    .in_tag          (in_tag),
    .in_bin          (in_bin),
    .in_pilot        (in_pilot),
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
    .cfg_threshold   (cfg_threshold),
    .cfg_enable      (cfg_enable),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCK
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

  // SYMBOL CONTENT
  // Every bin is a null bin with a small value, and the bins of the blockers alone are above
  // the reset threshold, each far from the others, so that each gives rows on both sides.
  function automatic bit blocker(int n, int count);
    return n >= 100 && n < 100 + SPACING * count && (n - 100) % SPACING == 0;
  endfunction

  function automatic logic [BIN_WIDTH-1:0] bin_word(int n, int count);
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    i_part = blocker(n, count) ? 16'sd8000 : 16'(n % 50 + 1);
    q_part = blocker(n, count) ? -16'sd3000 : -16'(n % 30 + 1);
    return {TYPE_NULL, i_part[14:0], q_part[14:0]};
  endfunction

  // ROW LINK
  // Ready stays low while held is set. Otherwise it follows the top's station, low for the
  // cycle after every transfer and in every fifth cycle. Ready is set on the falling edge,
  // and a transfer takes place on the next rising edge.
  int        cycle = -RESET_CYCLES;
  bit        held = 1'b1;
  bit        taken = 1'b0;
  bit        holding = 1'b0;
  logic [ROW_WIDTH+3:0] last_word;
  int        errors = 0;
  int        received = 0;
  int        rows_seen [8] = '{default: 0};
  int        dropped_seen [8] = '{default: -1};
  logic [1:0] ends_expected [$];
  int        ends_received = 0;
  logic [2:0] want_tag;
  int        queued;
  int        dropped;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    row_ready = rst_n && !held && !taken && (cycle % 5 != 0);

    if (holding && (!row_valid || {row_eos, row_tag, row_data} != last_word)) begin
      $error("cycle %0d: row link changed before its transfer", cycle);
      errors++;
    end
    holding = rst_n && row_valid && !row_ready;
    last_word = {row_eos, row_tag, row_data};

    taken = row_valid && row_ready;
    if (taken) begin
      received++;
      if (!row_eos) begin
        rows_seen[row_tag]++;
      end else if (ends_expected.size() == 0) begin
        $error("cycle %0d: unexpected end of tag %0d", cycle, row_tag);
        errors++;
      end else begin
        want_tag = ends_expected.pop_front();
        ends_received++;
        queued = int'(row_data[EOS_QUEUED_LSB +: 7]);
        dropped = int'(row_data[EOS_DROPPED_LSB +: 12]);
        $display("cycle %0d: end of tag %0d, %0d rows queued, %0d dropped, %0d rows seen", cycle,
                 row_tag, queued, dropped, rows_seen[row_tag]);
        if (row_tag != want_tag) begin
          $error("cycle %0d: end of tag %0d, expected the end of tag %0d", cycle, row_tag, want_tag);
          errors++;
        end
        if (queued != rows_seen[row_tag] || queued > ROW_CAP) begin
          $error("cycle %0d: end of tag %0d counts %0d rows, %0d went out", cycle, row_tag, queued,
                 rows_seen[row_tag]);
          errors++;
        end
        if (row_data[EOS_SYMBOL_DROPPED] || row_data[EOS_CUT_SHORT]) begin
          $error("cycle %0d: end of tag %0d says dropped or cut short: %h", cycle, row_tag,
                 row_data[22:0]);
          errors++;
        end
        dropped_seen[row_tag] = dropped;
        rows_seen[row_tag] = 0;
      end
    end
  end

  // STIMULUS
  task automatic send_symbol(logic [2:0] tag, int count);
    for (int n = 0; n < BINS; n++) begin
      in_valid <= 1'b1;
      in_sos <= n == 0;
      in_tag <= tag;
      in_bin <= bin_word(n, count);
      @(negedge clk);
    end
    in_valid <= 1'b0;
    in_sos <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Both symbols come in with ready low: the first keeps its 64 rows and drops the rest,
  // its end takes the last free entry, and the second's end finds the queue full.
  initial begin : run
    // The lane's own assertions hold only once the reset has reached every register, and
    // the lane may start from any state.
    $assertoff;
    @(negedge clk);
    idle(RESET_CYCLES);
    $asserton;
    rst_n <= 1'b1;
    idle(4);

    ends_expected.push_back(2'd1);
    send_symbol(2'd1, BLOCKERS);
    idle(32);
    ends_expected.push_back(2'd2);
    send_symbol(2'd2, BLOCKERS);
    idle(HOLD_CYCLES);
    held = 1'b0;

    while (ends_expected.size() != 0 && cycle < MAX_CYCLES)
      @(negedge clk);
    idle(SETTLE_CYCLES);

    if (ends_expected.size() != 0) begin
      $error("cycle %0d: %0d ends missing, the next of tag %0d", cycle, ends_expected.size(),
             ends_expected[0]);
      errors++;
    end
    if (ends_received == 2 && !(dropped_seen[1] > 0 && dropped_seen[2] > 0)) begin
      $error("the symbols dropped %0d and %0d rows; the bench needs both to drop some",
             dropped_seen[1], dropped_seen[2]);
      errors++;
    end
    $display("%0d transfers received", received);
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
