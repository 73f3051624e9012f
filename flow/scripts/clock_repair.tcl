# SRAM CLOCK PINS
# The tree builder gives each SRAM a leaf of its own in the register tree, balanced with
# the registers' leaves. A clock pin that no buffer of the tree drives stops the flow.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "clock_repair: [get_full_name $pin] is not on a leaf of the tree"
    }
    puts "clock_repair: [get_full_name $pin] on [$net getName]"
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
