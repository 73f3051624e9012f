# Parasitics of a routed layout as sign-off extracts them, from the DEF read through the LEFs.
# The technology LEF holds no cut resistance: the platform's values come from its RC script,
# which needs a library loaded first for its units.
foreach lib $::env(EXTRACT_LIBS) { read_liberty $lib }
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)
source $::env(EXTRACT_RC)

set missing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getRoutingLevel] == 0 && [string match V* [$layer getName]]
      && [$layer getName] ni {V0 V9} && [$layer getResistance] <= 0} {
    lappend missing [$layer getName]
  }
}
if {[llength $missing] > 0} {
  puts stderr "extract: no resistance for the cuts $missing"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
