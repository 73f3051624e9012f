// Pivot check and iterative reciprocal square root on the solver's multiplier.
module rmc_estimator_rsqrt (
  input  logic               clk,
  input  logic               gclk,       // datapath clock
  input  logic               rst,        // synchronous, active high
  input  logic               go,         // the pivot d is on d_in
  input  logic signed [31:0] d_in,
  input  logic        [26:0] thr,
  /* verilator lint_off UNUSEDSIGNAL */  // bits 47:22 carry every result
  input  logic signed [57:0] product,    // multiplier output register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               busy,
  output logic               claim,      // owns the operand register next cycle
  output logic               own,        // owns the operand register now
  output logic signed [31:0] a,
  output logic signed [25:0] b,
  output logic               fail,       // one cycle, d <= 0 or d < thr
  output logic               done,       // one cycle, y and shift valid
  output logic        [22:0] y,
  output logic        [4:0]  shift
);

  typedef enum logic [1:0] {R_IDLE, R_PREP, R_RUN} rstate_t;
  rstate_t    state;
  logic [1:0] phase;   // 0 while operands are registered
  logic [3:0] step;    // product 0 to 11, then 12 at done

  // DATAPATH
  logic signed [31:0] d_q;
  logic        [23:0] big_d_q;
  logic        [22:0] y_q;
  logic        [4:0]  shift_q;

  // Seed and even exponent, used only for d > 0
  logic [5:0]         bitlen_d;
  logic signed [6:0]  e_even;
  /* verilator lint_off UNUSEDSIGNAL */  // D < 2^24
  logic [31:0]        d_norm;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0]        seed;
  always_comb begin
    bitlen_d = '0;
    for (int i = 0; i < 31; i++) begin
      if (d_q[i]) bitlen_d = 6'(i + 1);
    end
    e_even = (7'sd24 - $signed({1'b0, bitlen_d})) & ~7'sd1;
    if (e_even >= 0) d_norm = 32'(d_q) << e_even;
    else             d_norm = 32'(d_q) >> (-e_even);
    case (d_norm[23:21])
      3'd2:    seed = 23'd7502999;
      3'd3:    seed = 23'd6341192;
      3'd4:    seed = 23'd5592405;
      3'd5:    seed = 23'd5058521;
      3'd6:    seed = 23'd4653163;
      default: seed = 23'd4331859;
    endcase
  end

  // Iteration results
  // For D in [2^22, 2^24) every intermediate stays below 2^47 and Y below 2^23, so the operands fit the 32 x 26 multiplier.
  logic [22:0] y_next;    // (Y * f) >> 23
  logic [25:0] t1;        // (Y * Y) >> 22
  logic [23:0] t2;        // (D * t1) >> 24
  assign y_next = product[45:23];
  assign t1     = product[47:22];
  assign t2     = product[47:24];

  always_ff @(posedge gclk) begin
    if (go) d_q <= d_in;
    if (state == R_PREP) begin
      big_d_q <= d_norm[23:0];
      y_q     <= seed;
      shift_q <= 5'(7'sd22 - (e_even >>> 1));
    end
    if (state == R_RUN && phase == 2'd0 && step != 4'd0 && step % 3 == 0) y_q <= y_next;
  end

  // CONTROL
  logic pivot_bad;
  assign pivot_bad = d_q <= 0 || $signed({1'b0, d_q}) < $signed({6'd0, thr});

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= R_IDLE;
      phase <= '0;
      step  <= '0;
    end else begin
      case (state)
        R_IDLE: if (go) state <= R_PREP;
        R_PREP: begin
          state <= pivot_bad ? R_IDLE : R_RUN;
          phase <= '0;
          step  <= '0;
        end
        R_RUN: begin
          if (phase == 2'd0 && step == 4'd12) begin
            state <= R_IDLE;
          end else if (phase == 2'd2) begin
            phase <= '0;
            step  <= step + 4'd1;
          end else begin
            phase <= phase + 2'd1;
          end
        end
        default: state <= R_IDLE;
      endcase
    end
  end

  // The twelve products run back to back, each three cycles from its operand register to the next.
  // The unit claims the shared operand register one cycle ahead, and the solver leaves that cycle free.
  assign busy  = state != R_IDLE;
  assign claim = state == R_PREP || (state == R_RUN && phase == 2'd2 && step < 4'd11);
  assign own   = state == R_RUN && phase == 2'd0 && step < 4'd12;
  assign fail  = state == R_PREP && pivot_bad;
  assign done  = state == R_RUN && phase == 2'd0 && step == 4'd12;
  assign y     = y_next;
  assign shift = shift_q;

  // MULTIPLIER OPERANDS
  always_comb begin
    case (step % 3)
      4'd0: begin                              // Y * Y
        a = step == 4'd0 ? 32'(y_q) : 32'(y_next);
        b = step == 4'd0 ? 26'(y_q) : 26'(y_next);
      end
      4'd1: begin                              // D * t1
        a = 32'(big_d_q);
        b = t1;
      end
      default: begin                           // Y * (3 * 2^22 - t2)
        a = 32'sd12582912 - 32'(t2);
        b = 26'(y_q);
      end
    endcase
  end

endmodule
