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

# SPARE CELLS
# Clusters for metal-only fixes, placed after global placement (Floorplan and clocking, Spare
# cells). The flop is a scan flop on the tree and the chains, with only D tied.
export SPARE_PREFIX = spare_
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CELLS = SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
	NOR2x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R NOR3x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
	AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx4_ASAP7_75t_L
export SPARE_CLOCK = clk
export SPARE_MACRO_CLEAR = 6
export SPARE_MOUTH_CLEAR = 15
export SPARE_EDGE_CLEAR = 6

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
