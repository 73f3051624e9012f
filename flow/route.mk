# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/port_buffers.tcl
export PORT_BUFFER = BUFx4_ASAP7_75t_SL

# GDS
# The platform ships no layout for its SRAMs and register files, so they stream as empty cells.
export GDS_ALLOW_EMPTY = fake.*

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_rc.tcl
