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
