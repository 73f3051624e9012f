# The level's constraints in one mode, written out with the port budgets' reference register
# resolved, so that the level can be timed where the budget helper is not installed.
set_thread_count $::env(HANDOFF_THREADS)

# LIBRARIES
# Both corners are loaded, as in the flow after the tree, so that the reference register is
# the one that the flow and sign-off chose.
define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# LAYOUT
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_OUT)

# A file that fails a check below is removed, so that no set can take it.
proc refuse {message} {
  file delete $::env(HANDOFF_OUT)
  puts stderr "handoff_sdc: $::env(HANDOFF_OUT) $message"
  exit 1
}

# A budget left without its reference register would count from the ideal clock edge.
set written [open $::env(HANDOFF_OUT)]
set content [read $written]
close $written
if {![regexp -- {-reference_pin} $content]} {
  refuse "has no port budget against a reference register"
}

# The mode must have reached the constraints: func holds scan_en at 0 and shift at 1. The
# constraints set variables of their own, so the mode is read again from the environment.
set mode $::env(HANDOFF_MODE)
set enable [dict get {func 0 shift 1} $mode]
if {[string first "set_case_analysis $enable \[get_ports {scan_en}\]" $content] < 0} {
  refuse "does not hold scan_en at $enable for $mode"
}
puts "handoff_sdc: $mode written to $::env(HANDOFF_OUT)"
