--- a/tb/rmc_tb.sv
+++ b/tb/rmc_tb.sv
@@ -29,10 +29,10 @@
   // tag closes on four ends with no row after the last bin and the symbol waits only for
   // its kernel: to the close, the solve, the broadcast, then the lane's read and multiply
   // pipeline with the top's output register.
-  localparam int END_TO_CLOSE = 17;
+  localparam int END_TO_CLOSE = 19;
   localparam int SOLVE_CYCLES = 745;
   localparam int BROADCAST_CYCLES = 3;
-  localparam int OUTPUT_PIPELINE = 11 + 7 * BIN_INTERVAL;
+  localparam int OUTPUT_PIPELINE = 12 + 9 * BIN_INTERVAL;
   localparam int KERNEL_FIRST_BIN = END_TO_CLOSE + SOLVE_CYCLES + BROADCAST_CYCLES
                                     + OUTPUT_PIPELINE;
 
