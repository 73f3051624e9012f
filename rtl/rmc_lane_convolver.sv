// Convolution and subtraction: output window, multiply-accumulate units and output register.
module rmc_lane_convolver
  import rmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    shift,
  input  logic [BIN_WIDTH-1:0]    shift_bin,
  input  logic                    shift_blocker,
  input  logic                    shift_output,  // the bin completes a window
  input  logic                    shift_first,   // the window centre is bin 0
  input  logic                    shift_last,    // the window centre is bin 4095
  input  logic [KERNEL_WIDTH-1:0] taps,
  input  logic                    use_taps,
  input  logic [TAG_BITS-1:0]     tag,
  output logic                    done,
  output logic                    out_valid,
  output logic                    out_sos,
  output logic [TAG_BITS-1:0]     out_tag,
  output logic                    out_uncorrected,
  output logic [BIN_WIDTH-1:0]    out_bin
);

  localparam int CENTRE = TAPS / 2;
  localparam int GROUPS = BIN_INTERVAL;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // WINDOW
  // Position j holds bin k + 3 - j, the bin that tap j multiplies.
  logic                  window_clk;
  logic [TAPS-1:0][29:0] window_bin;
  logic [TAPS-1:0]       window_blocker;
  logic [CENTRE:0][1:0]  window_type;
  logic                  window_first;
  logic                  window_last;

  rmc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_bin <= {window_bin[TAPS-2:0], shift_bin[29:0]};
    window_blocker <= {window_blocker[TAPS-2:0], shift_blocker};
    window_type <= {window_type[CENTRE-1:0], shift_bin[31:30]};
    window_first <= shift_first;
    window_last <= shift_last;
  end

  // TAP GROUPS
  // Group g feeds tap g * CONV_UNITS + u to unit u, one group a cycle.
  logic                  running;
  logic [GROUP_BITS-1:0] group;
  logic                  group_last;

  assign group_last = group == GROUP_BITS'(GROUPS - 1);

  always_ff @(posedge clk)
    if (!reset_n) begin
      running <= 1'b0;
      group <= '0;
    end else if (shift) begin
      running <= shift_output;
      group <= '0;
    end else if (running) begin
      running <= !group_last;
      group <= group + 1'b1;
    end

  // MULTIPLY PIPELINE
  logic                                mac_clk;
  logic                                operand_valid;
  logic                                operand_first;
  logic                                operand_last;
  logic                                partial_valid;
  logic                                partial_first;
  logic                                partial_last;
  logic                                product_valid;
  logic                                product_first;
  logic                                product_last;
  logic [CONV_UNITS-1:0][31:0]         unit_tap;
  logic [CONV_UNITS-1:0][29:0]         unit_value;
  logic signed [31:0]                  product_re [CONV_UNITS];
  logic signed [31:0]                  product_im [CONV_UNITS];

  always_comb
    for (int unit = 0; unit < CONV_UNITS; unit++) begin
      unit_tap[unit] = '0;
      unit_value[unit] = '0;
      for (int choice = 0; choice < GROUPS; choice++)
        if (choice * CONV_UNITS + unit < TAPS && group == GROUP_BITS'(choice)) begin
          unit_tap[unit] = taps[32*(choice*CONV_UNITS+unit) +: 32];
          if (window_blocker[choice*CONV_UNITS+unit])
            unit_value[unit] = window_bin[choice*CONV_UNITS+unit];
        end
    end

  always_ff @(posedge clk)
    if (!reset_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= running;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end

  always_ff @(posedge clk) begin
    operand_first <= group == '0;
    operand_last <= group_last;
    partial_first <= operand_first;
    partial_last <= operand_last;
    product_first <= partial_first;
    product_last <= partial_last;
  end

  // The multipliers only run for a symbol that is corrected.
  rmc_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (use_taps & (running | operand_valid | partial_valid | product_valid)),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  for (genvar unit = 0; unit < CONV_UNITS; unit++) begin : g_unit
    rmc_lane_mac u_mac (
      .clk        (mac_clk),
      .tap        (unit_tap[unit]),
      .value      (unit_value[unit]),
      .product_re (product_re[unit]),
      .product_im (product_im[unit])
    );
  end

  // ACCUMULATE
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [33:0] accumulator_re;
  logic signed [33:0] accumulator_im;
  logic               accumulated;

  always_comb begin
    sum_re = product_first ? '0 : accumulator_re;
    sum_im = product_first ? '0 : accumulator_im;
    for (int unit = 0; unit < CONV_UNITS; unit++) begin
      sum_re = sum_re + 34'(product_re[unit]);
      sum_im = sum_im + 34'(product_im[unit]);
    end
  end

  always_ff @(posedge mac_clk)
    if (product_valid) begin
      accumulator_re <= sum_re;
      accumulator_im <= sum_im;
    end

  always_ff @(posedge clk)
    if (!reset_n)
      accumulated <= 1'b0;
    else
      accumulated <= product_valid & product_last;

  // CENTRE BIN
  // The centre is taken with the last tap group and held until its sum is complete.
  logic [BIN_WIDTH-1:0] centre_bin;
  logic                 centre_edge;
  logic                 centre_first;
  logic                 centre_last;
  logic [BIN_WIDTH-1:0] late_bin;
  logic                 late_edge;
  logic                 late_first;
  logic                 late_last;

  always_ff @(posedge clk)
    if (running & group_last) begin
      centre_bin <= {window_type[CENTRE], window_bin[CENTRE]};
      centre_edge <= !window_blocker[CENTRE]
                   & ((|window_blocker[CENTRE-1:0]) ^ (|window_blocker[TAPS-1:CENTRE+1]));
      centre_first <= window_first;
      centre_last <= window_last;
    end

  always_ff @(posedge clk)
    if (partial_valid & partial_last) begin
      late_bin <= centre_bin;
      late_edge <= centre_edge;
      late_first <= centre_first;
      late_last <= centre_last;
    end

  // SUBTRACT
  // i - ((acc + 2^13) >> 14) is formed as i + ~(acc >> 14) + !acc[13].
  logic signed [21:0] corrected_i;
  logic signed [21:0] corrected_q;
  logic               apply;

  function automatic logic [14:0] saturate15(input logic signed [21:0] value);
    if (value > 22'sd16383)
      return 15'h3fff;
    else if (value < -22'sd16384)
      return 15'h4000;
    else
      return value[14:0];
  endfunction

  assign corrected_i = 22'($signed(late_bin[29:15])) + ~22'($signed(accumulator_re[33:14]))
                     + 22'(!accumulator_re[13]);
  assign corrected_q = 22'($signed(late_bin[14:0])) + ~22'($signed(accumulator_im[33:14]))
                     + 22'(!accumulator_im[13]);
  assign apply = use_taps & late_edge;
  assign done = accumulated & late_last;

  // OUTPUT REGISTER
  always_ff @(posedge clk)
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_sos <= 1'b0;
    end else begin
      out_valid <= accumulated;
      out_sos <= accumulated & late_first;
    end

  always_ff @(posedge clk)
    if (accumulated) begin
      out_tag <= tag;
      out_uncorrected <= !use_taps;
      out_bin[31:30] <= late_bin[31:30];
      out_bin[29:15] <= apply ? saturate15(corrected_i) : late_bin[29:15];
      out_bin[14:0] <= apply ? saturate15(corrected_q) : late_bin[14:0];
    end

endmodule
