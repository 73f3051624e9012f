// Symbol sequencer that tags each start and drives the lanes' inputs.
module rmc_top_sequencer
  import rmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // ANTENNA PORTS
  input  logic [3:0]               antenna_valid,
  input  logic [3:0]               antenna_sos,
  input  logic [3:0][31:0]         antenna_bin,
  input  logic [3:0][31:0]         antenna_pilot,

  // CONFIGURATION
  output logic                     config_valid,     // antenna 0 after the port register
  output logic                     config_sos,
  output logic [31:0]              config_word,
  input  logic                     config_taken,
  output logic                     tag_open,
  output logic [TAG_BITS-1:0]      open_tag,
  input  logic [TAGS-1:0]          tag_busy,
  input  logic [3:0]               lane_full,        // the lane holds two tags
  input  logic [3:0][TAG_BITS-1:0] lane_own_tag,     // and takes this one of them

  // LANE INPUTS
  output logic [3:0]               lane_valid,
  output logic [3:0]               lane_sos,
  output logic                     lane_open,        // a tag opened for these starts
  output logic [3:0]               lane_shown,       // the starts that take the window's tag
  output logic [TAG_BITS-1:0]      window_tag,       // and that tag
  output logic [3:0][TAG_BITS-1:0] lane_tag,
  output logic [3:0][31:0]         lane_bin,
  output logic [3:0][31:0]         lane_pilot
);

  localparam logic [5:0] LAST_AGE = 6'(SKEW_WINDOW - 1);

  // PORT REGISTERS
  logic [3:0]       valid_q;
  logic [3:0]       sos_q;
  logic [3:0][31:0] bin_q;
  logic [3:0][31:0] pilot_q;

  // The port registers take no reset, so that a word counts whenever rst_n is high in its own cycle.
  // Every use of them below is qualified by reset_n, which was sampled in the same cycle.
  always_ff @(posedge clk) begin
    valid_q <= antenna_valid;
    sos_q <= antenna_sos;
    bin_q <= antenna_bin;
    pilot_q <= antenna_pilot;
  end

  assign config_valid = valid_q[0];
  assign config_sos = sos_q[0];
  assign config_word = bin_q[0];

  // SKEW WINDOW
  logic                window_open_q;
  logic [5:0]          window_age_q;    // cycles since the opening start
  logic [3:0]          joined_q;
  logic [TAG_BITS-1:0] window_tag_q;    // the newest tag opened
  logic [TAG_BITS-1:0] next_tag_q;
  logic [3:0]          start;
  logic [3:0]          free;            // starts of lanes that hold fewer than two tags
  logic                restart;
  logic                open_wanted;
  logic                free_found;
  logic [TAG_BITS-1:0] free_tag;        // first free tag from next_tag_q on
  logic [TAG_BITS-1:0] tag;
  logic [TAGS-1:0]     busy;

  // The status block counts a start a cycle after this unit sees it, so every tag that a start
  // took in the previous cycle is kept from opening in this one.
  always_comb begin
    busy = tag_busy;
    for (int n = 0; n < 4; n++)
      if (lane_sos[n])
        busy[lane_tag[n]] = 1'b1;
  end

  always_comb begin
    free_found = 1'b0;
    free_tag = next_tag_q;
    for (int step = 0; step < TAGS; step++) begin
      logic [TAG_BITS-1:0] candidate;

      candidate = next_tag_q + TAG_BITS'(step);
      if (!free_found && !busy[candidate]) begin
        free_found = 1'b1;
        free_tag = candidate;
      end
    end
  end

  // A lane that holds two tags takes one of them again and leaves the windows alone, so that no
  // lane ever holds more than two tags and every other lane always finds a free one.
  assign start = valid_q & sos_q;
  assign free = start & ~lane_full;
  assign restart = window_open_q && (free & joined_q) != '0;
  assign open_wanted = free != '0 && (!window_open_q || restart);
  assign tag_open = open_wanted && free_found;
  assign open_tag = free_tag;
  assign tag = tag_open ? free_tag : window_tag_q;

  // Every start in the cycle of a restart joins the new window, like starts that open one together.
  // A busy tag is skipped, so tags need not open in turn. Only with every tag busy does a start
  // open nothing and take the newest tag: an open window counts it as joined, and a closed one
  // stays closed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_open_q <= 1'b0;
      window_age_q <= '0;
      joined_q <= '0;
      window_tag_q <= '0;
      next_tag_q <= '0;
    end else if (tag_open) begin
      window_open_q <= 1'b1;
      window_age_q <= 6'd1;
      joined_q <= free;
      window_tag_q <= free_tag;
      next_tag_q <= free_tag + 1'b1;
    end else if (window_open_q) begin
      window_open_q <= window_age_q != LAST_AGE;
      window_age_q <= window_age_q + 6'd1;
      joined_q <= joined_q | free;
    end
  end

  // LANE INPUT REGISTERS
  // Configuration words are kept from lane 0, which would otherwise count them as late bins.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
      lane_sos <= '0;
      lane_shown <= '0;
      lane_open <= 1'b0;
    end else begin
      lane_valid <= {valid_q[3:1], valid_q[0] && !config_taken};
      lane_sos <= start;
      lane_shown <= free;
      lane_open <= tag_open;
    end
  end

  always_ff @(posedge clk) begin
    window_tag <= tag;
    for (int n = 0; n < 4; n++)
      lane_tag[n] <= lane_full[n] ? lane_own_tag[n] : tag;
  end

  // A lane reads its bin and pilot only in a cycle in which its valid is high, and lane_valid
  // is high only after a cycle in which valid_q was, so each lane's data registers are
  // clocked only then: they held a word every cycle for a lane that is busy one cycle in
  // nine (run record power-1.1).
  for (genvar a = 0; a < 4; a++) begin : g_lane
    logic data_clk;

    rmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q[a]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      lane_bin[a] <= bin_q[a];
      lane_pilot[a] <= pilot_q[a];
    end
  end

endmodule
