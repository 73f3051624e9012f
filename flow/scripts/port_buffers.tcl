# PORT BUFFERS
# Timing repair can take out a port's buffer where the port meets logic that is short of
# time, as the kernel's valid and tag do at the taps' clock gates. Sign-off wants a buffer
# at every port that switches, so one is put back here and kept from later repairs.
set block [ord::get_db_block]
set clocks [get_full_name [get_property [all_clocks] sources]]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clocks} continue
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 0 || [string match TIE* [lindex $cells 0]]} continue
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch $buffer
  puts "port_buffers: [$bterm getName] ([join $cells {, }]) buffered by [get_full_name $buffer]"
  incr added
}
puts "port_buffers: $added ports buffered again"

detailed_placement
global_connect
