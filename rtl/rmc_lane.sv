// Lane partition: one antenna's buffer, row builder, row queue and correction.
module rmc_lane
  import rmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic                    in_sos,
  input  logic [TAG_BITS-1:0]     in_tag,
  input  logic [BIN_WIDTH-1:0]    in_bin,
  input  logic [BIN_WIDTH-1:0]    in_pilot,
  output logic                    out_valid,
  output logic                    out_sos,
  output logic [TAG_BITS-1:0]     out_tag,
  output logic                    out_uncorrected,
  output logic [BIN_WIDTH-1:0]    out_bin,
  output logic                    row_valid,
  input  logic                    row_ready,
  output logic                    row_eos,
  output logic [TAG_BITS-1:0]     row_tag,
  output logic [ROW_WIDTH-1:0]    row_data,
  input  logic                    kernel_valid,
  input  logic [TAG_BITS-1:0]     kernel_tag,
  input  logic [KERNEL_WIDTH-1:0] kernel_data,
  input  logic [29:0]             cfg_threshold,
  input  logic                    cfg_enable,
  input  logic                    scan_en,
  // Scan is stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0]  scan_out
);

  assign scan_out = '0;

  // RESET
  logic reset_n_q;

  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  // INPUT
  logic [1:0]                   half_free;
  logic [1:0]                   half_open;
  logic                         take;
  logic                         take_half;
  logic                         complete;
  logic                         complete_half;
  logic [1:0][TAG_BITS-1:0]     half_tag;
  logic [1:0][29:0]             half_threshold;
  logic [1:0]                   half_enable;
  logic                         element_valid;
  logic                         element_held;
  logic [2:0]                   element_slot;
  logic                         element_load;
  logic                         element_last;
  logic [29:0]                  element_bin;
  logic [31:0]                  element_residual;
  logic                         element_observed;
  logic                         element_blocker;
  logic                         event_take;
  logic                         event_cut;
  logic                         event_dropped;
  logic [TAG_BITS-1:0]          event_tag;
  logic                         event_enable_off;
  logic                         event_late;
  logic                         write;
  logic                         write_half;
  logic [1:0]                   write_bank;
  logic [7:0]                   write_word;
  logic [127:0]                 write_data;

  rmc_lane_input u_input (
    .clk              (clk),
    .reset_n          (reset_n_q),
    .port_reset_n     (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_sos           (in_sos),
    .in_tag           (in_tag),
    .in_bin           (in_bin),
    .in_pilot         (in_pilot),
    .cfg_threshold    (cfg_threshold),
    .cfg_enable       (cfg_enable),
    .half_free        (half_free),
    .take             (take),
    .take_half        (take_half),
    .complete         (complete),
    .complete_half    (complete_half),
    .half_tag         (half_tag),
    .half_threshold   (half_threshold),
    .half_enable      (half_enable),
    .element_valid    (element_valid),
    .element_held     (element_held),
    .element_slot     (element_slot),
    .element_load     (element_load),
    .element_last     (element_last),
    .element_bin      (element_bin),
    .element_residual (element_residual),
    .element_observed (element_observed),
    .element_blocker  (element_blocker),
    .event_take       (event_take),
    .event_cut        (event_cut),
    .event_dropped    (event_dropped),
    .event_tag        (event_tag),
    .event_enable_off (event_enable_off),
    .event_late       (event_late),
    .write            (write),
    .write_half       (write_half),
    .write_bank       (write_bank),
    .write_word       (write_word),
    .write_data       (write_data)
  );

  // ROWS
  logic                 queue_full;
  logic                 push;
  logic                 push_row;
  logic                 push_end;
  logic [TAG_BITS-1:0]  push_tag;
  logic [22:0]          push_fields;
  logic [ROW_WIDTH-1:0] push_data;

  rmc_lane_rows u_rows (
    .clk              (clk),
    .reset_n          (reset_n_q),
    .scan_en          (scan_en),
    .element_valid    (element_valid),
    .element_held     (element_held),
    .element_slot     (element_slot),
    .element_load     (element_load),
    .element_last     (element_last),
    .element_bin      (element_bin),
    .element_residual (element_residual),
    .element_observed (element_observed),
    .element_blocker  (element_blocker),
    .event_take       (event_take),
    .event_cut        (event_cut),
    .event_dropped    (event_dropped),
    .event_tag        (event_tag),
    .event_enable_off (event_enable_off),
    .event_late       (event_late),
    .queue_full       (queue_full),
    .push             (push),
    .push_row         (push_row),
    .push_end         (push_end),
    .push_tag         (push_tag),
    .push_fields      (push_fields),
    .push_data        (push_data)
  );

  rmc_lane_queue u_queue (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .scan_en     (scan_en),
    .push        (push),
    .push_row    (push_row),
    .push_end    (push_end),
    .push_tag    (push_tag),
    .push_fields (push_fields),
    .push_data   (push_data),
    .full        (queue_full),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_eos     (row_eos),
    .row_tag     (row_tag),
    .row_data    (row_data)
  );

  // BUFFER
  logic         read;
  logic         read_half;
  logic [1:0]   read_bank;
  logic [7:0]   read_word;
  logic [127:0] buffer_word;

  rmc_lane_buffer u_buffer (
    .clk        (clk),
    .reset_n    (reset_n_q),
    .scan_en    (scan_en),
    .write      (write),
    .write_half (write_half),
    .write_bank (write_bank),
    .write_word (write_word),
    .write_data (write_data),
    .read       (read),
    .read_half  (read_half),
    .read_bank  (read_bank),
    .read_word  (read_word),
    .word       (buffer_word)
  );

  // TAPS
  logic [1:0]                   tap_write;
  logic [1:0][KERNEL_WIDTH-1:0] taps;

  rmc_lane_taps u_taps (
    .clk          (clk),
    .scan_en      (scan_en),
    .kernel_valid (kernel_valid),
    .kernel_tag   (kernel_tag),
    .kernel_data  (kernel_data),
    .half_open    (half_open),
    .half_tag     (half_tag),
    .tap_write    (tap_write),
    .taps         (taps)
  );

  // OUTPUT
  rmc_lane_output u_output (
    .clk             (clk),
    .reset_n         (reset_n_q),
    .scan_en         (scan_en),
    .take            (take),
    .take_half       (take_half),
    .complete        (complete),
    .complete_half   (complete_half),
    .half_tag        (half_tag),
    .half_threshold  (half_threshold),
    .half_enable     (half_enable),
    .tap_write       (tap_write),
    .taps            (taps),
    .half_free       (half_free),
    .half_open       (half_open),
    .read            (read),
    .read_half       (read_half),
    .read_bank       (read_bank),
    .read_word       (read_word),
    .buffer_word     (buffer_word),
    .out_valid       (out_valid),
    .out_sos         (out_sos),
    .out_tag         (out_tag),
    .out_uncorrected (out_uncorrected),
    .out_bin         (out_bin)
  );

endmodule
