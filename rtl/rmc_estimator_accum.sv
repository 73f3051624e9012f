// Accumulation passes over the 35 Gram and cross entries, one entry a cycle.
module rmc_estimator_accum (
  input  logic         clk,
  input  logic         rst,          // synchronous, active high
  input  logic         scan_en,

  // PASS CONTROL
  input  logic         start,        // rows taken this cycle
  input  logic [3:0]   lane_mask,    // links in the pass, with start
  input  logic [255:0] row0,
  input  logic [255:0] row1,
  input  logic [255:0] row2,
  input  logic [255:0] row3,
  input  logic         flags_clear,  // a tag opens
  output logic         next_ok,      // rows can be taken next cycle
  output logic         busy,         // pass or pipeline running
  output logic [34:0]  flags,        // first-write flags

  // STORE
  output logic         mem_read,
  output logic [5:0]   mem_read_address,
  input  logic [39:0]  mem_read_re,
  input  logic [39:0]  mem_read_im,
  output logic         mem_write,
  output logic [5:0]   mem_write_address,
  output logic [39:0]  mem_write_re,
  output logic [39:0]  mem_write_im
);

  localparam int LAST_ENTRY = 34;

  // CONTROL
  // Entries 0 to 27 walk the upper Gram triangle row by row, and entries 28 to 34 pair each x_j with r.
  // Operand x_j sits in row slot 1 + j and r in slot 0.
  logic       s0_active;
  logic [5:0] s0_entry;
  logic [2:0] s0_j;           // x index of u
  logic [2:0] s0_l;           // x index of v, 7 for r
  logic [3:0] mask_q;
  logic       op_valid, p1_valid, p2_valid, p3_valid, w_valid;
  logic [5:0] op_entry, p1_entry, p2_entry, p3_entry, w_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_active <= 1'b0;
      s0_entry  <= '0;
      s0_j      <= '0;
      s0_l      <= '0;
      mask_q    <= '0;
    end else if (start) begin
      s0_active <= 1'b1;
      s0_entry  <= '0;
      s0_j      <= '0;
      s0_l      <= '0;
      mask_q    <= lane_mask;
    end else if (s0_active) begin
      s0_entry <= s0_entry + 6'd1;
      if (s0_entry == 6'(LAST_ENTRY)) begin
        s0_active <= 1'b0;
      end else if (s0_entry == 6'd27) begin
        s0_j <= 3'd0;
        s0_l <= 3'd7;
      end else if (s0_entry > 6'd27) begin
        s0_j <= s0_j + 3'd1;
      end else if (s0_l == 3'd6) begin
        s0_j <= s0_j + 3'd1;
        s0_l <= s0_j + 3'd1;
      end else begin
        s0_l <= s0_l + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      w_valid  <= 1'b0;
    end else begin
      op_valid <= s0_active;
      p1_valid <= op_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      w_valid  <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_entry <= s0_entry;
    p1_entry <= op_entry;
    p2_entry <= p1_entry;
    p3_entry <= p2_entry;
    w_entry  <= p3_entry;
  end

  // The next take is allowed in the cycle of entry 34, so that the next pass follows this one without a gap.
  assign next_ok = !s0_active || s0_entry >= 6'(LAST_ENTRY - 1);
  assign busy    = s0_active || op_valid || p1_valid || p2_valid || p3_valid || w_valid;

  // First-write flags
  always_ff @(posedge clk) begin
    if (rst || flags_clear) begin
      flags <= '0;
    end else if (p3_valid) begin
      flags[p3_entry] <= 1'b1;
    end
  end

  logic [63:0] flags_wide;
  assign flags_wide = 64'(flags);

  // GATED CLOCK
  logic gclk;
  rmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (s0_active || op_valid || p1_valid || p2_valid || p3_valid),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // OPERAND SELECT
  logic [255:0] rows [4];
  assign rows[0] = row0;
  assign rows[1] = row1;
  assign rows[2] = row2;
  assign rows[3] = row3;

  logic signed [15:0] u_re_q [4], u_im_q [4], v_re_q [4], v_im_q [4];
  logic signed [32:0] lane_re [4], lane_im [4];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic [31:0] slot [8];
    logic [31:0] u_slot, v_slot;
    for (genvar s = 0; s < 8; s++) begin : g_slot
      assign slot[s] = rows[n][32 * s +: 32];
    end
    always_comb begin
      u_slot = slot[s0_j + 3'd1];
      v_slot = slot[s0_l + 3'd1];      // s0_l = 7 (r) wraps to slot 0
      if (!mask_q[n]) begin
        u_slot = '0;
        v_slot = '0;
      end
    end

    always_ff @(posedge gclk) begin
      u_re_q[n] <= u_slot[31:16];
      u_im_q[n] <= u_slot[15:0];
      v_re_q[n] <= v_slot[31:16];
      v_im_q[n] <= v_slot[15:0];
    end

    rmc_estimator_cmul u_cmul (
      .clk  (gclk),
      .u_re (u_re_q[n]),
      .u_im (u_im_q[n]),
      .v_re (v_re_q[n]),
      .v_im (v_im_q[n]),
      .re   (lane_re[n]),
      .im   (lane_im[n])
    );
  end

  // LANE SUM AND STORE READ
  logic signed [34:0] sum_re_q, sum_im_q;
  always_ff @(posedge gclk) begin
    sum_re_q <= 35'(lane_re[0]) + 35'(lane_re[1]) + 35'(lane_re[2]) + 35'(lane_re[3]);
    sum_im_q <= 35'(lane_im[0]) + 35'(lane_im[1]) + 35'(lane_im[2]) + 35'(lane_im[3]);
  end

  assign mem_read         = p2_valid;
  assign mem_read_address = p2_entry;

  // ADD AND WRITE
  // An entry is written two cycles after its read and read again at least 33 cycles later, so there is no forwarding.
  logic [39:0] new_re, new_im;
  always_comb begin
    new_re = 40'($signed(sum_re_q));
    new_im = 40'($signed(sum_im_q));
    if (flags_wide[p3_entry]) begin
      new_re = new_re + mem_read_re;
      new_im = new_im + mem_read_im;
    end
  end

  logic [39:0] w_re_q, w_im_q;
  always_ff @(posedge gclk) begin
    w_re_q <= new_re;
    w_im_q <= new_im;
  end

  assign mem_write         = w_valid;
  assign mem_write_address = w_entry;
  assign mem_write_re      = w_re_q;
  assign mem_write_im      = w_im_q;

endmodule
