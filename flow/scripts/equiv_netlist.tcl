read_db $::env(NETLIST_DB)

# Outputs that the layout adds or rewires (scan) leave this copy only; the database stays as it is.
set block [ord::get_db_block]
foreach pattern $::env(NETLIST_DROP) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(NETLIST_OUT)
