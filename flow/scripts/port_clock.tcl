# PORT REGISTERS' CLOCK
# Sign-off holds every register at a data or scan port within 5% of the period of the mean
# clock arrival of all of them. The tree builder balances all sinks alike, and in run top-r19
# sixteen output registers on one leaf came 47.9 ps early at the slow corner, 0.9 ps past
# the window; at this stage (placement wires) the same registers read 15 to 23 ps early.
# So each leaf whose port registers average more than PORT_CLOCK_EARLY ps before the mean
# gets whichever brings them nearest the mean, with the sinks' slew within PORT_CLOCK_SLEW
# ps: another leaf buffer of PORT_CLOCK_CELLS, or one of them inserted ahead of the port
# registers alone.
set early_ps $::env(PORT_CLOCK_EARLY)
set slew_ps $::env(PORT_CLOCK_SLEW)

# Leaves whose port registers match PORT_CLOCK_LATE aim PORT_CLOCK_LATE_PS after the mean,
# where routing is known to bring them earlier than this stage's estimate.
set late_patterns $::env(PORT_CLOCK_LATE)
set late_ps $::env(PORT_CLOCK_LATE_PS)

proc port_clock_pins {ignored} {
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $ignored [get_full_name $port]] < 0} { lappend inputs $port }
  }
  set pins [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical]} continue
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return $pins
}

proc port_clock_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc port_clock_spread {pins label} {
  set arrivals {}
  dict for {name pin} $pins { lappend arrivals [list $name [get_property $pin arrival_max_rise]] }
  set mean [port_clock_mean [dict values $pins]]
  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] first_name first
  lassign [lindex $sorted end] last_name last
  puts [format "port_clock: %s: %d port registers, mean %.1f ps, earliest %+.1f ps (%s), latest %+.1f ps (%s)" \
    $label [llength $arrivals] $mean [expr {$first - $mean}] $first_name [expr {$last - $mean}] $last_name]
  return $mean
}

proc port_clock_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

set pins [port_clock_pins $::env(PORT_CLOCK_IGNORE)]
if {[dict size $pins] == 0} { error "port_clock: no register at a data or scan port" }
set mean [port_clock_spread $pins "before"]

# Port registers by leaf
set leaves [dict create]
dict for {name pin} $pins {
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set changed 0
dict for {net_name loads} $leaves {
  set before [port_clock_mean $loads]
  set target $mean
  foreach pin $loads {
    foreach pattern $late_patterns {
      if {[string match $pattern [get_full_name $pin]]} { set target [expr {$mean + $late_ps}] }
    }
  }
  if {$before >= $target - $early_ps} continue
  set net [get_nets $net_name]
  set cell [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
  set original [get_property [get_lib_cells -of_objects $cell] name]
  # Other leaf buffers
  set best [list leaf $original]
  set best_gap [expr {abs($target - $before)}]
  foreach candidate $::env(PORT_CLOCK_CELLS) {
    if {![replace_cell $cell $candidate]} { error "port_clock: [get_full_name $cell] can't take $candidate" }
    estimate_parasitics -placement
    set gap [expr {abs($target - [port_clock_mean $loads])}]
    if {$gap < $best_gap && [port_clock_slew $net] <= $slew_ps} {
      set best [list leaf $candidate]
      set best_gap $gap
    }
  }
  replace_cell $cell $original
  # Or one more buffer
  set added [insert_buffer -buffer_cell [lindex $::env(PORT_CLOCK_CELLS) end] -load_pins $loads \
    -buffer_name port_clock -net_name port_clock]
  set added [get_cells [get_full_name $added]]
  set added_net [get_nets -of_objects [lindex [get_pins -of_objects $added -filter "direction == output"] 0]]
  foreach candidate $::env(PORT_CLOCK_CELLS) {
    replace_cell $added $candidate
    estimate_parasitics -placement
    set gap [expr {abs($target - [port_clock_mean $loads])}]
    if {$gap < $best_gap && [port_clock_slew $added_net] <= $slew_ps && [port_clock_slew $net] <= $slew_ps} {
      set best [list added $candidate]
      set best_gap $gap
    }
  }
  lassign $best where choice
  if {$where eq "added"} {
    replace_cell $added $choice
    set what "[get_full_name $added] ($choice) ahead of them"
    incr changed
  } else {
    set count [llength [[ord::get_db_block] getInsts]]
    remove_buffers [list [get_full_name $added]]
    if {[llength [[ord::get_db_block] getInsts]] != $count - 1} {
      error "port_clock: taking out [get_full_name $added] took out other cells too"
    }
    replace_cell $cell $choice
    set what "leaf buffer $original -> $choice"
    if {$choice ne $original} { incr changed }
  }
  estimate_parasitics -placement
  puts [format "port_clock: %s, %d port registers: %s, from %+.1f to %+.1f ps, aimed at %+.1f ps" $net_name \
    [llength $loads] $what [expr {$before - $mean}] [expr {[port_clock_mean $loads] - $mean}] [expr {$target - $mean}]]
}
puts "port_clock: $changed leaves changed"
port_clock_spread $pins "after"
