# Lane strip as drawn for lanes 0 and 1: data runs west to east and the middle band lies south.
# Widths in um, from the west edge of the core.
set lane_west_logic 42.12          ;# input registers, detector, row builder
set lane_queue_gap 6.48            ;# row queue to the first buffer pair
set lane_pair_channel 12.42        ;# shared pin channel inside a facing pair
set lane_pair_gap 0.072            ;# between pairs, the M4 spacing to wide metal
set lane_kernel_span 82.0          ;# east end that holds taps, window and multipliers
