export DESIGN_NAME = rmc_estimator
export DESIGN_NICKNAME = rmc_estimator
export MACRO_NAMES = fakeregfile_128x64

include $(PROJECT_DIR)/flow/common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/rmc_estimator.sdc
# Layout mode leaves scan_en free, so that its buffer tree is sized and shift paths get hold repair.
export SIGNOFF_MODE = layout

# FLOORPLAN
# The west part of the middle band, beside the keep-out.
export DIE_AREA = 0 0 185 60
export CORE_AREA = 1.08 1.08 183.92 58.86
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/estimator_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/estimator_macros.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60

# SPARE CELLS
# Clusters beside the control logic, then spread over the rest (Sizing, Spare cells).
export SPARE_SETS = intake:2:u_intake.* solver:2:u_solver.*,-u_solver.u_mul.*,-u_solver.u_norm.*,-u_solver.u_rsqrt.* kernel:2:u_kernel_out.*
export SPARE_SPREAD = 2

# SCAN
# Flops become scan flops after the floorplan and are stitched by location after global placement.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_hook.tcl
export SCAN_CHAINS = 14
export SCAN_MAX_FLOPS = 400
