// Configuration decoder with staging registers and the values committed at each tag.
module rmc_top_config
  import rmc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // ANTENNA 0 WORDS
  input  logic                word_valid,
  input  logic                word_sos,
  // Bits 25:16 of a configuration word are reserved.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]         word,
  // verilator lint_on UNUSEDSIGNAL
  output logic                word_taken,

  // COMMIT
  input  logic                tag_open,
  input  logic [TAG_BITS-1:0] open_tag,
  output logic [3:0][29:0]    lane_threshold,
  output logic [3:0]          lane_enable,
  output logic                lambda_valid,
  output logic [TAG_BITS-1:0] lambda_tag,
  output logic [15:0]         lambda,

  // ERRORS
  input  logic                error_clear,
  output logic                cfg_error
);

  localparam logic [11:0] LAST_BIN = 12'(BINS - 1);

  // SYMBOL TRACKING
  logic        inside_q;
  logic [11:0] next_bin_q;
  logic        start;

  assign start = word_valid && word_sos;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inside_q <= 1'b0;
      next_bin_q <= '0;
    end else if (start) begin
      inside_q <= 1'b1;
      next_bin_q <= 12'd1;
    end else if (word_valid && inside_q) begin
      inside_q <= next_bin_q != LAST_BIN;
      next_bin_q <= next_bin_q + 12'd1;
    end
  end

  // DECODE
  logic        is_config;
  logic        between;
  logic [3:0]  address;
  logic [15:0] data;
  logic        write;
  logic        error;

  assign is_config = word_valid && word[31:30] == TYPE_CONFIG;
  assign between = !inside_q && !start;
  assign address = word[29:26];
  assign data = word[15:0];
  assign word_taken = is_config && between;
  assign write = word_taken && address[3:2] == 2'd0;
  assign error = is_config && !write;

  // STAGING REGISTERS
  logic [29:0] threshold_q;
  logic [15:0] lambda_q;
  logic        enable_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold_q <= THRESHOLD_RESET;
      lambda_q <= LAMBDA_RESET;
      enable_q <= 1'b1;
    end else if (write) begin
      case (address[1:0])
        2'd0: threshold_q[15:0] <= data;
        2'd1: threshold_q[29:16] <= data[13:0];
        2'd2: lambda_q <= data < LAMBDA_FLOOR ? LAMBDA_FLOOR : data;
        2'd3: enable_q <= data[0];
      endcase
    end
  end

  // COMMIT
  // The staged values are read before this cycle's write, so a word beside an opening start counts for the next tag.
  // Every start that a lane samples comes with or after a commit, so the committed values need no reset.
  logic commit_clk;

  rmc_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (tag_open),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    lane_threshold <= {4{threshold_q}};
    lane_enable <= {4{enable_q}};
    lambda_tag <= open_tag;
    lambda <= lambda_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      lambda_valid <= 1'b0;
    else
      lambda_valid <= tag_open;
  end

  // ERROR FLAG
  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_error <= 1'b0;
    else
      cfg_error <= error || (cfg_error && !error_clear);
  end

endmodule
