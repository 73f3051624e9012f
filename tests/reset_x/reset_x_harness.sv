// Clock, reset and verdict shared by the four-state reset checks of every level.
module reset_x_harness #(
  parameter int JUDGE_FROM = 2   // first cycle in which the reset has reached the outputs
) (
  output logic clk,
  output logic rst_n,
  output int   cycle
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 0.941ns;
  localparam int RESET_CYCLES = 16;
  localparam int LAST_CYCLE = RESET_CYCLES + 48;
  localparam int PRINT_LIMIT = 20;

  // The testbench judges its outputs on every sample: once before the first clock edge, then
  // on each falling edge, where cycle counts the rising edges so far.
  event sample;

  int    errors = 0;
  int    judged = 0;
  int    unknown_at_start = 0;
  string unknown_data = "";

  // CLOCK AND RESET
  // rst_n is low for the first RESET_CYCLES rising edges and rises on the falling edge after.
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    cycle = 0;
    #(PERIOD / 4);
    ->sample;
    while (cycle < LAST_CYCLE) begin
      #(PERIOD / 4) clk = 1'b1;
      cycle++;
      #(PERIOD / 2) clk = 1'b0;
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      ->sample;
      #(PERIOD / 4);
    end
    #(PERIOD / 4) verdict();
  end

  // JUDGING
  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // A control output must be known from JUDGE_FROM on. Before the first edge it is only counted,
  // to show that the run starts from unknown values.
  function automatic void control(string name, logic [31:0] value);
    if (cycle == 0) begin
      if ($isunknown(value))
        unknown_at_start++;
    end else if (cycle >= JUDGE_FROM) begin
      judged++;
      if ($isunknown(value))
        fail($sformatf("%s is unknown", name));
    end
  endfunction

  // A valid or ready output must also be low for the rest of the reset.
  function automatic void low_in_reset(string name, logic value);
    control(name, 32'(value));
    if (cycle >= JUDGE_FROM && cycle <= RESET_CYCLES && value === 1'b1)
      fail($sformatf("%s is high in reset", name));
  endfunction

  // A data output is judged only in cycles in which its qualifier is high, and is listed when it
  // is still unknown at the end.
  function automatic void data(string name, logic qualifier, logic [255:0] value);
    if (cycle >= JUDGE_FROM && qualifier === 1'b1) begin
      judged++;
      if ($isunknown(value))
        fail($sformatf("%s has unknown bits while qualified", name));
    end
    if (cycle == LAST_CYCLE && $isunknown(value))
      unknown_data = {unknown_data, " ", name};
  endfunction

  // VERDICT
  function automatic void verdict();
    if (unknown_at_start == 0)
      fail("no control output was unknown before the first edge, so the run did not start from X");
    $display("control outputs judged from cycle %0d to %0d, %0d samples", JUDGE_FROM, LAST_CYCLE,
             judged);
    $display("data outputs unknown at the end (not judged):%s",
             unknown_data == "" ? " none" : unknown_data);
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("XCHECK FAIL");
      $fatal(1, "unknown control outputs after reset");
    end
  endfunction

endmodule
