source $::env(FLOW_DIR)/scripts/spares.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
