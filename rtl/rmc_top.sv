// Top level of the canceller: four lanes, the estimator and the logic that joins them.
module rmc_top
  import rmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ANTENNAS
  input  logic        ant0_valid,
  input  logic        ant0_sos,
  input  logic [31:0] ant0_bin,
  input  logic [31:0] ant0_pilot,
  input  logic        ant1_valid,
  input  logic        ant1_sos,
  input  logic [31:0] ant1_bin,
  input  logic [31:0] ant1_pilot,
  input  logic        ant2_valid,
  input  logic        ant2_sos,
  input  logic [31:0] ant2_bin,
  input  logic [31:0] ant2_pilot,
  input  logic        ant3_valid,
  input  logic        ant3_sos,
  input  logic [31:0] ant3_bin,
  input  logic [31:0] ant3_pilot,

  // OUTPUTS
  output logic        out0_valid,
  output logic        out0_sos,
  output logic [31:0] out0_bin,
  output logic        out1_valid,
  output logic        out1_sos,
  output logic [31:0] out1_bin,
  output logic        out2_valid,
  output logic        out2_sos,
  output logic [31:0] out2_bin,
  output logic        out3_valid,
  output logic        out3_sos,
  output logic [31:0] out3_bin,

  // SCAN
  input  logic        scan_en,
  // Bits 73:62 feed the top's own chains, which are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [73:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [73:0] scan_out
);

  // RESET PIPELINE
  logic       reset_n;
  logic [3:0] lane_reset_n;
  logic       estimator_reset_n;

  rmc_top_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset_n           (reset_n),
    .lane_reset_n      (lane_reset_n),
    .estimator_reset_n (estimator_reset_n)
  );

  // SYMBOL SEQUENCER
  logic                     config_valid;
  logic                     config_sos;
  logic [31:0]              config_word;
  logic                     config_taken;
  logic                     tag_open;
  logic [TAG_BITS-1:0]      open_tag;
  logic [TAGS-1:0]          tag_busy;
  logic [3:0]               lane_full;
  logic [3:0][TAG_BITS-1:0] lane_own_tag;
  logic [3:0]               lane_in_shown;
  logic [TAG_BITS-1:0]      window_tag;
  logic [3:0]               lane_in_valid;
  logic [3:0]               lane_in_sos;
  logic                     lane_in_open;
  logic [3:0][TAG_BITS-1:0] lane_in_tag;
  logic [3:0][31:0]         lane_in_bin;
  logic [3:0][31:0]         lane_in_pilot;

  rmc_top_sequencer u_sequencer (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .antenna_valid ({ant3_valid, ant2_valid, ant1_valid, ant0_valid}),
    .antenna_sos   ({ant3_sos, ant2_sos, ant1_sos, ant0_sos}),
    .antenna_bin   ({ant3_bin, ant2_bin, ant1_bin, ant0_bin}),
    .antenna_pilot ({ant3_pilot, ant2_pilot, ant1_pilot, ant0_pilot}),
    .config_valid  (config_valid),
    .config_sos    (config_sos),
    .config_word   (config_word),
    .config_taken  (config_taken),
    .tag_open      (tag_open),
    .open_tag      (open_tag),
    .tag_busy      (tag_busy),
    .lane_full     (lane_full),
    .lane_own_tag  (lane_own_tag),
    .lane_valid    (lane_in_valid),
    .lane_sos      (lane_in_sos),
    .lane_open     (lane_in_open),
    .lane_shown    (lane_in_shown),
    .window_tag    (window_tag),
    .lane_tag      (lane_in_tag),
    .lane_bin      (lane_in_bin),
    .lane_pilot    (lane_in_pilot)
  );

  // CONFIGURATION
  logic [3:0][29:0]    cfg_threshold;
  logic [3:0]          cfg_enable;
  logic                cfg_lambda_valid;
  logic [TAG_BITS-1:0] cfg_lambda_tag;
  logic [15:0]         cfg_lambda;
  logic                cfg_error;
  logic                cfg_error_clear;

  rmc_top_config u_config (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .word_valid     (config_valid),
    .word_sos       (config_sos),
    .word           (config_word),
    .word_taken     (config_taken),
    .tag_open       (tag_open),
    .open_tag       (open_tag),
    .lane_threshold (cfg_threshold),
    .lane_enable    (cfg_enable),
    .lambda_valid   (cfg_lambda_valid),
    .lambda_tag     (cfg_lambda_tag),
    .lambda         (cfg_lambda),
    .error_clear    (cfg_error_clear),
    .cfg_error      (cfg_error)
  );

  // SCAN PORT REGISTERS
  // Each partition chain passes one top register on its way in and one on its way
  // out, because a partition's scan pins can lie several strips from the ports.
  logic [61:0] chain_in;     // to the partitions' scan_in
  logic [61:0] chain_out;    // from the partitions' scan_out
  logic [61:0] chain_out_q;

  always_ff @(posedge clk) begin
    chain_in <= scan_in[61:0];
    chain_out_q <= chain_out;
  end

  assign scan_out[61:0] = chain_out_q;

  // LANES
  logic [3:0]               lane_out_valid;
  logic [3:0]               lane_out_sos;
  logic [3:0][TAG_BITS-1:0] lane_out_tag;
  logic [3:0]               lane_out_uncorrected;
  logic [3:0][31:0]         lane_out_bin;
  logic [3:0]               lane_row_valid;
  logic [3:0]               lane_row_ready;
  logic [3:0]               lane_row_eos;
  logic [3:0][TAG_BITS-1:0] lane_row_tag;
  logic [3:0][255:0]        lane_row_data;
  logic [3:0]               lane_kernel_valid;
  logic [3:0][226:0]        lane_kernel;        // tag and taps

  rmc_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_reset_n[0]),
    .in_valid        (lane_in_valid[0]),
    .in_sos          (lane_in_sos[0]),
    .in_tag          (lane_in_tag[0]),
    .in_bin          (lane_in_bin[0]),
    .in_pilot        (lane_in_pilot[0]),
    .out_valid       (lane_out_valid[0]),
    .out_sos         (lane_out_sos[0]),
    .out_tag         (lane_out_tag[0]),
    .out_uncorrected (lane_out_uncorrected[0]),
    .out_bin         (lane_out_bin[0]),
    .row_valid       (lane_row_valid[0]),
    .row_ready       (lane_row_ready[0]),
    .row_eos         (lane_row_eos[0]),
    .row_tag         (lane_row_tag[0]),
    .row_data        (lane_row_data[0]),
    .kernel_valid    (lane_kernel_valid[0]),
    .kernel_tag      (lane_kernel[0][226:224]),
    .kernel_data     (lane_kernel[0][223:0]),
    .cfg_threshold   (cfg_threshold[0]),
    .cfg_enable      (cfg_enable[0]),
    .scan_en         (scan_en),
    .scan_in         (chain_in[11:0]),
    .scan_out        (chain_out[11:0])
  );

  rmc_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_reset_n[1]),
    .in_valid        (lane_in_valid[1]),
    .in_sos          (lane_in_sos[1]),
    .in_tag          (lane_in_tag[1]),
    .in_bin          (lane_in_bin[1]),
    .in_pilot        (lane_in_pilot[1]),
    .out_valid       (lane_out_valid[1]),
    .out_sos         (lane_out_sos[1]),
    .out_tag         (lane_out_tag[1]),
    .out_uncorrected (lane_out_uncorrected[1]),
    .out_bin         (lane_out_bin[1]),
    .row_valid       (lane_row_valid[1]),
    .row_ready       (lane_row_ready[1]),
    .row_eos         (lane_row_eos[1]),
    .row_tag         (lane_row_tag[1]),
    .row_data        (lane_row_data[1]),
    .kernel_valid    (lane_kernel_valid[1]),
    .kernel_tag      (lane_kernel[1][226:224]),
    .kernel_data     (lane_kernel[1][223:0]),
    .cfg_threshold   (cfg_threshold[1]),
    .cfg_enable      (cfg_enable[1]),
    .scan_en         (scan_en),
    .scan_in         (chain_in[23:12]),
    .scan_out        (chain_out[23:12])
  );

  rmc_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_reset_n[2]),
    .in_valid        (lane_in_valid[2]),
    .in_sos          (lane_in_sos[2]),
    .in_tag          (lane_in_tag[2]),
    .in_bin          (lane_in_bin[2]),
    .in_pilot        (lane_in_pilot[2]),
    .out_valid       (lane_out_valid[2]),
    .out_sos         (lane_out_sos[2]),
    .out_tag         (lane_out_tag[2]),
    .out_uncorrected (lane_out_uncorrected[2]),
    .out_bin         (lane_out_bin[2]),
    .row_valid       (lane_row_valid[2]),
    .row_ready       (lane_row_ready[2]),
    .row_eos         (lane_row_eos[2]),
    .row_tag         (lane_row_tag[2]),
    .row_data        (lane_row_data[2]),
    .kernel_valid    (lane_kernel_valid[2]),
    .kernel_tag      (lane_kernel[2][226:224]),
    .kernel_data     (lane_kernel[2][223:0]),
    .cfg_threshold   (cfg_threshold[2]),
    .cfg_enable      (cfg_enable[2]),
    .scan_en         (scan_en),
    .scan_in         (chain_in[35:24]),
    .scan_out        (chain_out[35:24])
  );

  rmc_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_reset_n[3]),
    .in_valid        (lane_in_valid[3]),
    .in_sos          (lane_in_sos[3]),
    .in_tag          (lane_in_tag[3]),
    .in_bin          (lane_in_bin[3]),
    .in_pilot        (lane_in_pilot[3]),
    .out_valid       (lane_out_valid[3]),
    .out_sos         (lane_out_sos[3]),
    .out_tag         (lane_out_tag[3]),
    .out_uncorrected (lane_out_uncorrected[3]),
    .out_bin         (lane_out_bin[3]),
    .row_valid       (lane_row_valid[3]),
    .row_ready       (lane_row_ready[3]),
    .row_eos         (lane_row_eos[3]),
    .row_tag         (lane_row_tag[3]),
    .row_data        (lane_row_data[3]),
    .kernel_valid    (lane_kernel_valid[3]),
    .kernel_tag      (lane_kernel[3][226:224]),
    .kernel_data     (lane_kernel[3][223:0]),
    .cfg_threshold   (cfg_threshold[3]),
    .cfg_enable      (cfg_enable[3]),
    .scan_en         (scan_en),
    .scan_in         (chain_in[47:36]),
    .scan_out        (chain_out[47:36])
  );

  // ROW LINK STATIONS
  logic [3:0]               row_valid;
  logic [3:0]               row_ready;
  logic [3:0]               row_eos;
  logic [3:0][TAG_BITS-1:0] row_tag;
  logic [3:0][255:0]        row_data;
  logic [3:0]               row_arrived;

  rmc_top_row_station u_row_station0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_row_valid[0]),
    .lane_ready      (lane_row_ready[0]),
    .lane_eos        (lane_row_eos[0]),
    .lane_tag        (lane_row_tag[0]),
    .lane_data       (lane_row_data[0]),
    .estimator_valid (row_valid[0]),
    .estimator_ready (row_ready[0]),
    .estimator_eos   (row_eos[0]),
    .estimator_tag   (row_tag[0]),
    .estimator_data  (row_data[0]),
    .arrived         (row_arrived[0])
  );

  rmc_top_row_station u_row_station1 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_row_valid[1]),
    .lane_ready      (lane_row_ready[1]),
    .lane_eos        (lane_row_eos[1]),
    .lane_tag        (lane_row_tag[1]),
    .lane_data       (lane_row_data[1]),
    .estimator_valid (row_valid[1]),
    .estimator_ready (row_ready[1]),
    .estimator_eos   (row_eos[1]),
    .estimator_tag   (row_tag[1]),
    .estimator_data  (row_data[1]),
    .arrived         (row_arrived[1])
  );

  rmc_top_row_station u_row_station2 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_row_valid[2]),
    .lane_ready      (lane_row_ready[2]),
    .lane_eos        (lane_row_eos[2]),
    .lane_tag        (lane_row_tag[2]),
    .lane_data       (lane_row_data[2]),
    .estimator_valid (row_valid[2]),
    .estimator_ready (row_ready[2]),
    .estimator_eos   (row_eos[2]),
    .estimator_tag   (row_tag[2]),
    .estimator_data  (row_data[2]),
    .arrived         (row_arrived[2])
  );

  rmc_top_row_station u_row_station3 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_row_valid[3]),
    .lane_ready      (lane_row_ready[3]),
    .lane_eos        (lane_row_eos[3]),
    .lane_tag        (lane_row_tag[3]),
    .lane_data       (lane_row_data[3]),
    .estimator_valid (row_valid[3]),
    .estimator_ready (row_ready[3]),
    .estimator_eos   (row_eos[3]),
    .estimator_tag   (row_tag[3]),
    .estimator_data  (row_data[3]),
    .arrived         (row_arrived[3])
  );

  // ESTIMATOR
  logic                kernel_valid;
  logic [TAG_BITS-1:0] kernel_tag;
  logic [223:0]        kernel_data;
  logic [7:0]          kernel_status;

  rmc_estimator u_estimator (
    .clk              (clk),
    .rst_n            (estimator_reset_n),
    .row0_valid       (row_valid[0]),
    .row0_ready       (row_ready[0]),
    .row0_eos         (row_eos[0]),
    .row0_tag         (row_tag[0]),
    .row0_data        (row_data[0]),
    .row1_valid       (row_valid[1]),
    .row1_ready       (row_ready[1]),
    .row1_eos         (row_eos[1]),
    .row1_tag         (row_tag[1]),
    .row1_data        (row_data[1]),
    .row2_valid       (row_valid[2]),
    .row2_ready       (row_ready[2]),
    .row2_eos         (row_eos[2]),
    .row2_tag         (row_tag[2]),
    .row2_data        (row_data[2]),
    .row3_valid       (row_valid[3]),
    .row3_ready       (row_ready[3]),
    .row3_eos         (row_eos[3]),
    .row3_tag         (row_tag[3]),
    .row3_data        (row_data[3]),
    .kernel_valid     (kernel_valid),
    .kernel_tag       (kernel_tag),
    .kernel_data      (kernel_data),
    .kernel_status    (kernel_status),
    .cfg_lambda_valid (cfg_lambda_valid),
    .cfg_lambda_tag   (cfg_lambda_tag),
    .cfg_lambda       (cfg_lambda),
    .seq_open         (lane_in_open),
    .seq_start        (lane_in_shown),
    .seq_tag          (window_tag),
    .seq_bin          (lane_in_valid),
    .scan_en          (scan_en),
    .scan_in          (chain_in[61:48]),
    .scan_out         (chain_out[61:48])
  );

  // KERNEL BROADCAST
  logic         broadcast_valid;
  logic [234:0] broadcast_payload;    // status, tag and taps

  rmc_top_kernel_station #(
    .WIDTH (235)
  ) u_kernel_station (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (kernel_valid),
    .in_payload  ({kernel_status, kernel_tag, kernel_data}),
    .out_valid   (broadcast_valid),
    .out_payload (broadcast_payload)
  );

  rmc_top_kernel_station #(
    .WIDTH (227)
  ) u_kernel_station0 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (broadcast_valid),
    .in_payload  (broadcast_payload[226:0]),
    .out_valid   (lane_kernel_valid[0]),
    .out_payload (lane_kernel[0])
  );

  rmc_top_kernel_station #(
    .WIDTH (227)
  ) u_kernel_station1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (broadcast_valid),
    .in_payload  (broadcast_payload[226:0]),
    .out_valid   (lane_kernel_valid[1]),
    .out_payload (lane_kernel[1])
  );

  rmc_top_kernel_station #(
    .WIDTH (227)
  ) u_kernel_station2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (broadcast_valid),
    .in_payload  (broadcast_payload[226:0]),
    .out_valid   (lane_kernel_valid[2]),
    .out_payload (lane_kernel[2])
  );

  rmc_top_kernel_station #(
    .WIDTH (227)
  ) u_kernel_station3 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (broadcast_valid),
    .in_payload  (broadcast_payload[226:0]),
    .out_valid   (lane_kernel_valid[3]),
    .out_payload (lane_kernel[3])
  );

  // STATUS WORD AND OUTPUTS
  logic [3:0]       out_valid;
  logic [3:0]       out_sos;
  logic [3:0][31:0] out_bin;
  logic [3:0][11:0] end_rows_dropped;
  logic [3:0]       end_cut_short;
  logic [3:0]       end_symbol_dropped;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      end_rows_dropped[n] = row_data[n][EOS_DROPPED_LSB +: 12];
      end_cut_short[n] = row_data[n][EOS_CUT_SHORT];
      end_symbol_dropped[n] = row_data[n][EOS_SYMBOL_DROPPED];
    end
  end

  rmc_top_status u_status (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .tag_open           (tag_open),
    .open_tag           (open_tag),
    .tag_busy           (tag_busy),
    .lane_full          (lane_full),
    .lane_own_tag       (lane_own_tag),
    .lane_in_valid      (lane_in_valid),
    .lane_in_sos        (lane_in_sos),
    .lane_in_shown      (lane_in_shown),
    .lane_in_tag        (lane_in_tag),
    .end_arrived        (row_arrived),
    .end_eos            (row_eos),
    .end_tag            (row_tag),
    .link_valid         (row_valid),
    .link_ready         (row_ready),
    .end_rows_dropped   (end_rows_dropped),
    .end_cut_short      (end_cut_short),
    .end_symbol_dropped (end_symbol_dropped),
    .kernel_valid       (broadcast_valid),
    .kernel_tag         (broadcast_payload[226:224]),
    .kernel_status      (broadcast_payload[234:227]),
    .cfg_error          (cfg_error),
    .error_clear        (cfg_error_clear),
    .lane_valid         (lane_out_valid),
    .lane_sos           (lane_out_sos),
    .lane_tag           (lane_out_tag),
    .lane_uncorrected   (lane_out_uncorrected),
    .lane_bin           (lane_out_bin),
    .out_valid          (out_valid),
    .out_sos            (out_sos),
    .out_bin            (out_bin)
  );

  assign {out3_valid, out2_valid, out1_valid, out0_valid} = out_valid;
  assign {out3_sos, out2_sos, out1_sos, out0_sos} = out_sos;
  assign {out3_bin, out2_bin, out1_bin, out0_bin} = out_bin;

  // SCAN
  assign scan_out[73:62] = '0;

endmodule
