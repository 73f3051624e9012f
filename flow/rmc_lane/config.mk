export DESIGN_NAME = rmc_lane
export DESIGN_NICKNAME = rmc_lane
export MACRO_NAMES = fakeram_256x128 fakeram7_64x256

include $(PROJECT_DIR)/flow/common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/rmc_lane.sdc
# Layout mode leaves scan_en free, so that its buffer tree is sized and shift paths get hold repair.
export SIGNOFF_MODE = layout

# FLOORPLAN
# One lane strip; the core keeps 1.08 um (four sites, four rows) clear of the pins.
export DIE_AREA = 0 0 350 92
export CORE_AREA = 1.08 1.08 348.92 90.99
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/lane_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/lane_macros.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60

# SPARE CELLS
# Clusters beside the control logic, then spread over the rest (Sizing, Spare cells).
export SPARE_SETS = input:3:u_input.* rows:3:u_rows.* output:3:u_output.*,-u_output.u_convolver.*
export SPARE_SPREAD = 3

# SCAN
# Flops become scan flops after the floorplan and are stitched by location after global placement.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_hook.tcl
export SCAN_CHAINS = 12
export SCAN_MAX_FLOPS = 380

# The taps' clock gates one buffer later than the tree puts them (flow/scripts/clock_repair.tcl,
# Late clock gates): their enable comes from the kernel port.
export CLOCK_DELAY_PINS = u_taps.g_half*.u_gate.u_cell/CLK
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
# Each of them then drives its own leaves, as whichever of these lands its registers nearest
# the mean arrival (Floorplan and clocking, Clocking).
export CLOCK_DELAY_GATES = ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
export CLOCK_DELAY_SLEW = 60
