// Estimator that sums the rows of the four lanes and solves a 7-tap kernel for each tag.
module rmc_estimator (
  input  logic         clk,
  input  logic         rst_n,

  // ROW LINKS
  input  logic         row0_valid,
  output logic         row0_ready,
  input  logic         row0_eos,
  input  logic [rmc_pkg::TAG_BITS-1:0] row0_tag,
  input  logic [255:0] row0_data,
  input  logic         row1_valid,
  output logic         row1_ready,
  input  logic         row1_eos,
  input  logic [rmc_pkg::TAG_BITS-1:0] row1_tag,
  input  logic [255:0] row1_data,
  input  logic         row2_valid,
  output logic         row2_ready,
  input  logic         row2_eos,
  input  logic [rmc_pkg::TAG_BITS-1:0] row2_tag,
  input  logic [255:0] row2_data,
  input  logic         row3_valid,
  output logic         row3_ready,
  input  logic         row3_eos,
  input  logic [rmc_pkg::TAG_BITS-1:0] row3_tag,
  input  logic [255:0] row3_data,

  // KERNEL
  output logic         kernel_valid,
  output logic [rmc_pkg::TAG_BITS-1:0] kernel_tag,
  output logic [223:0] kernel_data,
  output logic [7:0]   kernel_status,

  // REGULARIZATION
  input  logic         cfg_lambda_valid,
  input  logic [rmc_pkg::TAG_BITS-1:0] cfg_lambda_tag,
  input  logic [15:0]  cfg_lambda,

  // SEQUENCER
  input  logic         seq_open,
  input  logic [3:0]   seq_start,
  input  logic [rmc_pkg::TAG_BITS-1:0] seq_tag,
  input  logic [3:0]   seq_bin,

  // SCAN
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out
);

  // RESET
  // The reset is registered once more here because it fans out over the whole partition.
  logic rst_n_q, rst;
  always_ff @(posedge clk) rst_n_q <= rst_n;
  assign rst = !rst_n_q;

  // SCAN
  // The scan ports are tied off here because the chains are stitched after placement.
  assign scan_out = '0;
  logic unused_scan;
  assign unused_scan = ^scan_in;

  // INTAKE
  logic         pass_start, flags_clear, pass_next_ok, pass_busy;
  logic [3:0]   pass_mask, ready, eos_taken;
  logic [255:0] head0, head1, head2, head3;
  logic         solve_start, solve_done, by_deadline;
  logic [rmc_pkg::TAG_BITS-1:0] open_tag;

  rmc_estimator_intake u_intake (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (!rst_n),
    .scan_en      (scan_en),
    .row_valid    ({row3_valid, row2_valid, row1_valid, row0_valid}),
    .row_ready    (ready),
    .row_eos      ({row3_eos, row2_eos, row1_eos, row0_eos}),
    .row_tag      ({row3_tag, row2_tag, row1_tag, row0_tag}),
    .row_data0    (row0_data),
    .row_data1    (row1_data),
    .row_data2    (row2_data),
    .row_data3    (row3_data),
    .seq_open     (seq_open),
    .seq_start    (seq_start),
    .seq_tag      (seq_tag),
    .seq_bin      (seq_bin),
    .pass_start   (pass_start),
    .pass_mask    (pass_mask),
    .head0        (head0),
    .head1        (head1),
    .head2        (head2),
    .head3        (head3),
    .flags_clear  (flags_clear),
    .pass_next_ok (pass_next_ok),
    .pass_busy    (pass_busy),
    .solve_start  (solve_start),
    .solve_done   (solve_done),
    .open_tag     (open_tag),
    .eos_taken    (eos_taken),
    .by_deadline  (by_deadline)
  );

  assign row0_ready = ready[0];
  assign row1_ready = ready[1];
  assign row2_ready = ready[2];
  assign row3_ready = ready[3];

  // STORE
  logic        st_read, st_write_re, st_write_im;
  logic [5:0]  st_read_address, st_write_address;
  logic [63:0] st_read_re, st_read_im;
  logic [39:0] st_write_data_re, st_write_data_im;

  rmc_sram_128x64 u_store_re (
    .clk           (clk),
    .test_enable   (scan_en),
    .read          (st_read),
    .read_address  ({1'b0, st_read_address}),
    .read_data     (st_read_re),
    .write         (st_write_re),
    .write_address ({1'b0, st_write_address}),
    .write_data    ({24'd0, st_write_data_re})
  );

  rmc_sram_128x64 u_store_im (
    .clk           (clk),
    .test_enable   (scan_en),
    .read          (st_read),
    .read_address  ({1'b0, st_read_address}),
    .read_data     (st_read_im),
    .write         (st_write_im),
    .write_address ({1'b0, st_write_address}),
    .write_data    ({24'd0, st_write_data_im})
  );

  logic unused_store;
  assign unused_store = ^{st_read_re[63:40], st_read_im[63:40]};

  // ACCUMULATION ENGINE
  logic [34:0] flags;
  logic        ac_read, ac_write;
  logic [5:0]  ac_read_address, ac_write_address;
  logic [39:0] ac_write_re, ac_write_im;

  rmc_estimator_accum u_accum (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (pass_start),
    .lane_mask         (pass_mask),
    .row0              (head0),
    .row1              (head1),
    .row2              (head2),
    .row3              (head3),
    .flags_clear       (flags_clear),
    .next_ok           (pass_next_ok),
    .busy              (pass_busy),
    .flags             (flags),
    .mem_read          (ac_read),
    .mem_read_address  (ac_read_address),
    .mem_read_re       (st_read_re[39:0]),
    .mem_read_im       (st_read_im[39:0]),
    .mem_write         (ac_write),
    .mem_write_address (ac_write_address),
    .mem_write_re      (ac_write_re),
    .mem_write_im      (ac_write_im)
  );

  // REGULARIZATION
  // The solver takes the lambda that the table holds for the tag at the close.
  logic [15:0] lambda;

  rmc_estimator_lambda u_lambda (
    .clk         (clk),
    .rst         (rst),
    .cfg_valid   (cfg_lambda_valid),
    .cfg_tag     (cfg_lambda_tag),
    .cfg_lambda  (cfg_lambda),
    .read_tag    (open_tag),
    .read_lambda (lambda)
  );

  // SOLVER
  logic         sv_busy, sv_read, sv_write_re, sv_write_im, pivot_failed, no_rows;
  logic [5:0]   sv_read_address, sv_write_address;
  logic [39:0]  sv_write_re_data, sv_write_im_data;
  logic [223:0] taps;

  rmc_estimator_solver u_solver (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (solve_start),
    .lambda            (lambda),
    .flags             (flags),
    .mem_read          (sv_read),
    .mem_read_address  (sv_read_address),
    .mem_read_re       (st_read_re[39:0]),
    .mem_read_im       (st_read_im[39:0]),
    .mem_write_re      (sv_write_re),
    .mem_write_im      (sv_write_im),
    .mem_write_address (sv_write_address),
    .mem_write_data_re (sv_write_re_data),
    .mem_write_data_im (sv_write_im_data),
    .busy              (sv_busy),
    .done              (solve_done),
    .taps              (taps),
    .pivot_failed      (pivot_failed),
    .no_rows           (no_rows)
  );

  // STORE ACCESS
  // The accumulation engine owns the store while a tag is open and the solver owns it from the close to the kernel.
  // These periods do not overlap, which lets sv_busy alone pick the owner.
  always_comb begin
    if (sv_busy) begin
      st_read          = sv_read;
      st_read_address  = sv_read_address;
      st_write_re      = sv_write_re;
      st_write_im      = sv_write_im;
      st_write_address = sv_write_address;
      st_write_data_re = sv_write_re_data;
      st_write_data_im = sv_write_im_data;
    end else begin
      st_read          = ac_read;
      st_read_address  = ac_read_address;
      st_write_re      = ac_write;
      st_write_im      = ac_write;
      st_write_address = ac_write_address;
      st_write_data_re = ac_write_re;
      st_write_data_im = ac_write_im;
    end
  end

  // KERNEL OUTPUT
  logic [7:0] status;
  assign status = {eos_taken, by_deadline, pivot_failed, no_rows, taps == '0};

  rmc_estimator_kernel_out u_kernel_out (
    .clk           (clk),
    .rst           (rst),
    .load          (solve_done),
    .tag           (open_tag),
    .data          (taps),
    .status        (status),
    .kernel_valid  (kernel_valid),
    .kernel_tag    (kernel_tag),
    .kernel_data   (kernel_data),
    .kernel_status (kernel_status)
  );

endmodule
