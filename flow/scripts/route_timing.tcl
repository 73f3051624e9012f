# Endpoint slack of a routed level at one corner and mode, in a session of its own, as sign-off
# times it: libraries, layout, parasitics, then the constraints.
set_thread_count $::env(TIMING_THREADS)
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::SIGNOFF_MODE $::env(TIMING_MODE)
set ::clock_tree_built 1
set channel [open $::env(TIMING_REFERENCE)]
set ::port_reference [string trim [read $channel]]
close $channel
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The constraints' port loads reach the timer only once the parasitics are read again, since
# asking for the mean arrival has already reduced each net.
read_spef $::env(TIMING_SPEF)

# WORST ENDPOINTS
# One path for each endpoint, worst first.
set side $::env(TIMING_SIDE)
set count $::env(TIMING_COUNT)
set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts stderr "route_timing: no $side path"
  exit 1
}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "route_timing %s %.6f %s %s" $side [get_property $path slack] $end $start]
}
