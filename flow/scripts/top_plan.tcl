# Strips from north to south: lane 0, lane 1, the middle band, lane 2, lane 3 (um).
set ::top_edge_gap 5.0             ;# die edge to the first and last strip
set ::top_channel 9.25             ;# between strips
set ::top_side_channel 10.0        ;# west and east edges to the partitions
set ::top_lane_height 92.0
set ::top_band_height 60.0

# Keep-out for the process and temperature monitor: a 40 um square centred 45 um east of
# the die's centre line, in the middle of the band.
set ::top_keepout_size 40.0
set ::top_keepout_east 45.0

# Strip 0 is lane 0, 2 the band, 4 lane 3.
proc top_strip_bottom {die_height strip} {
  set heights [list $::top_lane_height $::top_lane_height $::top_band_height $::top_lane_height $::top_lane_height]
  set y [expr {$die_height - $::top_edge_gap}]
  for {set index 0} {$index <= $strip} {incr index} {
    set y [expr {$y - [lindex $heights $index]}]
    if {$index < $strip} {
      set y [expr {$y - $::top_channel}]
    }
  }
  return $y
}

proc top_strip_height {strip} {
  expr {$strip == 2 ? $::top_band_height : $::top_lane_height}
}

# Lane n sits in strip 0, 1, 3 or 4.
proc top_lane_strip {lane} {
  lindex {0 1 3 4} $lane
}
