export DESIGN_NAME = rmc_top
export DESIGN_NICKNAME = rmc_top
export MACRO_NAMES =

include $(PROJECT_DIR)/flow/common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/rmc_top.sdc

# PARTITIONS
# Placed views of the lane and the estimator, each corner in a file of its own.
export BLOCK_NAMES = rmc_lane rmc_estimator
export BLOCK_VIEWS = $(PROJECT_DIR)/build
export ADDITIONAL_LEFS = $(foreach block,$(BLOCK_NAMES),$(BLOCK_VIEWS)/$(block)/views/$(block).lef)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach block,$(BLOCK_NAMES),$(BLOCK_VIEWS)/$(block)/views/$(block)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach block,$(BLOCK_NAMES),$(BLOCK_VIEWS)/$(block)/views/$(block)_fast.lib)
export ADDITIONAL_LIBS = $(foreach block,$(BLOCK_NAMES),$(BLOCK_VIEWS)/$(block)/views/$(block)_slow.lib)

# FLOORPLAN
# Four lane strips and the middle band, portrait.
export DIE_AREA = 0 0 370 475
export CORE_AREA = 1.08 1.08 368.92 473.9
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_partitions.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_top.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.50

# Until the partitions' chains are stitched, their scan outputs are constants and the top's
# scan outputs that they drive start no path.
export OPEN_ENDPOINTS = scan_out*
