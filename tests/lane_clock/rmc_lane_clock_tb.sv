// Clock testbench of the lane alone: each buffer bank is clocked only when it is accessed.

// BANK ACTIVITY
package rmc_lane_clock_pkg;
  int           probes [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  int           edges [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  logic         write [2][4];
  logic [7:0]   address [2][4];
  logic [127:0] data [2][4];
endpackage

// BANK PROBE
// The mutation check simulates the lane flattened, where only the macro instances keep their
// names, so the probe is bound to the macro's module and takes its bank from its own path.
module rmc_lane_bank_probe (
  input logic         macro_clk,
  input logic         write,
  input logic [7:0]   address,
  input logic [127:0] data
);

  int half = -1;
  int bank = -1;

  function automatic int index_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return path.getc(i + key.len()) - "0";
    return -1;
  endfunction

  initial begin : place
    string path;
    path = $sformatf("%m");
    half = index_after(path, "g_half[");
    bank = index_after(path, "g_bank[");
    if (half < 0 || half > 1 || bank < 0 || bank > 3) begin
      $error("no buffer bank in the path %s", path);
      half = -1;
    end else begin
      rmc_lane_clock_pkg::probes[half][bank]++;
    end
  end

  always @(posedge macro_clk)
    if (half >= 0)
      rmc_lane_clock_pkg::edges[half][bank]++;

  // Pins as they stand before the edge, for the testbench's check after it
  always @(posedge rmc_lane_clock_tb.clk)
    if (half >= 0) begin
      rmc_lane_clock_pkg::write[half][bank] = write;
      rmc_lane_clock_pkg::address[half][bank] = address;
      rmc_lane_clock_pkg::data[half][bank] = data;
    end

endmodule

bind fakeram_256x128 rmc_lane_bank_probe u_clock_probe (
  .macro_clk (clk),
  .write     (we_in),
  .address   (addr_in),
  .data      (wd_in)
);

module rmc_lane_clock_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rmc_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int JUDGE_FROM = -RESET_CYCLES + 4;   // the lane's own reset register has acted
  localparam int MAX_CYCLES = 60_000;
  localparam int SETTLE_CYCLES = 64;
  localparam int WORDS = BINS / 4;
  localparam int SYMBOLS = 3;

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
  logic [29:0]             cfg_threshold = '1;   // no blockers, so every bin leaves unchanged
  logic                    cfg_enable = 1'b0;    // output starts without waiting for a kernel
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
  // A bin carries its own number in I and its symbol's number in Q, so that every word
  // written to the buffer tells which bank and address it belongs to.
  function automatic logic [BIN_WIDTH-1:0] bin_word(int n, int symbol);
    return {TYPE_DATA, 15'(n), 15'(symbol)};
  endfunction

  // READ ORDER
  // The output reads a symbol in bin order through its window, which wraps, so the first
  // word read is that of the window's first bin, before bin 0. The next word is read while
  // the last bin of a word is taken, also at the end of the feed. The window is 7 bins
  // unless +window= says otherwise.
  int first_read = 0;
  int reads_due = 0;

  initial begin : read_order
    int window;
    int bin;

    if (!$value$plusargs("window=%d", window))
      window = TAPS;
    bin = BINS - (window - 1) / 2;
    first_read = bin / 4;
    reads_due = 1;
    for (int feed = 0; feed < BINS + window - 1; feed++) begin
      if (bin % 4 == 3)
        reads_due++;
      bin = (bin + 1) % BINS;
    end
  end

  // BANK CHECK
  // Judged once a cycle, on the falling edge after the rising edge that it covers.
  // A half is written when the write pins of its banks are high, and the bins in the
  // data name the bank (bin n goes to bank n[11:10], word n[9:2]). Exactly that bank of
  // the half must be clocked. In a half that is not written, a clocked bank is a read,
  // at most one bank may be clocked, and its word must be the next in the symbol's order.
  int  cycle = -RESET_CYCLES;
  int  errors = 0;
  int  seen [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  int  next_read [2] = '{default: 0};
  int  reads [2] = '{default: 0};
  bit  filled [2] = '{default: 1'b0};      // the half has taken a symbol
  int  bank_writes [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  int  bank_reads [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  int  write_cycles = 0;
  int  read_cycles = 0;
  int  overlap [2] = '{default: 0};         // cycles that write this half and read the other

  // A broken gate fails in nearly every cycle, so the run stops after a few errors.
  localparam int MAX_ERRORS = 20;

  function automatic void report(string text);
    $error("cycle %0d: %s", cycle, text);
    errors++;
    if (errors == MAX_ERRORS) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(0);
    end
  endfunction

  function automatic void check_banks();
    bit   clocked [2][4];
    bit   written [2];
    bit   read_done [2];
    int   count;
    int   bin;
    int   target;
    int   word;
    int   symbol;
    logic [BIN_WIDTH-1:0] part;

    for (int half = 0; half < 2; half++)
      for (int bank = 0; bank < 4; bank++) begin
        count = rmc_lane_clock_pkg::edges[half][bank] - seen[half][bank];
        seen[half][bank] = rmc_lane_clock_pkg::edges[half][bank];
        if (count > 1)
          report($sformatf("bank %0d of half %0d clocked %0d times", bank, half, count));
        clocked[half][bank] = count != 0;
      end

    for (int half = 0; half < 2; half++) begin
      written[half] = rmc_lane_clock_pkg::write[half][0] === 1'b1;
      read_done[half] = 1'b0;
      for (int bank = 1; bank < 4; bank++)
        if (rmc_lane_clock_pkg::write[half][bank] !== rmc_lane_clock_pkg::write[half][0])
          report($sformatf("write pins of half %0d disagree", half));
    end
    if (written[0] && written[1])
      report("both halves written");

    for (int half = 0; half < 2; half++) begin
      if (written[half]) begin
        // write
        part = rmc_lane_clock_pkg::data[half][0][31:0];
        bin = int'(part[29:15]);
        symbol = int'(part[14:0]);
        for (int position = 0; position < 4; position++)
          if (rmc_lane_clock_pkg::data[half][0][32*position +: 32] !== bin_word(bin + position, symbol))
            report($sformatf("half %0d written with %h, not bins %0d to %0d of symbol %0d", half,
                             rmc_lane_clock_pkg::data[half][0], bin, bin + 3, symbol));
        if (bin % 4 != 0 || bin >= BINS) begin
          report($sformatf("half %0d written with bin %0d in position 0", half, bin));
          continue;
        end
        target = bin / (BINS / 4);
        for (int bank = 0; bank < 4; bank++)
          if (clocked[half][bank] != (bank == target))
            report($sformatf("bank %0d of half %0d %s in the write of bin %0d to bank %0d", bank,
                             half, clocked[half][bank] ? "clocked" : "not clocked", bin, target));
        if (rmc_lane_clock_pkg::address[half][target] !== 8'(bin / 4))
          report($sformatf("bin %0d written to word %0d of bank %0d", bin,
                           rmc_lane_clock_pkg::address[half][target], target));
        if (bin == 0) begin
          if (filled[half] && reads[half] != reads_due)
            report($sformatf("half %0d rewritten after %0d reads of its symbol, %0d expected", half,
                             reads[half], reads_due));
          filled[half] = 1'b1;
          reads[half] = 0;
          next_read[half] = first_read;
        end
        bank_writes[half][target]++;
        write_cycles++;
      end else begin
        // read
        count = 0;
        for (int bank = 0; bank < 4; bank++)
          count += int'(clocked[half][bank]);
        if (count > 1)
          report($sformatf("%0d banks of half %0d clocked in one read: %0b", count, half,
                           {clocked[half][3], clocked[half][2], clocked[half][1], clocked[half][0]}));
        for (int bank = 0; bank < 4; bank++)
          if (clocked[half][bank]) begin
            word = bank * 256 + int'(rmc_lane_clock_pkg::address[half][bank]);
            if (word != next_read[half])
              report($sformatf("bank %0d of half %0d clocked to read word %0d, word %0d is next",
                               bank, half, word, next_read[half]));
            if (!filled[half] || reads[half] >= reads_due)
              report($sformatf("bank %0d of half %0d clocked with no read due", bank, half));
            next_read[half] = (word + 1) % WORDS;
            reads[half]++;
            bank_reads[half][bank]++;
            read_done[half] = 1'b1;
          end
        read_cycles += int'(read_done[half]);
      end
    end

    for (int half = 0; half < 2; half++)
      if (written[half] && read_done[1 - half])
        overlap[half]++;
  endfunction

  // OUTPUT AND ROW LINK
  // Every bin leaves unchanged and in order. Ready is high after reset, so each end of
  // symbol goes out in the cycle in which it is offered.
  int sent_tags [$];
  int sent_symbols [$];
  int out_bins = 0;
  int out_done = 0;
  int ends_received = 0;

  always @(negedge clk) begin
    cycle++;
    if (cycle >= JUDGE_FROM)
      check_banks();
    else
      seen = rmc_lane_clock_pkg::edges;

    if (rst_n && out_valid) begin
      if (sent_tags.size() == 0) begin
        report("output bin with no symbol sent");
      end else begin
        if (out_bin !== bin_word(out_bins, sent_symbols[0]) || out_sos !== (out_bins == 0)
            || out_tag !== 3'(sent_tags[0]))
          report($sformatf("output bin %0d of symbol %0d is %h sos %b tag %0d", out_bins,
                           sent_symbols[0], out_bin, out_sos, out_tag));
        out_bins++;
        if (out_bins == BINS) begin
          void'(sent_tags.pop_front());
          void'(sent_symbols.pop_front());
          out_bins = 0;
          out_done++;
        end
      end
    end

    row_ready = rst_n;
    if (row_valid && row_ready) begin
      if (!row_eos)
        report($sformatf("row of tag %0d, no blocker was sent", row_tag));
      else if (row_data[EOS_SYMBOL_DROPPED] || row_data[EOS_CUT_SHORT])
        report($sformatf("end of tag %0d says dropped or cut short: %h", row_tag, row_data[22:0]));
      ends_received++;
    end
  end

  // STIMULUS
  // A gap of one cycle after every gap-th bin; none for gap 0.
  task automatic send_symbol(int tag, int symbol, int gap);
    sent_tags.push_back(tag);
    sent_symbols.push_back(symbol);
    for (int n = 0; n < BINS; n++) begin
      in_valid <= 1'b1;
      in_sos <= n == 0;
      in_tag <= 3'(tag);
      in_bin <= bin_word(n, symbol);
      @(negedge clk);
      if (gap != 0 && n % gap == gap - 1) begin
        in_valid <= 1'b0;
        in_sos <= 1'b0;
        @(negedge clk);
      end
    end
    in_valid <= 1'b0;
    in_sos <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The second symbol comes in while the first is read, and the third, into the first's
  // half, while the second is read.
  initial begin : run
    $assertoff;
    @(negedge clk);
    idle(RESET_CYCLES);
    $asserton;
    rst_n <= 1'b1;
    idle(4);

    for (int half = 0; half < 2; half++)
      for (int bank = 0; bank < 4; bank++)
        if (rmc_lane_clock_pkg::probes[half][bank] != 1)
          report($sformatf("%0d probes on bank %0d of half %0d", rmc_lane_clock_pkg::probes[half][bank],
                           bank, half));

    send_symbol(1, 1, 0);
    idle(16);
    send_symbol(2, 2, 7);
    while (out_done < 1 && cycle < MAX_CYCLES)
      @(negedge clk);
    idle(8);
    send_symbol(3, 3, 7);

    while ((out_done < SYMBOLS || ends_received < SYMBOLS) && cycle < MAX_CYCLES)
      @(negedge clk);
    idle(SETTLE_CYCLES);

    if (out_done != SYMBOLS || ends_received != SYMBOLS)
      report($sformatf("%0d of %0d symbols out and %0d ends received", out_done, SYMBOLS,
                       ends_received));
    for (int half = 0; half < 2; half++) begin
      if (reads[half] != reads_due)
        report($sformatf("%0d reads of the last symbol of half %0d, %0d expected", reads[half],
                         half, reads_due));
      for (int bank = 0; bank < 4; bank++)
        if (bank_writes[half][bank] == 0 || bank_reads[half][bank] == 0)
          report($sformatf("bank %0d of half %0d written %0d times and read %0d times", bank, half,
                           bank_writes[half][bank], bank_reads[half][bank]));
    end
    if (overlap[0] == 0 || overlap[1] == 0)
      report($sformatf("cycles with a write and a read: %0d into half 0, %0d into half 1",
                       overlap[0], overlap[1]));

    $display("cycle %0d: %0d writes, %0d read cycles (%0d a symbol), %0d and %0d cycles with both",
             cycle, write_cycles, read_cycles, reads_due, overlap[0], overlap[1]);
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
