// Clock, shift pattern and verdict shared by the scan shift checks of every level.
module scan_shift_harness #(
  parameter int CHAINS = 1,
  parameter int LENGTH [CHAINS] = '{default: 1},    // cycles from scan_in to scan_out
  parameter bit INVERT [CHAINS] = '{default: 1'b0}  // odd number of inverting hops
) (
  output logic              clk,
  output logic              rst_n,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 0.941ns;
  localparam int COMPARED = 64;  // bits compared at the longest chain
  localparam int FIT_MINIMUM = 16;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  localparam int LAST_CYCLE = longest() + COMPARED - 1;

  bit   pattern  [CHAINS][LAST_CYCLE + 1];
  logic received [CHAINS][LAST_CYCLE + 1];
  int   cycle;
  int   failed = 0;

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge. After rising edge k the last
  // flop of a chain of length L holds bit k - L of what went in.
  initial begin
    foreach (pattern[chain, index])
      pattern[chain][index] = 1'($urandom);

    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    cycle = 0;
    drive();
    #(PERIOD / 4) sample();
    #(PERIOD / 4);
    while (cycle < LAST_CYCLE) begin
      clk = 1'b1;
      cycle++;
      #(PERIOD / 2) clk = 1'b0;
      sample();
      drive();
      #(PERIOD / 2);
    end
    verdict();
  end

  function automatic void drive();
    foreach (pattern[chain])
      scan_in[chain] = pattern[chain][cycle];
  endfunction

  function automatic void sample();
    foreach (received[chain])
      received[chain][cycle] = scan_out[chain];
  endfunction

  // JUDGING
  function automatic logic expected(int chain, int at, int length, bit invert);
    return pattern[chain][at - length] ^ invert;
  endfunction

  // The shortest length and polarity that explain every bit received after it, over at least
  // FIT_MINIMUM bits. Only for the report.
  function automatic string fit(int chain);
    for (int length = 0; length <= LAST_CYCLE + 1 - FIT_MINIMUM; length++)
      for (int invert = 0; invert < 2; invert++) begin
        bit fits = 1'b1;
        for (int at = length; at <= LAST_CYCLE && fits; at++)
          fits = received[chain][at] === expected(chain, at, length, invert[0]);
        if (fits)
          return $sformatf("fits length %0d, %s", length, invert ? "inverted" : "not inverted");
      end
    return "fits no length";
  endfunction

  function automatic void judge(int chain);
    int    known_from = 0;
    int    wrong = 0;
    int    unknown = 0;
    int    first = -1;
    string result;

    for (int at = 0; at <= LAST_CYCLE; at++)
      if ($isunknown(received[chain][at]))
        known_from = at + 1;

    for (int at = LENGTH[chain]; at <= LAST_CYCLE; at++) begin
      logic value = received[chain][at];
      if ($isunknown(value))
        unknown++;
      else if (value !== expected(chain, at, LENGTH[chain], INVERT[chain]))
        wrong++;
      else
        continue;
      if (first < 0)
        first = at;
    end

    if (first < 0)
      result = "pass";
    else begin
      failed++;
      result = $sformatf("FAIL first mismatch cycle %0d (bit %0d): expected %b, got %b; %0d wrong, %0d unknown; %s",
                         first, first - LENGTH[chain], expected(chain, first, LENGTH[chain], INVERT[chain]),
                         received[chain][first], wrong, unknown, fit(chain));
    end
    $display("%5d  %6d  %8s  %8d  %10d  %s", chain, LENGTH[chain], INVERT[chain] ? "yes" : "no",
             LAST_CYCLE + 1 - LENGTH[chain], known_from, result);
  endfunction

  // VERDICT
  function automatic void verdict();
    $display("scan shift of %0d chains over %0d cycles", CHAINS, LAST_CYCLE);
    $display("chain  length  inverted  compared  known from  result");
    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("%0d of %0d chains fail", failed, CHAINS);
      $display("SCAN FAIL");
      $fatal(1, "scan shift mismatch");
    end
  endfunction

endmodule
