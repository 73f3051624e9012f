source $::env(FLOW_DIR)/scripts/lane_plan.tcl

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set queue_east [expr {$lane_west_logic + 33.25}]

# WEST EDGE
# Clock and reset at the band end, then the antenna stream and configuration.
set_io_pin_constraint -pin_names {rst_n clk} -region left:1-6 -group -order
set stream_in [concat in_valid in_sos [bus in_tag 3] [bus in_bin 32] [bus in_pilot 32] cfg_enable [bus cfg_threshold 30]]
set_io_pin_constraint -pin_names $stream_in -region left:8-[expr {$height - 2}] -group -order

# EAST EDGE
set stream_out [concat out_valid out_sos [bus out_tag 3] out_uncorrected [bus out_bin 32]]
set_io_pin_constraint -pin_names $stream_out -region right:8-[expr {$height - 2}] -group -order

# BAND EDGE
# Row pins under the row builder and the row queue, kernel pins under the taps at the east end.
set row_link [concat row_valid row_ready row_eos [bus row_tag 3] [bus row_data 256]]
set_io_pin_constraint -pin_names $row_link -region bottom:4-[expr {$queue_east + 4}] -group -order
set kernel [concat kernel_valid [bus kernel_tag 3] [bus kernel_data 224]]
set_io_pin_constraint -pin_names $kernel -region bottom:[expr {$width - $lane_kernel_span}]-[expr {$width - 4}] -group -order

# NORTH EDGE
set scan [concat scan_en [bus scan_in 12] [bus scan_out 12]]
set_io_pin_constraint -pin_names $scan -region top:8-80 -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
