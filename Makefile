THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
LEVELS := rmc_lane rmc_estimator rmc_top
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/tools.mk
include flow/levels.mk

.PHONY: all synth floorplan place check test-check early FORCE
all: place

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
check: $(addprefix check-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

FORCE:

# SOURCES
# A level's RTL is the file list of designs/LEVEL.json once it exists, else rtl/ with the
# package first. FILES_LEVEL on the command line replaces either.
json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
rtl_files = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv rtl/macros/*.sv))
level_files = $(or $(FILES_$(1)),$(if $(wildcard designs/$(1).json),$(call json_files,designs/$(1).json),$(rtl_files)))

# CONTENT STAMPS
# A stamp holds a hash of its inputs' content and is rewritten only when that changes, so a
# stage runs again only when what it reads has changed, whatever the files' dates say.
# $(1) stamp, $(2) files, $(3) settings
define update_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).files
	@{ echo '$(strip $(3))'; cat $(1).files; } | sha256sum > $(1).new
	@rm -f $(1).files
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# THE FLOW
# $(1) level
# One job: the flow's targets named together depend on each other's results, which its
# Makefile does not declare, so a parallel make copies a database before it is written.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
	OPENROAD_EXE=$(PNR_EXE) \
	$(PNR_FLOW_VARS) \
	NUM_CORES=$(THREADS) \
	ASAP7_USE_VT="$(VT_LIST)" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/$(1)/synth/$(1).v
results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
views = $(addprefix $(BUILD)/$(1)/views/$(1),.lef _slow.lib _typical.lib _fast.lib)
# A partition's views, one corner a session: $(1) level, $(2) corner, $(3) libraries.
view_run = env VIEW_CORNER=$(2) VIEW_LIBS="$(3)" \
	VIEW_DB=$(call results,$(1))/6_final.odb VIEW_SDC=$(call results,$(1))/6_final.sdc \
	VIEW_SPEF=$(call results,$(1))/6_final.spef VIEW_DIR=$(BUILD)/$(1)/views \
	$(PNR_EXE) -exit flow/scripts/views.tcl > $(BUILD)/$(1)/views/$(2).log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/views/$(2).log; exit 1; }

# The level's settings, the hooks that they name and the files that those source.
named_scripts = $(addprefix flow/,$(shell grep -ho 'scripts/[A-Za-z0-9_]*\.tcl' $(1)))
flow_scripts = $(sort flow/common.mk flow/$(1)/config.mk $(call named_scripts,flow/common.mk flow/$(1)/config.mk) \
	$(call named_scripts,$(call named_scripts,flow/common.mk flow/$(1)/config.mk)))
# A later stage's settings and the hooks that they name.
stage_scripts = $(sort $(1) $(call named_scripts,$(1)))

# EXTRACTION
# The router's own extraction reads other capacitances than sign-off's from the same routed
# DEF: 7.5% more at the median net, 7% less on the clock root, and up to 60% apart (run record
# top-r23). Routed layouts are therefore extracted as sign-off does it, from the DEF, and every
# later step reads that SPEF.
EXTRACT_EXE ?= openroad
EXTRACT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
EXTRACT_SCRIPTS := flow/scripts/extract.tcl flow/scripts/write_def.tcl flow/scripts/port_reference.tcl
extract_lefs = $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef)
# $(1) level, $(2) DEF, $(3) SPEF, $(4) log
extract_run = env EXTRACT_LIBS=$(firstword $(FAST_LIBS)) EXTRACT_LEFS="$(call extract_lefs,$(1))" \
	EXTRACT_DEF=$(2) EXTRACT_RC=$(WIRE_RC) EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$(3) \
	$(EXTRACT_EXE) -exit flow/scripts/extract.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
# The port budgets' reference register as sign-off's timer picks it at one corner.
# $(1) level, $(2) DEF, $(3) SPEF, $(4) libraries, $(5) mode, $(6) SDC, $(7) output, $(8) log
reference_run = env REFERENCE_LIBS="$(4)" REFERENCE_LEFS="$(call extract_lefs,$(1))" REFERENCE_DEF=$(2) \
	REFERENCE_SPEF=$(3) REFERENCE_MODE=$(5) REFERENCE_SDC=$(6) REFERENCE_OUT=$(7) \
	$(EXTRACT_EXE) -exit flow/scripts/port_reference.tcl > $(8) 2>&1 || { tail -20 $(8); exit 1; }
# $(1) database, $(2) DEF, $(3) log
def_run = env DEF_DB=$(1) DEF_OUT=$(2) $(PNR_EXE) -exit flow/scripts/write_def.tcl > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }
# The final report's SPEF is replaced by this extraction of the final DEF.
final_extract = $(call extract_run,$(1),$(2)/6_final.def,$(2)/6_final.spef,$(3))

# HOLD ON THE ROUTED LAYOUT
# At the levels listed, hold is repaired once more after routing, on the routed layout's
# extracted parasitics (flow/scripts/hold_route.tcl), before the final report: a round at each
# corner, in a session of its own, each extracted afresh. The margin is in ps (Floorplan and
# clocking, Hold after routing).
ROUTE_HOLD := rmc_top
# The lanes' outputs into the top's status registers held 1 ps by the lanes' views and came
# up to 0.74 ps short in flat timing once those registers were clocked later (port skew), so
# the repair keeps 5 ps.
ROUTE_HOLD_MARGIN := 5
ROUTE_HOLD_CORNERS := fast slow
# The platform bars its fractional-drive cells, whose pins are hard to reach in a crowded
# placement. The repair after routing adds its cells one by one beside cells that stay put, and
# the router reaches them, so the delay cells are freed for it (Floorplan and clocking, Hold
# after routing).
ROUTE_HOLD_DELAY_CELLS := HB*xp67_ASAP7_75t_*
ROUTE_HOLD_SCRIPTS := flow/scripts/hold_route.tcl flow/scripts/final_rc.tcl $(EXTRACT_SCRIPTS)
hold_libs_fast = $(FAST_LIBS) $(call sram_fast,$(MACROS_$(1))) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)_fast.lib)
hold_libs_slow = $(SLOW_LIBS) $(call sram_slow,$(MACROS_$(1))) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)_slow.lib)
# $(1) level, $(2) corner, $(3) database in, $(4) database out, $(5) folder of the round's files
# (the level's build folder if empty), $(6) constraints (the level's if empty), $(7) margin in ps
# (ROUTE_HOLD_MARGIN if empty), $(8) the cells that the repair may use beyond the flow's own
# (ROUTE_HOLD_DELAY_CELLS if empty)
hold_dir = $(or $(5),$(BUILD)/$(1))
hold_round = $(call def_run,$(3),$(hold_dir)/hold_$(2).def,$(hold_dir)/hold_$(2)_def.log) && \
	$(call extract_run,$(1),$(hold_dir)/hold_$(2).def,$(hold_dir)/hold_$(2).spef,$(hold_dir)/hold_$(2)_extract.log) && \
	$(call reference_run,$(1),$(hold_dir)/hold_$(2).def,$(hold_dir)/hold_$(2).spef,$(call hold_libs_$(2),$(1)),layout,$(or $(6),constraints/$(1).sdc),$(hold_dir)/hold_$(2).reference,$(hold_dir)/hold_$(2)_reference.log) && \
	env HOLD_THREADS=$(THREADS) HOLD_MARGIN=$(or $(7),$(ROUTE_HOLD_MARGIN)) HOLD_REPAIR_ARGS="$(PNR_ROUTE_HOLD_ARGS)" \
	FLOW_DIR=$(CURDIR)/flow HOLD_CORNER=$(2) HOLD_LIBS="$(call hold_libs_$(2),$(1))" \
	HOLD_DONT_USE="$(FLOW_DONT_USE)" HOLD_DELAY_CELLS="$(or $(8),$(ROUTE_HOLD_DELAY_CELLS))" \
	HOLD_IN_DB=$(3) HOLD_OUT_DB=$(4) HOLD_SDC=$(or $(6),constraints/$(1).sdc) HOLD_WIRE_RC=$(WIRE_RC) \
	HOLD_SPEF=$(hold_dir)/hold_$(2).spef HOLD_REFERENCE=$(hold_dir)/hold_$(2).reference HOLD_REPORTS=$(hold_dir) \
	$(PNR_EXE) -exit flow/scripts/hold_route.tcl > $(hold_dir)/hold_route_$(2).log 2>&1 \
	|| { tail -30 $(hold_dir)/hold_route_$(2).log; exit 1; }
route_hold = cp $(call results,$(1))/5_route.odb $(call results,$(1))/5_route_hold_in.odb && \
	$(foreach corner,$(ROUTE_HOLD_CORNERS),cp $(call results,$(1))/5_route.odb $(call results,$(1))/5_route_before_$(corner).odb && \
	$(call hold_round,$(1),$(corner),$(call results,$(1))/5_route_before_$(corner).odb,$(call results,$(1))/5_route.odb) && ) \
	cat $(foreach corner,$(ROUTE_HOLD_CORNERS),$(BUILD)/$(1)/hold_route_$(corner).log) | grep '^hold_route'

# Hold buffers of the top by path class, and the hold slack of the endpoints that they lead
# to, at FF with the sign-off run's parasitics and its reference register for the port budgets.
.PHONY: hold-report
hold-report: $(BUILD)/rmc_top/route.done
	@reference=$$(grep -rho 'reference_pin \[get_pins {[^}]*}' $(SIGNOFF_REPORTS)/rmc_top/timing/func/FF | head -n 1 \
		| sed 's/.*{//; s/}$$//'); \
	[ -n "$$reference" ] || { echo "no sign-off run of rmc_top to take the reference register from"; exit 1; }; \
	env HOLD_THREADS=$(THREADS) HOLD_REFERENCE="$$reference" HOLD_DB=$(BUILD)/rmc_top/final.odb \
		HOLD_LIBS="$(FAST_LIBS) $(foreach block,$(BLOCKS_rmc_top),$(BUILD)/$(block)/views/$(block)_fast.lib)" \
		HOLD_SDC=constraints/rmc_top.sdc HOLD_SPEF=$(SIGNOFF_REPORTS)/rmc_top/parasitics/FF.spef \
		$(PNR_EXE) -exit flow/scripts/hold_report.tcl | grep '^hold_report'

define level_rules

# SYNTHESIS
# Hardened blocks enter as their placed views.
$(BUILD)/$(1)/synth.hash: $(SRAM_VIEWS)/done $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views.done) FORCE
	$$(call update_stamp,$$@,$$(call level_files,$(1)) constraints/$(1).sdc $(SYNTH_SCRIPT) flow/levels.mk \
		$(call sram_slow,$(MACROS_$(1))) $(call sram_fast,$(MACROS_$(1))) \
		$(foreach block,$(BLOCKS_$(1)),$(call views,$(block))),\
		$(SYNTH_VERSION) $(PNR_VERSION) $(SLOW_LIBS) $(MACROS_$(1)) $(BLOCKS_$(1)))

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.hash
	@echo "synthesis of $(1): $$(call level_files,$(1))"
	@rm -rf $(BUILD)/$(1)/synth $(BUILD)/$(1)/orfs $(BUILD)/$(1)/*.done
	@mkdir -p $(BUILD)/$(1)/synth
	@env DESIGN_NAME=$(1) \
		SYNTH_FILES="$$(call level_files,$(1))" \
		SYNTH_SDC=constraints/$(1).sdc \
		SYNTH_LIBS="$(SLOW_LIBS)" \
		SYNTH_MACRO_LIBS="$(call sram_slow,$(MACROS_$(1))) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)_slow.lib)" \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_BLACKBOXES="$(BLOCKS_$(1))" \
		SYNTH_RC=$(WIRE_RC) \
		SYNTH_NETLIST=$(BUILD)/$(1)/synth/$(1).v \
		SYNTH_REPORTS=$(BUILD)/$(1)/synth \
		SYNTH_THREADS=$(THREADS) \
		$$(call synth_command,$(BUILD)/$(1)/synth/run.json) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log || true
	@echo "synthesis of $(1): database"
	@$$(call orfs,$(1)) do-yosys do-1_synth > $(BUILD)/$(1)/synth/database.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/synth/database.log; exit 1; }
	@if grep -E "not found|does nothing" $(BUILD)/$(1)/synth/database.log; then \
		echo "constraints/$(1).sdc names objects that $(1) lacks"; exit 1; fi
	ln -sf orfs/results/asap7/$(1)/base/1_synth.odb $(BUILD)/$(1)/synth.odb
	touch $$@

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.done

# FLOORPLAN
$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.done FORCE
	$$(call update_stamp,$$@,$(BUILD)/$(1)/synth.hash $(BUILD)/$(1)/synth/$(1).v $$(call flow_scripts,$(1)) $(PNR_SETTINGS),$(PNR_VERSION))

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.hash
	@rm -f $(BUILD)/$(1)/place.done
	@echo "floorplan of $(1)"
	@$$(call orfs,$(1)) do-floorplan > $(BUILD)/$(1)/floorplan.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/floorplan.log; exit 1; }
	ln -sf orfs/results/asap7/$(1)/base/2_floorplan.odb $(BUILD)/$(1)/floorplan.odb
	touch $$@

.PHONY: floorplan-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.done

# PLACEMENT
# Global placement, resizing and detailed placement; the DEF is for tools that can't read the database.
$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/floorplan.done FORCE
	$$(call update_stamp,$$@,$(BUILD)/$(1)/floorplan.hash,$(PNR_VERSION))

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.hash
	@echo "placement of $(1)"
	@$$(call orfs,$(1)) do-place > $(BUILD)/$(1)/place.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/place.log; exit 1; }
	ln -sf orfs/results/asap7/$(1)/base/3_place.odb $(BUILD)/$(1)/place.odb
	ln -sf orfs/results/asap7/$(1)/base/3_place.def $(BUILD)/$(1)/place.def
	ln -sf orfs/results/asap7/$(1)/base/3_place_summary.txt $(BUILD)/$(1)/place_summary.txt
	@if [ -f $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/scan_chains.rpt ]; then \
		ln -sf orfs/reports/asap7/$(1)/base/scan_chains.rpt $(BUILD)/$(1)/scan_chains.rpt; fi
	cat $(BUILD)/$(1)/place_summary.txt
	touch $$@

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/place.done

# VIEWS
# Abstract and timing views of the routed block with its extracted parasitics, for the level
# above. One session a corner, since with several loaded the fast view takes the slow
# clock-to-output.
$(BUILD)/$(1)/views.hash: $(BUILD)/$(1)/route.done FORCE
	$$(call update_stamp,$$@,$(BUILD)/$(1)/route.hash flow/scripts/views.tcl,$(PNR_VERSION))

$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/views.hash
	@echo "views of $(1)"
	@rm -rf $(BUILD)/$(1)/views
	@mkdir -p $(BUILD)/$(1)/views
	@$$(call view_run,$(1),slow,$(SLOW_LIBS) $(call sram_slow,$(MACROS_$(1))))
	@$$(call view_run,$(1),fast,$(FAST_LIBS) $(call sram_fast,$(MACROS_$(1))))
	@$$(call view_run,$(1),typical,$(TYPICAL_LIBS) $(call sram_typical,$(MACROS_$(1))))
	@touch $$@

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/views.done

# CLOCK TREE
# The tree takes the SRAMs as sinks, and timing is repaired after it against the SDC read again.
$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/place.done FORCE
	$$(call update_stamp,$$@,$(BUILD)/$(1)/place.hash $(call stage_scripts,flow/clock.mk),$(PNR_VERSION))

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.hash
	@echo "clock tree of $(1)"
	@$$(call orfs,$(1)) do-cts > $(BUILD)/$(1)/cts.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/cts.log; exit 1; }
	ln -sf orfs/results/asap7/$(1)/base/4_cts.odb $(BUILD)/$(1)/cts.odb
	touch $$@

.PHONY: cts-$(1)
cts-$(1): $(BUILD)/$(1)/cts.done

# GLOBAL ROUTE
# Overflow and congestion are judged here, before detailed routing.
$(BUILD)/$(1)/grt.hash: $(BUILD)/$(1)/cts.done FORCE
	$$(call update_stamp,$$@,$(BUILD)/$(1)/cts.hash $(call stage_scripts,flow/route.mk),$(PNR_VERSION))

$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/grt.hash
	@echo "global route of $(1)"
	@$$(call orfs,$(1)) do-5_1_grt > $(BUILD)/$(1)/grt.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/grt.log; exit 1; }
	ln -sf orfs/results/asap7/$(1)/base/5_1_grt.odb $(BUILD)/$(1)/grt.odb
	ln -sf orfs/reports/asap7/$(1)/base/congestion.rpt $(BUILD)/$(1)/congestion.rpt
	touch $$@

.PHONY: grt-$(1)
grt-$(1): $(BUILD)/$(1)/grt.done

# DETAILED ROUTE
# Routing, fill cells and the final report, which writes the DEF and netlist for sign-off.
$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/grt.done FORCE
	$$(call update_stamp,$$@,$(BUILD)/$(1)/grt.hash $(EXTRACT_SCRIPTS) $(if $(filter $(1),$(ROUTE_HOLD)),$(ROUTE_HOLD_SCRIPTS)),$(PNR_VERSION) $(EXTRACT_EXE) $(if $(filter $(1),$(ROUTE_HOLD)),$(ROUTE_HOLD_MARGIN) $(ROUTE_HOLD_CORNERS) $(PNR_ROUTE_HOLD_ARGS) $(FLOW_DONT_USE) $(ROUTE_HOLD_DELAY_CELLS)))

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.hash
	@echo "detailed route of $(1)"
	@$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/$(1)/route.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/route.log; exit 1; }
	@violations=$$$$(grep -c "^violation type" $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt); \
		if [ "$$$$violations" != 0 ]; then \
			grep -A1 "^Violations left" $(BUILD)/$(1)/route.log; \
			echo "$$$$violations router violations left in $(1)"; exit 1; fi
	$(if $(filter $(1),$(ROUTE_HOLD)),@$$(call route_hold,$(1)))
	@$$(call orfs,$(1)) do-finish > $(BUILD)/$(1)/final.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/final.log; exit 1; }
	@$$(call final_extract,$(1),$(call results,$(1)),$(BUILD)/$(1)/extract.log)
	ln -sf orfs/results/asap7/$(1)/base/6_final.odb $(BUILD)/$(1)/final.odb
	ln -sf orfs/results/asap7/$(1)/base/6_final.def $(BUILD)/$(1)/final.def
	ln -sf orfs/results/asap7/$(1)/base/6_final.v $(BUILD)/$(1)/final.v
	touch $$@

.PHONY: route-$(1)
route-$(1): $(BUILD)/$(1)/route.done

# GDS
# The routed DEF streamed by KLayout and merged with the cells' and the partitions' layouts.
$(BUILD)/$(1)/gds.hash: $(BUILD)/$(1)/route.done $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/gds.done) FORCE
	$$(call update_stamp,$$@,$(BUILD)/$(1)/route.hash $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/gds.hash),$(PNR_VERSION))

$(BUILD)/$(1)/gds.done: $(BUILD)/$(1)/gds.hash
	@echo "GDS of $(1)"
	@$$(call orfs,$(1)) do-gds > $(BUILD)/$(1)/gds.log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/gds.log; exit 1; }
	ln -sf orfs/results/asap7/$(1)/base/6_final.gds $(BUILD)/$(1)/final.gds
	touch $$@

.PHONY: gds-$(1)
gds-$(1): $(BUILD)/$(1)/gds.done

# PICTURE
# Drawn by OpenROAD from the DEF, since it can't read the router's database.
$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.done flow/scripts/picture.tcl
	@env QT_QPA_PLATFORM=offscreen PICTURE_TECH_LEF=$(TECH_LEF) \
		PICTURE_LEFS="$(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) \
			$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef)" \
		PICTURE_DEF=$(BUILD)/$(1)/place.def PICTURE_FILE=$$@ \
		openroad -no_init -no_splash -exit flow/scripts/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
	@test -s $$@ || { echo "no picture of $(1), see $(BUILD)/$(1)/picture.log"; exit 1; }

.PHONY: picture-$(1)
picture-$(1): $(BUILD)/$(1)/place.png

$(BUILD)/$(1)/route.png: $(BUILD)/$(1)/route.done flow/scripts/route_picture.tcl
	@env QT_QPA_PLATFORM=offscreen PICTURE_TECH_LEF=$(TECH_LEF) \
		PICTURE_LEFS="$(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) \
			$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef)" \
		PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE_FILE=$$@ \
		openroad -no_init -no_splash -exit flow/scripts/route_picture.tcl > $(BUILD)/$(1)/route_picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/route_picture.log; exit 1; }
	@test -s $$@ || { echo "no routed picture of $(1), see $(BUILD)/$(1)/route_picture.log"; exit 1; }

.PHONY: route-picture-$(1)
route-picture-$(1): $(BUILD)/$(1)/route.png

# The routed level's macros and partitions with its spare clusters marked, drawn by KLayout.
spare_picture_lefs_$(1) := $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef)
$(BUILD)/$(1)/spares.png: $(BUILD)/$(1)/route.done scripts/spare_picture.py scripts/spare_def.py
	@$(PYTHON) scripts/spare_def.py --def $(BUILD)/$(1)/final.def --prefix spare_ \
		--blocks 'fake.*' $(BLOCKS_$(1)) --lefs $$(spare_picture_lefs_$(1)) --out $(BUILD)/$(1)/spares.def
	@$(PYTHON) scripts/spare_picture.py --def $(BUILD)/$(1)/spares.def --lefs $$(spare_picture_lefs_$(1)) \
		--out $$@

.PHONY: spare-picture-$(1)
spare-picture-$(1): $(BUILD)/$(1)/spares.png

# CHECKS
.PHONY: check-$(1) early-$(1)
check-$(1): $(BUILD)/$(1)/place.done
	$(PYTHON) scripts/check_floorplan.py --level $(1) --root . --def $(BUILD)/$(1)/place.def \
		--targets flow/$(1)/targets.json

early-$(1): $(BUILD)/$(1)/place.done
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) --early $(BUILD)/$(1)/place.def

.PHONY: clean-$(1)
clean-$(1):
	rm -rf $(BUILD)/$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# SRAM VIEWS
$(SRAM_VIEWS)/views.hash: FORCE
	$(call update_stamp,$@,scripts/sram_views.py $(wildcard $(LIB_DIR)/fakeram*.lib $(LIB_DIR)/fakeregfile*.lib),)

$(SRAM_VIEWS)/done: $(SRAM_VIEWS)/views.hash
	@echo "slow and fast SRAM views"
	@$(PYTHON) scripts/sram_views.py $(SRAM_VIEWS) > $(SRAM_VIEWS)/views.log
	@touch $@

# The floorplan check must fail on a broken copy of a level's settings.
test-check: $(BUILD)/rmc_lane/place.done
	$(PYTHON) scripts/test_check_floorplan.py --root . --def $(BUILD)/rmc_lane/place.def

include flow/targets.mk
include flow/power.mk
include flow/power_table.mk
include flow/flat_timing.mk
include flow/signoff.mk
include eco/eco.mk
include metal/metal.mk
include flow/handoff.mk
.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# CONTINUOUS INTEGRATION
# `make ci` runs every step below in order, goes on past a failed one and ends with a tally.
# Each step is a target of its own, with its log in build/ci/logs.
CI := $(BUILD)/ci
CI_STEPS := ci-tools test-model test-cases signoff-function signoff-coverage \
	place-rmc_lane equiv-rmc_lane test-equiv-rmc_lane test-gate \
	early-rmc_lane early-rmc_estimator early-rmc_top equiv-rmc_estimator equiv-rmc_top \
	check-rmc_lane check-rmc_estimator check-rmc_top test-check test-bench test-bench-sim xcheck test-xcheck test-xcheck-netlist \
	gds-rmc_top check-base test-check-base test-metal-edit targets-final test-targets test-check-final check-power-sources test-power-sources test-top-ir \
	flat-timing test-flat-timing scan-shift-rmc_lane scan-shift-rmc_estimator scan-shift-rmc_top test-scan-shift \
	xcheck-final test-compare test-extract test-power-table test-eco-model eco-bench-sim lane-rows-bench test-lane-rows-bench status-halves-bench test-status-halves-bench lane-clock-bench test-lane-clock-bench eco-lane-bench test-eco-lane-bench test-eco-model-bad-input test-eco-compare signoff-eco-function test-metal-model test-metal-model-bad-input metal-bench metal-lane-bench test-metal-lane-bench handoff test-handoff

include tools/equiv.mk
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
include tests/reset_x/reset_x.mk
include tests/scan_shift/scan_shift.mk
include tests/lane_rows/lane_rows.mk
include tests/status_halves/status_halves.mk
include tests/lane_clock/lane_clock.mk
include flow/eco.mk
include flow/eco_top.mk
include flow/base.mk
include flow/metal.mk
include flow/correlation.mk

.PHONY: ci ci-tools test-model test-cases signoff-function signoff-coverage test-gate test-bench
ci:
	@mkdir -p $(CI)/logs
	@rm -f $(CI)/tally
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(CI)/logs/$$step.log 2>&1; then \
			result=PASS; passed=$$((passed + 1)); \
		else \
			result=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf '%-4s  %-20s %5d s\n' $$result $$step $$(($$(date +%s) - start)); \
		if [ $$result = FAIL ]; then tail -n 25 $(CI)/logs/$$step.log | sed 's/^/      /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI)/tally; \
	[ $$failed -eq 0 ]

# TOOLS AND KIT
ci-tools:
	@test -n "$(SYNTH_EXE)" || { echo "no synthesis tool on the PATH"; exit 1; }
	@test -n "$(PNR_EXE)" || { echo "no place-and-route tool on the PATH"; exit 1; }
	@test -n "$(EQUIV_EXE)" || { echo "no equivalence checker on the PATH"; exit 1; }
	@command -v $(SIGNOFF) > /dev/null || { echo "no $(SIGNOFF) on the PATH"; exit 1; }
	@command -v verilator > /dev/null || { echo "no verilator on the PATH"; exit 1; }
	@test -f $(FLOW_HOME)/Makefile || { echo "no flow in $(FLOW_HOME)"; exit 1; }
	@test -n "$(SLOW_LIBS)" || { echo "no ASAP7 libraries in $(LIB_DIR)"; exit 1; }
	@echo "$(TOOL_VERSIONS)"

# MODEL
test-model:
	$(PYTHON) -m pytest -p no:cacheprovider model/test_model.py

# The committed cases must equal what the model writes now, file for file.
test-cases:
	@rm -rf $(CI)/cases
	@mkdir -p $(CI)/cases/tests/cases
	@cp -r model $(CI)/cases/
	$(PYTHON) $(CI)/cases/model/gen_cases.py
	diff -r -x README.rst tests/cases $(CI)/cases/tests/cases

# FUNCTION
# Lock, design, bench, mutants and coverage of the top. With --only the best verdict is PARTIAL, and
# OPEN is taken too because every failure in it is on the pending list.
signoff-function:
	@mkdir -p $(CI)
	@$(SIGNOFF) run signoff/rmc_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
		--out $(CI)/signoff/rmc_top > $(CI)/signoff-function.log 2>&1; status=$$?; \
		cat $(CI)/signoff-function.log; \
		verdict=$$(grep '^SIGNOFF ' $(CI)/signoff-function.log | tail -n 1); \
		case "$$status $$verdict" in \
			"0 SIGNOFF PARTIAL"*|"0 SIGNOFF OPEN"*) ;; \
			*) echo "signoff exit $$status: $${verdict:-no verdict}"; exit 1;; \
		esac

# PARTITION COVERAGE
# The top's coverage runs in signoff-function. Each partition is measured inside the top's bench,
# and only PARTIAL passes here, because no coverage item is on the pending list.
COVERAGE_LEVELS := rmc_lane rmc_estimator
signoff-coverage:
	@mkdir -p $(CI)
	@failed=0; \
	for level in $(COVERAGE_LEVELS); do \
		log=$(CI)/signoff-coverage-$$level.log; \
		$(SIGNOFF) run signoff/$$level.toml --only coverage -j $(THREADS) \
			--out $(CI)/signoff/$$level > $$log 2>&1; status=$$?; \
		cat $$log; \
		verdict=$$(grep '^SIGNOFF ' $$log | tail -n 1); \
		case "$$status $$verdict" in \
			"0 SIGNOFF PARTIAL"*) ;; \
			*) echo "$$level: signoff exit $$status: $${verdict:-no verdict}"; failed=1;; \
		esac; \
	done; \
	[ $$failed -eq 0 ]

# PLACEMENT GATE
# The gate must pass the placed lane and stop on each broken copy of it.
test-gate: $(BUILD)/rmc_lane/place.done
	$(PYTHON) scripts/test_place_report.py --pnr $(PNR_EXE) --level rmc_lane \
		--db $(call results,rmc_lane)/3_place.odb --sdc constraints/rmc_lane.sdc --rc $(WIRE_RC) \
		--libs $(SLOW_LIBS) $(call sram_slow,$(MACROS_rmc_lane)) --gate flow/scripts/place_report.tcl \
		--work $(CI)/gate --threads $(THREADS)

# BENCH SCRIPT
# The bench script must pass a run, and fail it once the last digit of the run's first
# expected word is raised by one.
BENCH_RUN := wrap
bench_copy = BENCH_BUILD_DIR=$(CURDIR)/$(CI)/bench/build BENCH_JOBS=$(THREADS) $(CI)/bench/project/tests/run_bench.sh
test-bench:
	@rm -rf $(CI)/bench/project
	@mkdir -p $(CI)/bench/project
	@cp -r rtl tb tests $(CI)/bench/project/
	$(bench_copy) $(BENCH_RUN)
	sed -i -E '2{h;s/.$$//;x;s/.*(.)$$/\1/;y/0123456789abcdef/123456789abcdef0/;H;x;s/\n//}' \
		$(CI)/bench/project/tests/cases/$(BENCH_RUN)/expect_0.hex
	@if $(bench_copy) $(BENCH_RUN); then echo "a changed expected word is not caught"; exit 1; fi
	@grep -q "^MISMATCH" $(CI)/bench/build/logs/$(BENCH_RUN).log \
		|| { echo "the run failed, but not on the changed word"; exit 1; }
	@echo "a changed expected word is caught"

# SIMULATOR BENCH
# The bench script's runs in the simulator, four at a time on one thread each.
BENCH_SEED ?= 1
BENCH_SIM_DIR ?= $(BUILD)/bench_sim
bench_sim_env = BENCH_SIM_COMMAND="$(call sim_four_state_command,tb/rmc_tb.f,rmc_tb,$(BENCH_SEED),1)" \
	BENCH_SIM_RANDOM_START="$(call sim_random_start,$(BENCH_SEED),rmc_top)" BENCH_JOBS=4
.PHONY: bench-sim test-bench-sim
bench-sim:
	$(bench_sim_env) BENCH_BUILD_DIR=$(BENCH_SIM_DIR) tests/run_bench_sim.sh

# The same changed expected word as test-bench, in the simulator.
bench_sim_copy = $(bench_sim_env) BENCH_BUILD_DIR=$(CURDIR)/$(CI)/bench_sim/build $(CI)/bench_sim/project/tests/run_bench_sim.sh
test-bench-sim:
	@rm -rf $(CI)/bench_sim/project
	@mkdir -p $(CI)/bench_sim/project
	@cp -r rtl tb tests $(CI)/bench_sim/project/
	$(bench_sim_copy) $(BENCH_RUN)
	sed -i -E '2{h;s/.$$//;x;s/.*(.)$$/\1/;y/0123456789abcdef/123456789abcdef0/;H;x;s/\n//}' \
		$(CI)/bench_sim/project/tests/cases/$(BENCH_RUN)/expect_0.hex
	@if $(bench_sim_copy) $(BENCH_RUN); then echo "a changed expected word is not caught"; exit 1; fi
	@grep -q "^MISMATCH" $(CI)/bench_sim/build/logs/$(BENCH_RUN).log \
		|| { echo "the run failed, but not on the changed word"; exit 1; }
	@echo "a changed expected word is caught"
