# MACRO CLOCK PINS
# Each SRAM clock pin is driven by its clock gate, which the tree builder clocks from a leaf
# of the register tree, balanced with the registers' leaves; a hardened partition's clock pin
# hangs on a leaf itself. A clock pin that no buffer of the tree drives, or an SRAM clock pin
# without its gate, stops the flow.
proc clock_repair_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sram [string match fake* [[$inst getMaster] getName]]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set gate NULL
    if {$sram} {
      # Up through the gate's own leaf buffers, if the tree builder added any, to the gate.
      for {set depth 0} {$depth < 4} {incr depth} {
        set driver [clock_repair_driver $net]
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set gate $driver
          break
        }
        if {![string match BUF* $master]} break
        set net [[$driver findITerm A] getNet]
      }
      if {$gate eq "NULL"} {
        error "clock_repair: [get_full_name $pin] is not driven by a clock gate"
      }
      set net [[$gate findITerm CLK] getNet]
    }
    set driver [clock_repair_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "clock_repair: [get_full_name $pin] is not on a leaf of the tree"
    }
    if {$sram} {
      puts "clock_repair: [get_full_name $pin] by [$gate getName] on [$net getName]"
    } else {
      puts "clock_repair: [get_full_name $pin] on [$net getName]"
    }
  }
}

# Clock pins below the given pins, through buffers.
proc clock_repair_sinks {pins} {
  set sinks {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend sinks {*}[clock_repair_sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc clock_repair_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# LATE CLOCK GATES
# The taps' clock gates take their enable from the kernel port, whose budget counts from the
# mean clock arrival, while the tree clocks a gate well ahead of its registers. Run lane-p1
# had the kernel port reach them 3.3 ps late at SS, with 455 ps to spare on every path from
# the taps' registers. Each leaf net that drives pins of CLOCK_DELAY_PINS gets one
# CLOCK_DELAY_CELL ahead of those pins alone, which clocks the gates and their registers later.
if {[info exists ::env(CLOCK_DELAY_PINS)] && $::env(CLOCK_DELAY_PINS) ne ""} {
  set delay_nets [dict create]
  foreach pattern $::env(CLOCK_DELAY_PINS) {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} { error "clock_repair: no clock pin matches $pattern" }
    foreach pin $found {
      dict lappend delay_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set index 0
  dict for {net pins} $delay_nets {
    set xs {}; set ys {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x; lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net [get_nets $net] -load_pins $pins \
      -location [list $x $y] -buffer_name clock_delay_$index -net_name clock_delay_net_$index
    puts "clock_repair: [llength $pins] pins of $net behind clock_delay_$index ($::env(CLOCK_DELAY_CELL))"
    incr index
  }

  # OWN LEAVES OF THE LATE GATES
  # The delay clocks the gates' registers as late as the gates, and the taps' registers take
  # the kernel port's data: in run lane-r14 all 448 of them stood 34 ps after the mean arrival
  # at SS, which made the lane's port skew 35.9 ps. So each delayed gate drives its leaf buffers
  # itself, without the buffer that the tree builder put between them, and takes whichever of
  # CLOCK_DELAY_GATES brings its registers nearest the mean arrival, with the slew at its
  # leaves within CLOCK_DELAY_SLEW ps.
  if {[info exists ::env(CLOCK_DELAY_GATES)] && $::env(CLOCK_DELAY_GATES) ne ""} {
    set gates {}
    dict for {net pins} $delay_nets {
      foreach pin $pins { lappend gates [get_cells -of_objects $pin] }
    }
    foreach gate $gates {
      set output [get_pins -of_objects $gate -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      set root [get_cells -of_objects $loads]
      if {[llength $loads] != 1 || ![string match BUF* [get_property [get_lib_cells -of_objects $root] name]]} {
        error "clock_repair: [get_full_name $gate] drives [llength $loads] pins, not one buffer of the tree"
      }
      set root [get_full_name $root]
      set count [llength [[ord::get_db_block] getInsts]]
      remove_buffers [list $root]
      if {[llength [[ord::get_db_block] getInsts]] != $count - 1} {
        error "clock_repair: taking out $root took out other cells too"
      }
      puts "clock_repair: [get_full_name $gate] drives the leaves of $root, which is taken out"
    }
    estimate_parasitics -placement

    # Sizing against the mean arrival
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend registers $pin }
    }
    foreach gate $gates {
      set leaves [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] \
        -filter "direction == input"]
      set sinks [clock_repair_sinks $leaves]
      set original [get_property [get_lib_cells -of_objects $gate] name]
      set best ""
      foreach candidate [concat $original $::env(CLOCK_DELAY_GATES)] {
        if {![replace_cell $gate $candidate]} { error "clock_repair: [get_full_name $gate] can't take $candidate" }
        estimate_parasitics -placement
        set slew 0.0
        foreach leaf $leaves { set slew [expr {max($slew, [get_property $leaf slew_max])}] }
        set gap [expr {[clock_repair_mean $sinks] - [clock_repair_mean $registers]}]
        puts [format "clock_repair: %s as %s: %d registers %+.1f ps from the mean, slew %.1f ps at its leaves" \
          [get_full_name $gate] $candidate [llength $sinks] $gap $slew]
        if {$slew <= $::env(CLOCK_DELAY_SLEW) && ($best eq "" || abs($gap) < abs($best_gap))} {
          set best $candidate
          set best_gap $gap
        }
      }
      if {$best eq ""} {
        error "clock_repair: no cell of CLOCK_DELAY_GATES drives the leaves of [get_full_name $gate] within $::env(CLOCK_DELAY_SLEW) ps"
      }
      replace_cell $gate $best
      puts "clock_repair: [get_full_name $gate] takes $best"
    }
    estimate_parasitics -placement
  }
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC finds once the tree is built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# PORT REGISTERS
if {[info exists ::env(PORT_CLOCK_EARLY)]} {
  source $::env(FLOW_DIR)/scripts/port_clock.tcl
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
