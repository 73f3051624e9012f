export PLATFORM = asap7
export FLOW_DIR = $(PROJECT_DIR)/flow

# LIBRARIES AND CORNERS
# Placement and repair see the slow and the fast corner. The SRAMs come in the views that
# the build scales from their typical one.
export CORNER = WC
export CORNERS = slow fast
export SRAM_VIEWS = $(PROJECT_DIR)/build/sram_views
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(SRAM_VIEWS)/$(macro)_SS.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach macro,$(MACRO_NAMES),$(SRAM_VIEWS)/$(macro)_SS.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach macro,$(MACRO_NAMES),$(SRAM_VIEWS)/$(macro)_FF.lib)

# FLOORPLAN
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
# Supply vias next to a block's signal pins come out after the grid is built.
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_pin_clearance.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export REMOVE_ABC_BUFFERS = 0

# SCAN
# Buffer at each scan port, where the stitching leaves a port wired straight to a flop.
export SCAN_BUFFER = BUFx2_ASAP7_75t_R

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_report.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# LATER STAGES
# Kept apart so that a change to them restarts the flow at the clock tree, not at the
# floorplan. Their variables must not be read before the tree.
include $(FLOW_DIR)/clock.mk
include $(FLOW_DIR)/route.mk
