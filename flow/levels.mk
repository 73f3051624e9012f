# LIBRARIES
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := RVT LVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_LIST),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
TYPICAL_LIBS := $(foreach vt,$(VT_LIST),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
FAST_LIBS := $(foreach vt,$(VT_LIST),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))
WIRE_RC := $(PLATFORM_DIR)/setRC.tcl
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# CELLS
# DFFHQx4 has no scan twin, and asynchronous or falling-edge flops none either.
# Clock gates stay out of the flow's repair but are kept where the RTL places them.
COMMON_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN*
SYNTH_DONT_USE := $(COMMON_DONT_USE)
FLOW_DONT_USE := $(COMMON_DONT_USE) ICG*

# SRAM VIEWS
# The macros ship a typical view only; slow and fast views scaled by the kit's own delay
# ratios are written into the build.
SRAM_VIEWS := $(BUILD)/sram_views
sram_slow = $(foreach macro,$(1),$(SRAM_VIEWS)/$(macro)_SS.lib)
sram_fast = $(foreach macro,$(1),$(SRAM_VIEWS)/$(macro)_FF.lib)
sram_typical = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)

# MACROS AND BLOCKS
MACROS_rmc_lane := fakeram_256x128 fakeram7_64x256
MACROS_rmc_estimator := fakeregfile_128x64
MACROS_rmc_top :=
BLOCKS_rmc_lane :=
BLOCKS_rmc_estimator :=
BLOCKS_rmc_top := rmc_lane rmc_estimator
