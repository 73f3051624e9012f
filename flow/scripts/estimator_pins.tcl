proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc row_link {lane} {
  concat row${lane}_valid row${lane}_ready row${lane}_eos [bus row${lane}_tag 3] [bus row${lane}_data 256]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# WEST EDGE
set_io_pin_constraint -pin_names {clk rst_n} -region left:[expr {$height / 2 - 3}]-[expr {$height / 2 + 3}] -group -order

# The sequencer's starts and bins come from the west channel, like the clock and reset.
set sequencer [concat seq_open [bus seq_start 4] [bus seq_tag 3] [bus seq_bin 4]]
set_io_pin_constraint -pin_names $sequencer -region left:[expr {$height / 2 + 5}]-[expr {$height / 2 + 17}] -group -order

# NORTH AND SOUTH EDGES
# Lanes 0 and 1 lie north of the band and lanes 2 and 3 south, each row link under its lane's row queue.
set_io_pin_constraint -pin_names [row_link 0] -region top:4-60 -group -order
set_io_pin_constraint -pin_names [row_link 1] -region top:64-120 -group -order
set_io_pin_constraint -pin_names [row_link 2] -region bottom:64-120 -group -order
set_io_pin_constraint -pin_names [row_link 3] -region bottom:4-60 -group -order

# EAST EDGE
# The kernel leaves toward its first station, beside the keep-out; configuration comes from there too.
set kernel [concat kernel_valid [bus kernel_tag 3] [bus kernel_status 8] [bus kernel_data 224]]
set_io_pin_constraint -pin_names $kernel -region right:2-[expr {$height - 14}] -group -order
set config [concat cfg_lambda_valid [bus cfg_lambda_tag 3] [bus cfg_lambda 16]]
set_io_pin_constraint -pin_names $config -region right:[expr {$height - 12}]-[expr {$height - 2}] -group -order

# SCAN
set_io_pin_constraint -pin_names [concat scan_en [bus scan_in 14]] -region top:[expr {$width - 60}]-[expr {$width - 4}] -group -order
set_io_pin_constraint -pin_names [bus scan_out 14] -region bottom:[expr {$width - 60}]-[expr {$width - 4}] -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
