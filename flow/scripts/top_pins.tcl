source $::env(FLOW_DIR)/scripts/top_plan.tcl

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# ANTENNA STREAMS
# Inputs on the west edge and outputs on the east edge, each beside its lane, so in antenna
# order from north to south.
for {set lane 0} {$lane < 4} {incr lane} {
  set bottom [top_strip_bottom $height [top_lane_strip $lane]]
  set top [expr {$bottom + $::top_lane_height}]
  set inputs [concat ant${lane}_valid ant${lane}_sos [bus ant${lane}_bin 32] [bus ant${lane}_pilot 32]]
  set_io_pin_constraint -pin_names $inputs -region left:[expr {$bottom + 4}]-[expr {$top - 4}] -group -order
  set outputs [concat out${lane}_valid out${lane}_sos [bus out${lane}_bin 32]]
  set_io_pin_constraint -pin_names $outputs -region right:[expr {$bottom + 4}]-[expr {$top - 4}] -group -order
}

# CLOCK AND RESET
# West edge beside the band.
set band [top_strip_bottom $height 2]
set_io_pin_constraint -pin_names {clk rst_n} -region left:[expr {$band + 27}]-[expr {$band + 33}] -group -order

# SCAN
set_io_pin_constraint -pin_names [concat scan_en [bus scan_in 74]] -region top:20-[expr {$width - 20}] -group -order
set_io_pin_constraint -pin_names [bus scan_out 74] -region bottom:20-[expr {$width - 20}] -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
