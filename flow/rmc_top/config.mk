export DESIGN_NAME = rmc_top
export DESIGN_NICKNAME = rmc_top
export MACRO_NAMES =

include $(PROJECT_DIR)/flow/common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/rmc_top.sdc
# Layout mode leaves scan_en free, so that its buffer tree is sized and shift paths get hold repair.
export SIGNOFF_MODE = layout

# PARTITIONS
# Routed views of the lane and the estimator, each corner in a file of its own.
export BLOCK_NAMES = rmc_lane rmc_estimator
export BLOCK_VIEWS = $(PROJECT_DIR)/build
export ADDITIONAL_LEFS = $(foreach block,$(BLOCK_NAMES),$(BLOCK_VIEWS)/$(block)/views/$(block).lef)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach block,$(BLOCK_NAMES),$(BLOCK_VIEWS)/$(block)/views/$(block)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach block,$(BLOCK_NAMES),$(BLOCK_VIEWS)/$(block)/views/$(block)_fast.lib)
export ADDITIONAL_LIBS = $(foreach block,$(BLOCK_NAMES),$(BLOCK_VIEWS)/$(block)/views/$(block)_slow.lib)
export ADDITIONAL_GDS = $(foreach block,$(BLOCK_NAMES),$(BLOCK_VIEWS)/$(block)/final.gds)

# FLOORPLAN
# Four lane strips and the middle band, portrait.
export DIE_AREA = 0 0 370 475
export CORE_AREA = 1.08 1.08 368.92 473.9
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_partitions.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_top.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# NETS OVER PARTITIONS
export HELD_PINS = u_estimator/row0_* u_estimator/row3_* u_lane0/kernel_* u_lane3/kernel_*

# HOLD
# Hold is repaired on the routed layout at the fast corner alone, with extracted parasitics and
# the port budgets' reference register that sign-off picks there (Makefile, ROUTE_HOLD). Before
# routing, the tree's repair keeps no margin, and the global route's none at all, since its
# estimates read the row stations' inputs up to 60 ps worse than extraction (run top-r22).
export HOLD_SLACK_MARGIN = $(if $(filter do-4_% do-5_%,$(MAKECMDGOALS)),-1000,0)

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.50

# SPARE CELLS
# Clusters beside the control logic, then spread over the rest (Sizing, Spare cells).
export SPARE_SETS = config:4:u_config.* sequencer:4:u_sequencer.* status:2:u_status.* stations:4:u_row_station*,u_kernel_station*
export SPARE_SPREAD = 4
# The channels are 9 to 10 um wide, so only the halo and the pins' own strip are kept clear.
export SPARE_MACRO_CLEAR = 1.5
export SPARE_EDGE_CLEAR = 3

# SCAN
# The top's own flops form chains 62 to 73. The registers at both ends of the partitions'
# chains stay plain flops on those chains.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/top_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_hook.tcl
export SCAN_REGIONS = 1
export SCAN_KEEP = chain_in* chain_out_q*
export SCAN_FIRST_CHAIN = 62
export SCAN_CHAINS = 12
export SCAN_MAX_FLOPS = 400
# In layout mode the scan enable has no input delay (constraints), so the enable pins of the
# scan flops and partitions are left untimed here, and sign-off holds them constant.
export OPEN_ENDPOINTS = */SE */scan_en

# PORT REGISTERS
# Port registers that the tree leaves more than 10 ps before their mean get another leaf
# buffer or one more buffer ahead of them (scripts/port_clock.tcl, after the tree).
export PORT_CLOCK_EARLY = 10
export PORT_CLOCK_SLEW = 60
export PORT_CLOCK_IGNORE = clk rst_n scan_en
# The status unit's output registers came 30 to 58 ps before the mean at sign-off (run
# signoff-f1), where this step's estimate had every port register within 20 ps of it, so
# their leaves aim 40 ps after the mean.
export PORT_CLOCK_LATE = u_status.out_*
export PORT_CLOCK_LATE_PS = 40
export PORT_CLOCK_CELLS = BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
	BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
