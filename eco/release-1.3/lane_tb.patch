--- /dev/null
+++ b/tests/lane_bench/rmc_lane_tb.f
@@ -0,0 +1,18 @@
+rtl/rmc_pkg.sv
+rtl/rmc_clock_gate.sv
+rtl/rmc_lane.sv
+rtl/rmc_lane_buffer.sv
+rtl/rmc_lane_convolver.sv
+rtl/rmc_lane_detector.sv
+rtl/rmc_lane_input.sv
+rtl/rmc_lane_mac.sv
+rtl/rmc_lane_output.sv
+rtl/rmc_lane_queue.sv
+rtl/rmc_lane_rows.sv
+rtl/rmc_lane_taps.sv
+rtl/rmc_sram_256x128.sv
+rtl/rmc_sram_64x256.sv
+rtl/macros/ICGx1_ASAP7_75t_R.sv
+rtl/macros/fakeram7_64x256.sv
+rtl/macros/fakeram_256x128.sv
+tests/lane_bench/rmc_lane_tb.sv
--- /dev/null
+++ b/tests/lane_bench/rmc_lane_tb.sv
@@ -0,0 +1,251 @@
+// Row-link testbench of the revised lane alone, for the end-of-symbol fields.
+module rmc_lane_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import rmc_pkg::*;
+
+  localparam int RESET_CYCLES = 20;
+  localparam int MAX_CYCLES = 20_000;
+  localparam int SETTLE_CYCLES = 64;   // idle cycles in which no further transfer may come
+  localparam int BLOCKER_BIN = 100;
+  localparam int ROWS_PER_SYMBOL = 6;   // edge bins 96 to 98 and 102 to 104
+
+  // PORTS
+  logic                    clk = 1'b0;
+  logic                    rst_n = 1'b0;
+  logic                    in_valid = 1'b0;
+  logic                    in_sos = 1'b0;
+  logic [1:0]              in_tag = '0;
+  logic [BIN_WIDTH-1:0]    in_bin = '0;
+  logic [BIN_WIDTH-1:0]    in_pilot = '0;
+  logic                    out_valid;
+  logic                    out_sos;
+  logic [1:0]              out_tag;
+  logic                    out_uncorrected;
+  logic [BIN_WIDTH-1:0]    out_bin;
+  logic                    row_valid;
+  logic                    row_ready = 1'b0;
+  logic                    row_eos;
+  logic [1:0]              row_tag;
+  logic [ROW_WIDTH-1:0]    row_data;
+  logic                    kernel_valid = 1'b0;
+  logic [1:0]              kernel_tag = '0;
+  logic [KERNEL_WIDTH-1:0] kernel_data = '0;
+  logic [29:0]             cfg_threshold = THRESHOLD_RESET;
+  logic                    cfg_enable = 1'b1;
+  logic                    scan_en = 1'b0;
+  logic [LANE_CHAINS-1:0]  scan_in = '0;
+  logic [LANE_CHAINS-1:0]  scan_out;
+
+  rmc_lane dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .in_valid        (in_valid),
+    .in_sos          (in_sos),
+    .in_tag          (in_tag),
+    .in_bin          (in_bin),
+    .in_pilot        (in_pilot),
+    .out_valid       (out_valid),
+    .out_sos         (out_sos),
+    .out_tag         (out_tag),
+    .out_uncorrected (out_uncorrected),
+    .out_bin         (out_bin),
+    .row_valid       (row_valid),
+    .row_ready       (row_ready),
+    .row_eos         (row_eos),
+    .row_tag         (row_tag),
+    .row_data        (row_data),
+    .kernel_valid    (kernel_valid),
+    .kernel_tag      (kernel_tag),
+    .kernel_data     (kernel_data),
+    .cfg_threshold   (cfg_threshold),
+    .cfg_enable      (cfg_enable),
+    .scan_en         (scan_en),
+    .scan_in         (scan_in),
+    .scan_out        (scan_out)
+  );
+
+  // CLOCK
+  initial begin : clock
+    real period_ns;
+    int  period_ps;
+    int  high_ps;
+
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 0.941;
+    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    high_ps = period_ps / 2;
+
+    forever begin
+      #(real'(high_ps) / 1000.0) clk = 1'b1;
+      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b0;
+    end
+  end
+
+  // SYMBOL CONTENT
+  // Every bin is a null bin with a small value, and bin 100 alone is above the reset
+  // threshold. The widened mask is then bins 99 to 101, and the edge bins on either side
+  // give the rows.
+  function automatic logic signed [15:0] bin_i(int n);
+    return (n == BLOCKER_BIN) ? 16'sd8000 : 16'(n % 50 + 1);
+  endfunction
+
+  function automatic logic signed [15:0] bin_q(int n);
+    return (n == BLOCKER_BIN) ? -16'sd3000 : -16'(n % 30 + 1);
+  endfunction
+
+  function automatic logic [BIN_WIDTH-1:0] bin_word(int n);
+    return {TYPE_NULL, bin_i(n)[14:0], bin_q(n)[14:0]};
+  endfunction
+
+  function automatic bit widened(int n);
+    return n >= BLOCKER_BIN - 1 && n <= BLOCKER_BIN + 1;
+  endfunction
+
+  function automatic logic [ROW_WIDTH-1:0] row_word(int k);
+    logic [ROW_WIDTH-1:0] word = '0;
+    word[31:0] = {bin_i(k), bin_q(k)};
+    for (int j = 0; j < TAPS; j++)
+      if (widened(k + 3 - j))
+        word[32*(j+1) +: 32] = {bin_i(k + 3 - j), bin_q(k + 3 - j)};
+    return word;
+  endfunction
+
+  function automatic logic [ROW_WIDTH-1:0] end_word(int queued, bit dropped, bit enable);
+    logic [ROW_WIDTH-1:0] word = '0;
+    word[EOS_QUEUED_LSB +: 7] = 7'(queued);
+    word[EOS_SYMBOL_DROPPED] = dropped;
+    word[EOS_ENABLE_OFF] = !enable;
+    return word;
+  endfunction
+
+  // EXPECTED TRANSFERS
+  typedef struct packed {
+    logic                 eos;
+    logic [1:0]           tag;
+    logic [ROW_WIDTH-1:0] data;
+  } transfer_t;
+
+  transfer_t expected [$];
+  int        errors = 0;
+  int        received = 0;
+
+  function automatic void expect_symbol(logic [1:0] tag, bit enable);
+    for (int k = BLOCKER_BIN - 4; k <= BLOCKER_BIN + 4; k++)
+      if (!widened(k))
+        expected.push_back('{eos: 1'b0, tag: tag, data: row_word(k)});
+    expected.push_back('{eos: 1'b1, tag: tag, data: end_word(ROWS_PER_SYMBOL, 1'b0, enable)});
+  endfunction
+
+  function automatic void expect_dropped(logic [1:0] tag, bit enable);
+    expected.push_back('{eos: 1'b1, tag: tag, data: end_word(0, 1'b1, enable)});
+  endfunction
+
+  // ROW LINK
+  // Ready follows the top's station and drops for the cycle after every transfer. It also
+  // stays low in every fifth cycle, so that a transfer has to wait with its valid high.
+  // Ready is set on the falling edge, and a transfer takes place on the next rising edge.
+  int        cycle = -RESET_CYCLES;
+  bit        taken = 1'b0;
+  bit        holding = 1'b0;
+  transfer_t held;
+  transfer_t want;
+
+  always @(negedge clk) begin
+    cycle <= cycle + 1;
+    row_ready = rst_n && !taken && (cycle % 5 != 0);
+
+    if (holding && (!row_valid || {row_eos, row_tag, row_data} != held)) begin
+      $error("cycle %0d: row link changed before its transfer", cycle);
+      errors++;
+    end
+    holding = rst_n && row_valid && !row_ready;
+    held = {row_eos, row_tag, row_data};
+
+    taken = row_valid && row_ready;
+    if (taken) begin
+      received++;
+      if (expected.size() == 0) begin
+        $error("cycle %0d: unexpected transfer eos %0b tag %0d data %h", cycle, row_eos,
+               row_tag, row_data);
+        errors++;
+      end else begin
+        want = expected.pop_front();
+        if ({row_eos, row_tag, row_data} != want) begin
+          $error("cycle %0d: transfer %0d is eos %0b tag %0d data %h, expected eos %0b tag %0d data %h",
+                 cycle, received, row_eos, row_tag, row_data, want.eos, want.tag, want.data);
+          errors++;
+        end else if (row_eos)
+          $display("cycle %0d: end of tag %0d, fields %h", cycle, row_tag, row_data[22:0]);
+      end
+    end
+  end
+
+  // STIMULUS
+  // The lane samples the enable with the start, so the enable is inverted in the symbol's
+  // later cycles and between symbols.
+  task automatic send_symbol(logic [1:0] tag, bit enable, int length);
+    for (int n = 0; n < length; n++) begin
+      in_valid <= 1'b1;
+      in_sos <= n == 0;
+      in_tag <= tag;
+      in_bin <= bin_word(n);
+      cfg_enable <= (n == 0) ? enable : !enable;
+      @(negedge clk);
+    end
+    in_valid <= 1'b0;
+    in_sos <= 1'b0;
+    cfg_enable <= !enable;
+  endtask
+
+  task automatic idle(int cycles);
+    repeat (cycles) @(negedge clk);
+  endtask
+
+  // The symbol of tag 1 waits 6,400 cycles for a kernel that never comes, and that of tag 2
+  // waits behind it. Both halves are therefore busy when tags 3 and 0 start, and those two
+  // symbols are dropped.
+  initial begin : run
+    // The lane's own assertions hold only once the reset has reached every register, and
+    // the lane may start from any state.
+    $assertoff;
+    @(negedge clk);
+    idle(RESET_CYCLES);
+    $asserton;
+    rst_n <= 1'b1;
+    idle(4);
+
+    expect_symbol(2'd1, 1'b1);
+    send_symbol(2'd1, 1'b1, BINS);
+    idle(32);
+    expect_symbol(2'd2, 1'b0);
+    send_symbol(2'd2, 1'b0, BINS);
+    idle(32);
+    expect_dropped(2'd3, 1'b0);
+    send_symbol(2'd3, 1'b0, 1);
+    idle(32);
+    expect_dropped(2'd0, 1'b1);
+    send_symbol(2'd0, 1'b1, 1);
+
+    while (expected.size() != 0 && cycle < MAX_CYCLES)
+      @(negedge clk);
+    idle(SETTLE_CYCLES);
+
+    if (expected.size() != 0) begin
+      $error("cycle %0d: %0d transfers missing, the next eos %0b tag %0d", cycle,
+             expected.size(), expected[0].eos, expected[0].tag);
+      errors++;
+    end
+    $display("%0d transfers received", received);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+      $finish;
+    end else begin
+      $display("%0d errors", errors);
+      $display("BENCH FAIL");
+      $fatal(0);
+    end
+  end
+
+endmodule
