# A database, or a netlist to link
if {[info exists ::env(ECO_DB)]} {
  read_db $::env(ECO_DB)
} else {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(ECO_NETLIST)
  link_design $::env(ECO_DESIGN)
}
set block [ord::get_db_block]

proc net_name {net} {
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

# PORTS, CELLS AND PINS
set dump [open $::env(ECO_DUMP) w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $dump "port [$bterm getName] [$bterm getIoType] [net_name [$bterm getNet]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $dump "cell [$inst getName] [$master getName] [$master getType] $x $y [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set mterm [$iterm getMTerm]
    puts $dump "pin [$inst getName] [$mterm getName] [$mterm getIoType] [net_name [$iterm getNet]]"
  }
}
close $dump
