# CLOCK TREE
# Timing is repaired after the tree in POST_CTS_TCL, once the SDC has been read again, since
# the port budgets count from the built tree. The flow unsets SDC_FILE by then.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)

# Unbounded, the tree builder spends skew on timing. 60 ps of slew at the slow corner keeps
# the clock pins well under the typical corner's limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 60

# REPAIR
# The repairs from the tree on aim 20 ps past the period, for the wires to come. The
# floorplan's repair reads the same variable, and with it the lane placed 95 ps worse
# (run lane-r9), so it is set only for the flow's steps 4 to 6, by their make goals.
export SETUP_SLACK_MARGIN = $(if $(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),20)

# The floorplan's repair takes this margin only where it is below 0.
export HOLD_SLACK_MARGIN = 10
