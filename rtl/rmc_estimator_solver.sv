// Regularized 7 x 7 complex Cholesky solver that turns the accumulated entries into taps.
module rmc_estimator_solver (
  input  logic         clk,
  input  logic         rst,          // synchronous, active high
  input  logic         scan_en,
  input  logic         start,        // one cycle at the close
  input  logic [15:0]  lambda,
  input  logic [34:0]  flags,        // first-write flags

  // STORE
  output logic         mem_read,
  output logic [5:0]   mem_read_address,
  input  logic [39:0]  mem_read_re,
  input  logic [39:0]  mem_read_im,
  output logic         mem_write_re,
  output logic         mem_write_im,
  output logic [5:0]   mem_write_address,
  output logic [39:0]  mem_write_data_re,
  output logic [39:0]  mem_write_data_im,

  // RESULT
  output logic         busy,         // from start to done
  output logic         done,         // one cycle
  output logic [223:0] taps,         // zero for a failed pivot or no rows
  output logic         pivot_failed,
  output logic         no_rows
);

  // ENCODINGS
  typedef enum logic [3:0] {
    P_IDLE, P_NMAX, P_NCALC, P_NPASS, P_FD, P_FL, P_FS, P_YS, P_YC, P_TS, P_TC,
    P_DRAIN, P_DONE
  } phase_t;

  localparam logic [1:0] K_MUL   = 2'd0;
  localparam logic [1:0] K_NMAX  = 2'd1;
  localparam logic [1:0] K_NPASS = 2'd2;

  localparam logic [1:0] A_RD_RE = 2'd0;
  localparam logic [1:0] A_P_RE  = 2'd1;
  localparam logic [1:0] A_P_IM  = 2'd2;

  localparam logic [2:0] B_RD_RE = 3'd0;
  localparam logic [2:0] B_P_IM  = 3'd1;
  localparam logic [2:0] B_Q_RE  = 3'd2;
  localparam logic [2:0] B_Q_IM  = 3'd3;
  localparam logic [2:0] B_Y     = 3'd4;
  localparam logic [2:0] B_C24   = 3'd5;

  localparam logic [2:0] D_ACC_RE = 3'd0;
  localparam logic [2:0] D_ACC_IM = 3'd1;
  localparam logic [2:0] D_SCL_RE = 3'd2;
  localparam logic [2:0] D_SCL_IM = 3'd3;
  localparam logic [2:0] D_RSQ    = 3'd4;

  // STORE ADDRESSES
  // The solve works in place. After normalization, L[i][j] (i > j) overwrites a[j][i] at the address of entry (j, i)
  // and y[j], and later t[j], overwrite c'[j]. An element holds its unscaled sum sat(z, 32) until its scale is written.
  // Address of upper-triangle entry (k, j), k <= j
  function automatic logic [5:0] idx(input logic [2:0] k, input logic [2:0] j);
    logic [5:0] base;
    case (k)
      3'd0:    base = 6'd0;
      3'd1:    base = 6'd6;
      3'd2:    base = 6'd11;
      3'd3:    base = 6'd15;
      3'd4:    base = 6'd18;
      3'd5:    base = 6'd20;
      default: base = 6'd21;
    endcase
    idx = base + 6'(j);
  endfunction

  function automatic logic [5:0] cross_addr(input logic [2:0] j);
    cross_addr = 6'd28 + 6'(j);
  endfunction

  // Multiplier operation tag
  typedef struct packed {
    logic       valid;
    logic [2:0] dst;
    logic       first;    // load the accumulator instead of adding
    logic       neg;      // subtract the product
    logic       last;     // last product, write the element
    logic       dreg;     // pivot sum for the root unit
    logic [5:0] waddr;
    logic       n26;      // scale saturates to 26 bits, else 32
    logic [2:0] jsel;     // pivot index of the scale, or of the pivot sum
    logic       tap;      // scale of t[j], also a tap
  } tag_t;

  // STATE
  // The operation at the sequencer position is decoded a cycle ahead into the cur register.
  // This keeps the stall test on registers alone, and issue only selects the next position and cur.
  typedef struct packed {
    phase_t     phase;
    logic [2:0] j;
    logic [2:0] i;
    logic [2:0] k;
    logic [2:0] pos;
    logic [5:0] cnt;
  } seq_t;

  typedef struct packed {
    logic       valid;    // an operation waits to issue
    logic       rd;       // reads the store at addr
    logic       cap_p;    // read data to hold register P
    logic       cap_q;    // read data to hold register Q
    logic       needy;    // needs Y of tag.jsel
    logic       setpend;  // starts the write of tag.waddr
    logic [1:0] kind;
    logic [1:0] asel;
    logic [2:0] bsel;
    logic [5:0] addr;
    tag_t       tag;
  } op_t;

  seq_t        sq;
  op_t         cur;
  logic [34:0] pending;
  logic [7:0]  y_valid;      // entry 7 unused
  logic [63:0] pending_wide, flags_wide;
  logic        failed;
  phase_t      phase;
  assign phase = sq.phase;

  // Lambda of the tag, taken at the close
  logic [15:0] lambda_q;
  always_ff @(posedge clk) begin
    if (start) lambda_q <= lambda;
  end

  // GATED CLOCK
  logic gclk;
  rmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase != P_IDLE),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // OPERATION DECODE
  function automatic op_t decode(input seq_t s);
    op_t o;
    logic [2:0] j, i, k, pos;
    j   = s.j;
    i   = s.i;
    k   = s.k;
    pos = s.pos;
    o = '0;
    o.kind      = K_MUL;
    o.asel      = A_RD_RE;
    o.bsel      = B_C24;
    o.tag.valid = 1'b1;
    o.tag.jsel  = j;
    case (s.phase)
      P_NMAX: begin
        o.valid = 1'b1;
        o.rd    = 1'b1;
        o.kind  = K_NMAX;
        o.addr  = idx(s.cnt[2:0], s.cnt[2:0]);
      end
      P_NPASS: begin
        o.valid     = 1'b1;
        o.rd        = 1'b1;
        o.kind      = K_NPASS;
        o.addr      = s.cnt;
        o.setpend   = 1'b1;
        o.tag.waddr = s.cnt;
      end
      // Pivot sum d_j = (a[j][j].re * 2^24 - sum |L[j][k]|^2) >> 24
      P_FD: begin
        o.valid    = 1'b1;
        o.tag.dst  = D_ACC_RE;
        o.tag.dreg = 1'b1;
        case (pos)
          3'd0: begin
            o.rd = 1'b1;  o.addr = idx(j, j);
            o.asel = A_RD_RE;  o.bsel = B_C24;
            o.tag.first = 1'b1;
            o.tag.last  = j == 3'd0;
          end
          3'd2: begin
            o.rd = 1'b1;  o.addr = idx(k, j);  o.cap_p = 1'b1;
            o.asel = A_RD_RE;  o.bsel = B_RD_RE;  o.tag.neg = 1'b1;
          end
          default: begin
            o.asel = A_P_IM;  o.bsel = B_P_IM;  o.tag.neg = 1'b1;
            o.tag.last = k + 3'd1 == j;
          end
        endcase
      end
      // The sum for L[i][j] is conj(a[j][i]) * 2^24 - sum L[i][k] * conj(L[j][k]), with P = L[i][k] and Q = L[j][k].
      // The sum for y[j] is c'[j] * 2^24 - sum L[j][k] * y[k], with P = y[k] and Q = L[j][k].
      // The sum for t[j] is y[j] * 2^24 - sum conj(L[k][j]) * t[k], with P = t[k], Q = L[k][j] and k from 6 down to j + 1.
      P_FL, P_YS, P_TS: begin
        o.valid = 1'b1;
        o.tag.waddr = s.phase == P_FL ? idx(j, i) : cross_addr(j);
        case (pos)
          3'd0: begin
            o.rd = 1'b1;  o.cap_p = 1'b1;
            o.addr = o.tag.waddr;
            o.asel = A_RD_RE;  o.bsel = B_C24;
            o.tag.dst = D_ACC_RE;  o.tag.first = 1'b1;
          end
          3'd1: begin
            o.asel = A_P_IM;  o.bsel = B_C24;
            o.tag.dst = D_ACC_IM;  o.tag.first = 1'b1;
            o.tag.neg = s.phase == P_FL;
            if (s.phase == P_TS) begin
              o.rd = j != 3'd6;  o.addr = idx(j, 3'd6);  o.tag.last = j == 3'd6;
            end else begin
              o.rd = j != 3'd0;  o.addr = idx(3'd0, j);  o.tag.last = j == 3'd0;
            end
            o.cap_q = o.rd;
          end
          3'd2: begin
            o.rd = 1'b1;  o.cap_p = 1'b1;
            o.addr = s.phase == P_FL ? idx(k, i) : cross_addr(k);
            o.asel = A_RD_RE;  o.bsel = B_Q_RE;
            o.tag.dst = D_ACC_RE;  o.tag.neg = 1'b1;
          end
          3'd3: begin
            o.asel = A_P_IM;  o.bsel = B_Q_IM;
            o.tag.dst = D_ACC_RE;  o.tag.neg = s.phase != P_YS;
          end
          3'd4: begin
            o.asel = A_P_IM;  o.bsel = B_Q_RE;
            o.tag.dst = D_ACC_IM;  o.tag.neg = 1'b1;
          end
          default: begin
            o.asel = A_P_RE;  o.bsel = B_Q_IM;
            o.tag.dst = D_ACC_IM;  o.tag.neg = s.phase == P_YS;
            if (s.phase == P_TS) begin
              o.rd = k - 3'd1 != j;  o.addr = idx(j, k - 3'd1);  o.tag.last = k - 3'd1 == j;
            end else begin
              o.rd = k + 3'd1 != j;  o.addr = idx(k + 3'd1, j);  o.tag.last = k + 3'd1 == j;
            end
            o.cap_q = o.rd;
          end
        endcase
        o.setpend = o.tag.last;
      end
      // Scales, to 26 bits for L[i][j] and to 32 bits for y[j] and t[j]
      P_FS, P_YC, P_TC: begin
        o.valid     = 1'b1;
        o.needy     = 1'b1;
        o.bsel      = B_Y;
        o.tag.waddr = s.phase == P_FS ? idx(j, i) : cross_addr(j);
        o.tag.n26   = s.phase == P_FS;
        o.tag.tap   = s.phase == P_TC;
        if (pos == 3'd0) begin
          o.rd = 1'b1;  o.cap_p = 1'b1;  o.addr = o.tag.waddr;
          o.asel = A_RD_RE;
          o.tag.dst = D_SCL_RE;
          o.setpend = 1'b1;
        end else begin
          o.asel = A_P_IM;
          o.tag.dst  = D_SCL_IM;
          o.tag.last = 1'b1;
        end
      end
      default: ;
    endcase
    return o;
  endfunction

  // Next sequencer position
  // Each column j runs its pivot sum, the sums of L[i][j] and then their scales.
  // The sums and scales of y[0..6] and then t[6..0] follow.
  function automatic seq_t advance(input seq_t s);
    seq_t n;
    logic last;
    n = s;
    case (s.phase)
      P_NMAX: begin
        n.cnt = s.cnt + 6'd1;
        if (s.cnt == 6'd6) begin
          n.phase = P_NCALC;
          n.cnt   = '0;
        end
      end
      P_NPASS: begin
        n.cnt = s.cnt + 6'd1;
        if (s.cnt == 6'd34) begin
          n.phase = P_FD;
          n.j     = '0;
          n.pos   = '0;
        end
      end
      P_FD: begin
        if (s.pos == 3'd0 && s.j != 3'd0) begin
          n.pos = 3'd2;
          n.k   = '0;
        end else if (s.pos == 3'd2) begin
          n.pos = 3'd3;
        end else if (s.pos == 3'd3 && s.k + 3'd1 != s.j) begin
          n.pos = 3'd2;
          n.k   = s.k + 3'd1;
        end else if (s.j == 3'd6) begin
          n.phase = P_YS;
          n.j     = '0;
          n.pos   = '0;
        end else begin
          n.phase = P_FL;
          n.i     = s.j + 3'd1;
          n.pos   = '0;
        end
      end
      P_FL, P_YS, P_TS: begin
        if (s.phase == P_TS) last = (s.pos == 3'd1 && s.j == 3'd6) || (s.pos == 3'd5 && s.k - 3'd1 == s.j);
        else                 last = (s.pos == 3'd1 && s.j == 3'd0) || (s.pos == 3'd5 && s.k + 3'd1 == s.j);
        if (!last) begin
          if (s.pos == 3'd1) begin
            n.pos = 3'd2;
            n.k   = s.phase == P_TS ? 3'd6 : 3'd0;
          end else if (s.pos == 3'd5) begin
            n.pos = 3'd2;
            n.k   = s.phase == P_TS ? s.k - 3'd1 : s.k + 3'd1;
          end else begin
            n.pos = s.pos + 3'd1;
          end
        end else begin
          n.pos = '0;
          case (s.phase)
            P_FL: begin
              if (s.i == 3'd6) begin
                n.phase = P_FS;
                n.i     = s.j + 3'd1;
              end else begin
                n.i = s.i + 3'd1;
              end
            end
            P_YS:    n.phase = P_YC;
            default: n.phase = P_TC;
          endcase
        end
      end
      P_FS, P_YC, P_TC: begin
        if (s.pos == 3'd0) begin
          n.pos = 3'd1;
        end else begin
          n.pos = '0;
          case (s.phase)
            P_FS: begin
              if (s.i == 3'd6) begin
                n.phase = P_FD;
                n.j     = s.j + 3'd1;
              end else begin
                n.i = s.i + 3'd1;
              end
            end
            P_YC: begin
              if (s.j == 3'd6) begin
                n.phase = P_TS;
              end else begin
                n.phase = P_YS;
                n.j     = s.j + 3'd1;
              end
            end
            default: begin
              if (s.j == 3'd0) begin
                n.phase = P_DRAIN;
              end else begin
                n.phase = P_TS;
                n.j     = s.j - 3'd1;
              end
            end
          endcase
        end
      end
      default: ;
    endcase
    return n;
  endfunction

  // ISSUE
  logic rsq_claim, rsq_own, rsq_fail, rsq_done, rsq_busy;
  logic signed [31:0] rsq_a;
  logic signed [25:0] rsq_b;
  logic [22:0] rsq_y;
  logic [4:0]  rsq_shift;

  assign pending_wide = 64'(pending);
  assign flags_wide   = 64'(flags);

  // The root unit's claim also covers its pivot check, which stops issue in the cycle in which a pivot fails.
  logic stall, issue;
  assign stall = rsq_claim || failed
              || (cur.rd && pending_wide[cur.addr])
              || (cur.needy && !y_valid[cur.tag.jsel]);
  assign issue = cur.valid && !stall;

  assign mem_read         = issue && cur.rd;
  assign mem_read_address = cur.addr;

  // Pipeline occupancy for the drain
  logic op_valid;
  tag_t t0, t1, t2;
  /* verilator lint_off UNUSEDSIGNAL */  // first, neg and n26 end with the product
  tag_t tw;
  /* verilator lint_on UNUSEDSIGNAL */
  logic n_r_valid, n_x_valid, n_o_valid;
  logic pipe_empty;

  // SEQUENCER
  seq_t sq_hold, sq_adv;
  op_t  op_hold, op_adv;
  always_comb begin
    sq_hold = sq;
    case (sq.phase)
      P_IDLE: begin
        if (start) begin
          sq_hold.phase = flags == '0 ? P_DONE : P_NMAX;
          sq_hold.cnt   = '0;
        end
      end
      // Five cycles for the last read, its X, the maximum, the shift and thr
      P_NCALC: begin
        sq_hold.cnt = sq.cnt + 6'd1;
        if (sq.cnt == 6'd4) begin
          sq_hold.phase = P_NPASS;
          sq_hold.cnt   = '0;
        end
      end
      P_DRAIN: if (pipe_empty) sq_hold.phase = P_DONE;
      P_DONE:  sq_hold.phase = P_IDLE;
      default: ;
    endcase
    if ((failed || rsq_fail) && sq.phase != P_IDLE && sq.phase != P_DRAIN && sq.phase != P_DONE) begin
      sq_hold.phase = P_DRAIN;
    end
    op_hold = decode(sq_hold);
    sq_adv  = advance(sq);
    op_adv  = decode(sq_adv);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sq     <= '{phase: P_IDLE, default: '0};
      cur    <= '0;
      failed <= 1'b0;
    end else begin
      if (start)         failed <= 1'b0;
      else if (rsq_fail) failed <= 1'b1;
      if (issue && !rsq_fail) begin
        sq  <= sq_adv;
        cur <= op_adv;
      end else begin
        sq  <= sq_hold;
        cur <= op_hold;
      end
    end
  end

  assign busy = phase != P_IDLE;
  assign done = phase == P_DONE;

  // OPERAND STAGE
  logic       op_cap_p, op_cap_q;
  logic [1:0] op_kind, op_asel;
  logic [2:0] op_bsel;
  tag_t       op_tag;
  logic       op_flag, op_diag, op_cross, op_first;

  always_ff @(posedge clk) begin
    if (rst) op_valid <= 1'b0;
    else     op_valid <= issue;
  end

  always_ff @(posedge gclk) begin
    op_cap_p <= issue && cur.cap_p;
    op_cap_q <= issue && cur.cap_q;
    op_kind  <= cur.kind;
    op_asel  <= cur.asel;
    op_bsel  <= cur.bsel;
    op_tag   <= cur.tag;
    op_flag  <= flags_wide[cur.addr];
    op_diag  <= cur.kind == K_NMAX || cur.addr == 6'd0 || cur.addr == 6'd7 || cur.addr == 6'd13
             || cur.addr == 6'd18 || cur.addr == 6'd22 || cur.addr == 6'd25 || cur.addr == 6'd27;
    op_cross <= cur.addr >= 6'd28;
    op_first <= sq.cnt == 6'd0;
  end

  logic signed [31:0] rd_re, rd_im;
  assign rd_re = mem_read_re[31:0];
  assign rd_im = mem_read_im[31:0];

  logic signed [31:0] p_re, p_im;
  logic signed [25:0] q_re, q_im;
  always_ff @(posedge gclk) begin
    if (op_valid && op_cap_p) begin
      p_re <= rd_re;
      p_im <= rd_im;
    end
    if (op_valid && op_cap_q) begin
      q_re <= rd_re[25:0];
      q_im <= rd_im[25:0];
    end
  end

  // Pivot roots and shifts
  logic [22:0] y_reg     [8];     // entry 7 unused
  logic [4:0]  shift_reg [8];

  logic signed [31:0] a_mux;
  logic signed [25:0] b_mux;
  always_comb begin
    case (op_asel)
      A_P_RE:  a_mux = p_re;
      A_P_IM:  a_mux = p_im;
      default: a_mux = rd_re;
    endcase
    case (op_bsel)
      B_RD_RE: b_mux = rd_re[25:0];
      B_P_IM:  b_mux = p_im[25:0];
      B_Q_RE:  b_mux = q_re;
      B_Q_IM:  b_mux = q_im;
      B_Y:     b_mux = 26'(y_reg[op_tag.jsel]);
      default: b_mux = 26'sd16777216;
    endcase
    if (rsq_own) begin
      a_mux = rsq_a;
      b_mux = rsq_b;
    end
  end

  logic signed [31:0] m0_a;
  logic signed [25:0] m0_b;
  always_ff @(posedge gclk) begin
    m0_a <= a_mux;
    m0_b <= b_mux;
  end

  // Tags run on the free clock so that their valid bits reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      t0 <= '0;
      t1 <= '0;
      t2 <= '0;
    end else begin
      t0 <= '0;
      if (rsq_own) begin
        t0.valid <= 1'b1;
        t0.dst   <= D_RSQ;
      end else if (op_valid && op_kind == K_MUL) begin
        t0 <= op_tag;
      end
      t1 <= t0;
      t2 <= t1;
    end
  end

  logic signed [57:0] product;
  rmc_estimator_mul u_mul (
    .clk     (gclk),
    .a       (m0_a),
    .b       (m0_b),
    .product (product)
  );

  // CONSUME STAGE
  // A sum starts from the element times 2^24 and adds or subtracts exact products.
  logic signed [63:0] acc_re, acc_im, addend;
  assign addend = t2.neg ? -64'(product) : 64'(product);

  always_ff @(posedge gclk) begin
    if (t2.valid && t2.dst == D_ACC_RE) acc_re <= (t2.first ? 64'sd0 : acc_re) + addend;
    if (t2.valid && t2.dst == D_ACC_IM) acc_im <= (t2.first ? 64'sd0 : acc_im) + addend;
  end

  function automatic logic [31:0] sat32(input logic signed [63:0] v);
    if (v > 64'sh7FFF_FFFF)       sat32 = 32'h7FFF_FFFF;
    else if (v < -64'sh8000_0000) sat32 = 32'h8000_0000;
    else                          sat32 = v[31:0];
  endfunction

  // Scale to sat((v * Y_j) >> (22 - p_j), n), with the product below 2^54
  logic signed [57:0] scaled;
  logic [31:0]        scl_value;
  assign scaled = product >>> shift_reg[t2.jsel];
  always_comb begin
    if (t2.n26) begin
      if (scaled > 58'sh1FF_FFFF)       scl_value = 32'h01FF_FFFF;
      else if (scaled < -58'sh200_0000) scl_value = 32'hFE00_0000;
      else                              scl_value = 32'($signed(scaled[25:0]));
    end else begin
      if (scaled > 58'sh7FFF_FFFF)       scl_value = 32'h7FFF_FFFF;
      else if (scaled < -58'sh8000_0000) scl_value = 32'h8000_0000;
      else                               scl_value = scaled[31:0];
    end
  end

  logic [31:0] scl_q;
  always_ff @(posedge gclk) begin
    if (t2.valid && (t2.dst == D_SCL_RE || t2.dst == D_SCL_IM)) scl_q <= scl_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tw <= '0;
    end else begin
      tw <= t2;
      tw.valid <= t2.valid && (t2.last || t2.dst == D_SCL_RE);
    end
  end

  // WRITE STAGE
  // The accumulators are exact, so an element is rounded only once, by this shift of 24.
  logic [31:0] z_re, z_im;
  assign z_re = sat32(acc_re >>> 24);
  assign z_im = sat32(acc_im >>> 24);

  logic w_zw, w_scl_re, w_scl_im, d_go;
  assign w_zw     = tw.valid && tw.last && !tw.dreg && (tw.dst == D_ACC_RE || tw.dst == D_ACC_IM);
  assign w_scl_re = tw.valid && tw.dst == D_SCL_RE;
  assign w_scl_im = tw.valid && tw.dst == D_SCL_IM;
  assign d_go     = tw.valid && tw.last && tw.dreg && !failed;

  // Taps, sat((t + 2^9) >> 10, 16) of the scaled t
  logic signed [32:0] tap_wide;
  logic [15:0]        tap_value;
  assign tap_wide = ($signed({scl_q[31], scl_q}) + 33'sd512) >>> 10;
  assign tap_value = tap_wide > 33'sd32767  ? 16'h7FFF :
                     tap_wide < -33'sd32768 ? 16'h8000 : tap_wide[15:0];

  logic [15:0] tap_re [7];
  logic [15:0] tap_im [7];
  always_ff @(posedge gclk) begin
    if (tw.valid && tw.tap && w_scl_re) tap_re[tw.jsel] <= tap_value;
    if (tw.valid && tw.tap && w_scl_im) tap_im[tw.jsel] <= tap_value;
  end

  // NORMALIZATION
  // Stage n_r holds the registered read data, n_x holds X, and n_o writes the normalized entry.
  // In the maximum pass X only updates the maximum.
  logic [26:0] thr;
  logic [31:0] norm_re, norm_im;
  logic [5:0]  n_r_addr, n_x_addr, n_o_addr;
  logic        n_r_first, n_r_cross, n_r_max, n_x_first, n_x_cross, n_x_max;

  rmc_estimator_norm u_norm (
    .clk        (gclk),
    .lambda     (lambda_q),
    .x_load     (op_valid && op_kind != K_MUL),
    .add_load   (n_r_valid),
    .read_re    (mem_read_re),
    .read_im    (mem_read_im),
    .flag       (op_flag),
    .diagonal   (op_diag),
    .max_load   (n_x_valid && n_x_max),
    .max_first  (n_x_first),
    .shift_load (phase == P_NCALC && sq.cnt == 6'd3),
    .thr_load   (phase == P_NCALC && sq.cnt == 6'd4),
    .thr        (thr),
    .out_load   (n_x_valid && !n_x_max),
    .out_cross  (n_x_cross),
    .out_re     (norm_re),
    .out_im     (norm_im)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      n_r_valid <= 1'b0;
      n_x_valid <= 1'b0;
      n_o_valid <= 1'b0;
    end else begin
      n_r_valid <= op_valid && op_kind != K_MUL;
      n_x_valid <= n_r_valid;
      n_o_valid <= n_x_valid && !n_x_max;
    end
  end

  always_ff @(posedge gclk) begin
    n_r_addr  <= op_tag.waddr;
    n_r_first <= op_first;
    n_r_cross <= op_cross;
    n_r_max   <= op_kind == K_NMAX;
    n_x_addr  <= n_r_addr;
    n_x_first <= n_r_first;
    n_x_cross <= n_r_cross;
    n_x_max   <= n_r_max;
    n_o_addr  <= n_x_addr;
  end

  assign mem_write_re      = n_o_valid || w_zw || w_scl_re;
  assign mem_write_im      = n_o_valid || w_zw || w_scl_im;
  assign mem_write_address = n_o_valid ? n_o_addr : tw.waddr;
  always_comb begin
    if (n_o_valid) begin
      mem_write_data_re = 40'($signed(norm_re));
      mem_write_data_im = 40'($signed(norm_im));
    end else if (w_zw) begin
      mem_write_data_re = 40'($signed(z_re));
      mem_write_data_im = 40'($signed(z_im));
    end else begin
      mem_write_data_re = 40'($signed(scl_q));
      mem_write_data_im = 40'($signed(scl_q));
    end
  end

  // PENDING BITS
  // A read of an entry stalls from the issue of the entry's write until the write lands.
  // Every read follows program order, so this is the only hazard.
  logic [34:0] set_mask, clear_mask;
  always_comb begin
    set_mask   = '0;
    clear_mask = '0;
    if (issue && cur.setpend) set_mask[cur.tag.waddr] = 1'b1;
    if (n_o_valid)                  clear_mask[n_o_addr] = 1'b1;
    if (w_zw || (w_scl_im && tw.last)) clear_mask[tw.waddr] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || start) pending <= '0;
    else              pending <= (pending & ~clear_mask) | set_mask;
  end

  // RECIPROCAL ROOT
  logic [2:0] rsq_j;
  always_ff @(posedge clk) begin
    if (rst || start) begin
      y_valid <= '0;
      rsq_j   <= '0;
    end else begin
      if (d_go) rsq_j <= tw.jsel;
      if (rsq_done) y_valid[rsq_j] <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rsq_done) begin
      y_reg[rsq_j]     <= rsq_y;
      shift_reg[rsq_j] <= rsq_shift;
    end
  end

  rmc_estimator_rsqrt u_rsqrt (
    .clk     (clk),
    .gclk    (gclk),
    .rst     (rst),
    .go      (d_go),
    .d_in    ($signed(z_re)),
    .thr     (thr),
    .product (product),
    .busy    (rsq_busy),
    .claim   (rsq_claim),
    .own     (rsq_own),
    .a       (rsq_a),
    .b       (rsq_b),
    .fail    (rsq_fail),
    .done    (rsq_done),
    .y       (rsq_y),
    .shift   (rsq_shift)
  );

  assign pipe_empty = !op_valid && !t0.valid && !t1.valid && !t2.valid && !tw.valid
                   && !n_r_valid && !n_x_valid && !n_o_valid && !rsq_busy;

  // RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_failed <= 1'b0;
      no_rows      <= 1'b0;
    end else if (start) begin
      pivot_failed <= 1'b0;
      no_rows      <= flags == '0;
    end else if (rsq_fail) begin
      pivot_failed <= 1'b1;
    end
  end

  for (genvar n = 0; n < 7; n++) begin : g_taps
    assign taps[32 * n +: 32] = (pivot_failed || no_rows) ? 32'd0 : {tap_re[n], tap_im[n]};
  end

endmodule
