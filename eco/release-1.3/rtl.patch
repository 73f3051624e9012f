diff --git a/rtl/rmc_lane_convolver.sv b/rtl/rmc_lane_convolver.sv
index 24bd677..af720f3 100644
--- a/rtl/rmc_lane_convolver.sv
+++ b/rtl/rmc_lane_convolver.sv
@@ -27,25 +27,43 @@ module rmc_lane_convolver
   localparam int GROUP_BITS = $clog2(GROUPS);
 
   // WINDOW
-  // Position j holds bin k + 3 - j, the bin that tap j multiplies.
+  // Position j holds bin k + 3 - j, the bin that tap j multiplies. Its mask bit needs the
+  // flag of the bin after it, so the window moves one cycle after the shift that flags bin
+  // k + 4, with that bin waiting in the lead.
+  logic                  advance;
   logic                  window_clk;
+  logic [2:0]            flagged;  // bins k + 4 down to k + 2
+  logic [31:0]           lead_bin;
   logic [TAPS-1:0][29:0] window_bin;
   logic [TAPS-1:0]       window_blocker;
   logic [CENTRE:0][1:0]  window_type;
   logic                  window_first;
   logic                  window_last;
 
+  always_ff @(posedge clk)
+    if (!reset_n)
+      advance <= 1'b0;
+    else
+      advance <= shift;
+
+  always_ff @(posedge clk)
+    if (shift)
+      flagged <= {flagged[1:0], shift_blocker};
+
   rmc_clock_gate u_window_gate (
     .clk         (clk),
-    .enable      (shift),
+    .enable      (advance),
     .test_enable (scan_en),
     .gated_clk   (window_clk)
   );
 
+  // The bin and its marks are read one cycle after the shift, because the feed holds them
+  // until it selects the next bin.
   always_ff @(posedge window_clk) begin
-    window_bin <= {window_bin[TAPS-2:0], shift_bin[29:0]};
-    window_blocker <= {window_blocker[TAPS-2:0], shift_blocker};
-    window_type <= {window_type[CENTRE-1:0], shift_bin[31:30]};
+    lead_bin <= shift_bin;
+    window_bin <= {window_bin[TAPS-2:0], lead_bin[29:0]};
+    window_blocker <= {window_blocker[TAPS-2:0], |flagged};
+    window_type <= {window_type[CENTRE-1:0], lead_bin[31:30]};
     window_first <= shift_first;
     window_last <= shift_last;
   end
@@ -62,7 +80,7 @@ module rmc_lane_convolver
     if (!reset_n) begin
       running <= 1'b0;
       group <= '0;
-    end else if (shift) begin
+    end else if (advance) begin
       running <= shift_output;
       group <= '0;
     end else if (running) begin
diff --git a/rtl/rmc_lane_input.sv b/rtl/rmc_lane_input.sv
index 7402d08..c73f2ba 100644
--- a/rtl/rmc_lane_input.sv
+++ b/rtl/rmc_lane_input.sv
@@ -22,9 +22,9 @@ module rmc_lane_input
   output logic [1:0][29:0]     half_threshold,
   output logic [1:0]           half_enable,
   output logic                 element_valid,
-  output logic                 element_held,       // bins 0 to 5
+  output logic                 element_held,       // bins 0 to 7
   output logic [2:0]           element_slot,
-  output logic                 element_load,       // bin 6
+  output logic                 element_load,       // bin 8
   output logic                 element_last,       // bin 4095
   output logic [29:0]          element_bin,
   output logic [31:0]          element_residual,
@@ -199,9 +199,9 @@ module rmc_lane_input
   );
 
   always_ff @(posedge element_clk) begin
-    element_held <= index < BIN_BITS'(TAPS - 1);
+    element_held <= index < BIN_BITS'(TAPS + 1);
     element_slot <= index[2:0];
-    element_load <= index == BIN_BITS'(TAPS - 1);
+    element_load <= index == BIN_BITS'(TAPS + 1);
     element_last <= index == BIN_BITS'(BINS - 1);
     element_bin <= port_bin[29:0];
     element_residual <= residual;
diff --git a/rtl/rmc_lane_output.sv b/rtl/rmc_lane_output.sv
index fc8c5b0..e4c3363 100644
--- a/rtl/rmc_lane_output.sv
+++ b/rtl/rmc_lane_output.sv
@@ -32,7 +32,7 @@ module rmc_lane_output
   localparam logic [1:0] FILLING = 2'd1;
   localparam logic [1:0] WAITING = 2'd2;
   localparam logic [1:0] SENDING = 2'd3;
-  localparam int FEED_BINS = BINS + TAPS - 1;  // bins 4093 to 4095, 0 to 4095, then 0 to 2
+  localparam int FEED_BINS = BINS + TAPS + 1;  // bins 4092 to 4095, 0 to 4095, then 0 to 3
   localparam int FEED_BITS = $clog2(FEED_BINS);
   localparam int PHASE_BITS = $clog2(BIN_INTERVAL);
   localparam int DEADLINE_BITS = $clog2(KERNEL_WAIT);
@@ -103,7 +103,7 @@ module rmc_lane_output
       last_complete <= complete_half;
 
   // FEED SCHEDULE
-  // The feed runs from bin 4093 round to bin 2, one bin every BIN_INTERVAL cycles.
+  // The feed runs from bin 4092 round to bin 3, one bin every BIN_INTERVAL cycles.
   logic                  issuing;
   logic                  use_taps;
   logic [PHASE_BITS-1:0] phase;
@@ -114,7 +114,7 @@ module rmc_lane_output
 
   assign start_any = |start;
   assign select = issuing & (phase == '0);
-  assign feed_index = BIN_BITS'(feed_count) - BIN_BITS'(TAPS / 2);
+  assign feed_index = BIN_BITS'(feed_count) - BIN_BITS'(TAPS / 2 + 1);
 
   always_ff @(posedge clk)
     if (!reset_n) begin
@@ -175,8 +175,8 @@ module rmc_lane_output
 
   always_ff @(posedge feed_clk) begin
     feed_bin <= buffer_word[32*feed_index[1:0] +: 32];
-    feed_output <= feed_count >= FEED_BITS'(TAPS - 1);
-    feed_first <= feed_count == FEED_BITS'(TAPS - 1);
+    feed_output <= feed_count >= FEED_BITS'(TAPS + 1);
+    feed_first <= feed_count == FEED_BITS'(TAPS + 1);
     feed_last <= feed_count == FEED_BITS'(FEED_BINS - 1);
   end
 
diff --git a/rtl/rmc_lane_rows.sv b/rtl/rmc_lane_rows.sv
index 81625b0..578a9f4 100644
--- a/rtl/rmc_lane_rows.sv
+++ b/rtl/rmc_lane_rows.sv
@@ -29,7 +29,7 @@ module rmc_lane_rows
   output logic [ROW_WIDTH-1:0] push_data
 );
 
-  localparam int HELD = TAPS - 1;    // bins 0 to 5, kept for the wrap rows
+  localparam int HELD = TAPS;        // bins 0 to 6, kept for the first window and the wrap rows
   localparam int CENTRE = TAPS / 2;
 
   // FLAG STAGE
@@ -68,19 +68,104 @@ module rmc_lane_rows
     stage_blocker <= element_blocker;
   end
 
-  // One word holds the blocker value or the residual, because a flagged bin is only
-  // ever a neighbour and an unflagged one only a centre.
-  logic [31:0] stage_value;
+  function automatic logic [31:0] extend(input logic [29:0] bin);
+    return {16'($signed(bin[29:15])), 16'($signed(bin[14:0]))};
+  endfunction
+
+  // LEAD BIN
+  // A bin's mask bit needs the flag of the bin after it, so every bin waits here with both
+  // its value and its residual until the next one is flagged.
+  logic        lead_clk;
+  logic [29:0] lead_bin;
+  logic [31:0] lead_residual;
+  logic        lead_observed;
+  logic        lead_flagged;
+  logic        trail_flagged;  // the bin before the lead
+
+  rmc_clock_gate u_lead_gate (
+    .clk         (clk),
+    .enable      (stage_valid),
+    .test_enable (scan_en),
+    .gated_clk   (lead_clk)
+  );
+
+  always_ff @(posedge lead_clk) begin
+    lead_bin <= stage_bin;
+    lead_residual <= stage_residual;
+    lead_observed <= stage_observed;
+    lead_flagged <= stage_blocker;
+    trail_flagged <= lead_flagged;
+  end
+
+  // WRAP REPLAY
+  // After bin 4095 the window takes bins 4095 and 0 to 6 again, one a step. Bin 4095 comes
+  // from the lead in step 0, before the next symbol's bin 0 can replace it, and the kept
+  // bins serve two symbols, because the next symbol's bin n is kept when its bin n + 1
+  // arrives, no earlier than step n + 1, which reads it.
+  logic       replay;
+  logic [2:0] replay_step;
+
+  always_ff @(posedge clk)
+    if (!reset_n) begin
+      replay <= 1'b0;
+      replay_step <= '0;
+    end else if (stage_valid & stage_last) begin
+      replay <= 1'b1;
+      replay_step <= '0;
+    end else if (replay) begin
+      replay <= replay_step != 3'(HELD);
+      replay_step <= replay_step + 1'b1;
+    end
+
+  // FIRST BIN
+  // Bin 0's mask bit needs bin 4095's flag, so bin 0 keeps both words until the wrap.
+  logic        first_clk;
+  logic [29:0] first_bin;
+  logic [31:0] first_residual;
+  logic        first_observed;
+  logic        first_flagged;
+  logic        second_flagged;  // bin 1
+  logic        last_flagged;    // bin 4095
+  logic        first_masked;
+
+  rmc_clock_gate u_first_gate (
+    .clk         (clk),
+    .enable      (stage_valid & stage_held & (stage_slot == 3'd1)),
+    .test_enable (scan_en),
+    .gated_clk   (first_clk)
+  );
+
+  always_ff @(posedge first_clk) begin
+    first_bin <= lead_bin;
+    first_residual <= lead_residual;
+    first_observed <= lead_observed;
+    first_flagged <= lead_flagged;
+    second_flagged <= stage_blocker;
+  end
+
+  always_ff @(posedge clk)
+    if (stage_valid & stage_last)
+      last_flagged <= stage_blocker;
+
+  assign first_masked = last_flagged | first_flagged | second_flagged;
 
-  assign stage_value = stage_blocker ? {16'($signed(stage_bin[29:15])), 16'($signed(stage_bin[14:0]))}
-                                     : stage_residual;
+  // LEAD MASK BIT
+  // One word holds the blocker value or the residual, because a bin in the mask is only
+  // ever a neighbour and one outside it only a centre.
+  logic        next_flagged;
+  logic        lead_masked;
+  logic [31:0] lead_word;
+
+  assign next_flagged = (replay && replay_step == '0) ? first_flagged : stage_blocker;
+  assign lead_masked = trail_flagged | lead_flagged | next_flagged;
+  assign lead_word = lead_masked ? extend(lead_bin) : lead_residual;
 
   // HELD BINS
-  logic [HELD-1:0][31:0] held_value;
-  logic [HELD-1:0]       held_blocker;
-  logic [HELD-1:0]       held_observed;
+  logic [HELD-1:1][31:0] held_value;
+  logic [HELD-1:1]       held_blocker;
+  logic [HELD-1:1]       held_observed;
 
-  for (genvar slot = 0; slot < HELD; slot++) begin : g_held
+  for (genvar slot = 1; slot < HELD; slot++) begin : g_held
     logic        held_clk;
     logic [31:0] slot_value;
     logic        slot_blocker;
@@ -88,15 +173,15 @@ module rmc_lane_rows
 
     rmc_clock_gate u_gate (
       .clk         (clk),
-      .enable      (stage_valid & stage_held & (stage_slot == slot)),
+      .enable      (stage_valid & stage_held & (stage_slot == 3'(slot + 1))),
       .test_enable (scan_en),
       .gated_clk   (held_clk)
     );
 
     always_ff @(posedge held_clk) begin
-      slot_value <= stage_value;
-      slot_blocker <= stage_blocker;
-      slot_observed <= stage_observed;
+      slot_value <= lead_word;
+      slot_blocker <= lead_masked;
+      slot_observed <= lead_observed;
     end
 
     assign held_value[slot] = slot_value;
@@ -104,27 +189,9 @@ module rmc_lane_rows
     assign held_observed[slot] = slot_observed;
   end
 
-  // WRAP REPLAY
-  // After bin 4095 the held bins enter the window as bins 4096 to 4101. One set of slots
-  // serves two symbols, because the next symbol's bin n lands in slot n no earlier than
-  // the step that reads it.
-  logic       replay;
-  logic [2:0] replay_step;
-
-  always_ff @(posedge clk)
-    if (!reset_n) begin
-      replay <= 1'b0;
-      replay_step <= '0;
-    end else if (stage_valid & stage_last) begin
-      replay <= 1'b1;
-      replay_step <= '0;
-    end else if (replay) begin
-      replay <= replay_step != 3'(HELD - 1);
-      replay_step <= replay_step + 1'b1;
-    end
-
   // WINDOW
-  // Position 0 holds bin k+3 and position 6 bin k-3. Bin 6 loads the whole window from the held bins.
+  // Position 0 holds bin k+3 and position 6 bin k-3. Bin 8 loads positions 1 to 6 from the
+  // held bins while bin 7 enters from the lead.
   logic                  window_clk;
   logic                  window_update;
   logic                  window_load;
@@ -138,11 +205,16 @@ module rmc_lane_rows
   assign window_update = replay | (stage_valid & !stage_held);
   assign window_load = stage_valid & stage_load;
   always_comb begin
-    entry_value = stage_value;
-    entry_blocker = stage_blocker;
-    entry_observed = stage_observed;
-    for (int slot = 0; slot < HELD; slot++)
-      if (replay && replay_step == 3'(slot)) begin
+    entry_value = lead_word;
+    entry_blocker = lead_masked;
+    entry_observed = lead_observed;
+    if (replay && replay_step == 3'd1) begin
+      entry_value = first_masked ? extend(first_bin) : first_residual;
+      entry_blocker = first_masked;
+      entry_observed = first_observed;
+    end
+    for (int slot = 1; slot < HELD; slot++)
+      if (replay && replay_step == 3'(slot + 1)) begin
         entry_value = held_value[slot];
         entry_blocker = held_blocker[slot];
         entry_observed = held_observed[slot];
@@ -170,7 +242,7 @@ module rmc_lane_rows
   end
 
   logic state_valid;  // the window holds a centre bin to test
-  logic state_last;   // row 2, the last of a complete symbol
+  logic state_last;   // row 3, the last of a complete symbol
 
   always_ff @(posedge clk)
     if (!reset_n) begin
@@ -178,14 +250,14 @@ module rmc_lane_rows
       state_last <= 1'b0;
     end else begin
       state_valid <= window_update;
-      state_last <= replay & (replay_step == 3'(HELD - 1));
+      state_last <= replay & (replay_step == 3'(HELD));
     end
 
   // START EVENTS
-  // A start reaches this point eight cycles after the input stage took it, which is after
+  // A start reaches this point ten cycles after the input stage took it, which is after
   // the previous symbol's last wrap row and before the new symbol's first row. A dropped
   // start waits one cycle more to keep its end clear of a wrap that ends then.
-  localparam int EVENT_DELAY = 7;
+  localparam int EVENT_DELAY = 9;
 
   logic [EVENT_DELAY-1:0][2:0] event_kind;   // {take, cut, dropped}
   logic [EVENT_DELAY-1:0][3:0] event_info;   // {tag, enable off, late}
