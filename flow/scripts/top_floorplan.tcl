source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# NETS OVER PARTITIONS
# The outer lanes' kernels and the estimator's rows from the outer lanes' stations cross the
# inner lanes, where no buffer can stand. Repairs would buffer them through the side
# channels, so they are kept whole and cross on M7, where a route over a lane strip takes
# under 100 ps (Port budgets).
set held 0
foreach pattern $::env(HELD_PINS) {
  foreach pin [get_pins -quiet $pattern] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set_dont_touch $net
      incr held
    }
  }
}
if {$held == 0} {
  error "top_floorplan: no nets on $::env(HELD_PINS)"
}
puts "top_floorplan: $held nets kept whole"
