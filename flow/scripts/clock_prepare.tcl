# CLOCK WIRES
# The platform prices clock wire at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# CLOCK GATES
# A gate is clocked up to 180 ps ahead of its registers, and the kernel port reaches the
# taps' gates through two cells, so the RTL's gates take the SLVT flavour, whose enable
# setup is 20 ps shorter. Repair leaves clock gates alone.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^(ICGx[0-9]+)_ASAP7_75t_(R|L)$} $name {\1_ASAP7_75t_SL} fast]} {
    $inst swapMaster [$db findMaster $fast]
  }
}
