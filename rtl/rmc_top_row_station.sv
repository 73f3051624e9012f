// Single-entry register slice on one row link, with a registered ready.
module rmc_top_row_station
  import rmc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // LANE SIDE
  input  logic                lane_valid,
  output logic                lane_ready,
  input  logic                lane_eos,
  input  logic [TAG_BITS-1:0] lane_tag,
  input  logic [255:0]        lane_data,

  // ESTIMATOR SIDE
  output logic                estimator_valid,
  input  logic                estimator_ready,
  output logic                estimator_eos,
  output logic [TAG_BITS-1:0] estimator_tag,
  output logic [255:0]        estimator_data,

  output logic                arrived            // the slice took a transfer in the previous cycle
);

  // HANDSHAKE
  logic take;
  logic give;
  logic full_next;

  assign take = lane_valid && lane_ready;
  assign give = estimator_valid && estimator_ready;
  assign full_next = take || (estimator_valid && !give);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      estimator_valid <= 1'b0;
      lane_ready <= 1'b0;
      arrived <= 1'b0;
    end else begin
      estimator_valid <= full_next;
      lane_ready <= !full_next;
      arrived <= take;
    end
  end

  // PAYLOAD
  logic gated_clk;

  rmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Slot 4 of a row is zero by definition (an edge bin is outside the mask), so it
  // passes through as the lane's constant and takes no register.
  logic [95:0] upper_slots;
  logic [127:0] lower_slots;

  always_ff @(posedge gated_clk) begin
    estimator_eos <= lane_eos;
    estimator_tag <= lane_tag;
    upper_slots <= lane_data[255:160];
    lower_slots <= lane_data[127:0];
  end

  assign estimator_data = {upper_slots, lane_data[159:128], lower_slots};

endmodule
