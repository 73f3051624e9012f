// Blocker detector: power of a bin against the threshold, over two stages.
module rmc_lane_detector (
  input  logic        clk,        // gated by the caller to the cycles that take a bin
  input  logic [29:0] bin,        // {i, q}
  input  logic [29:0] threshold,  // applied to the registered squares
  output logic        blocker
);

  // SQUARE PARTS
  // A component splits into a signed upper part (bits 14:8) and an unsigned lower byte.
  // Bit 1 of a square is not stored, because it is always clear (bit 0 equals bit 0 of the root).
  logic        [11:0] upper_square [2];
  logic signed [14:0] cross_term [2];
  logic        [14:0] lower_square [2];

  always_ff @(posedge clk)
    for (int part = 0; part < 2; part++) begin
      upper_square[part] <= {11'(13'($signed(bin[15*part+8 +: 7]) * $signed(bin[15*part+8 +: 7])) >> 2),
                             bin[15*part+8]};
      cross_term[part] <= $signed(bin[15*part+8 +: 7]) * $signed({1'b0, bin[15*part +: 8]});
      lower_square[part] <= {14'(16'(bin[15*part +: 8] * bin[15*part +: 8]) >> 2), bin[15*part]};
    end

  // COMPARE
  logic signed [31:0] power;

  always_comb begin
    power = '0;
    for (int part = 0; part < 2; part++)
      power = power + $signed({3'b0, upper_square[part][11:1], 1'b0, upper_square[part][0], 16'b0})
            + (32'(cross_term[part]) <<< 9)
            + $signed({16'b0, lower_square[part][14:1], 1'b0, lower_square[part][0]});
  end

  assign blocker = power > $signed({2'b0, threshold});

endmodule
