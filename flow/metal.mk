# METAL REVISION: CORRECTION DISABLED PER ANTENNA
# Made on the routed layouts of the base in build/LEVEL, which are only read. The revision's
# levels land in build/metal/LEVEL with the same file layout, so that the top and sign-off can
# take them in place of the base's. The change is mapped onto the base's spare cells by
# flow/scripts/metal_edit.tcl from metal/LEVEL.tcl, and only wiring changes.
METAL ?= $(BUILD)/metal
METAL_SRC ?= $(METAL)/src
METAL_LEVELS := rmc_lane rmc_top
METAL_THREADS := 4
# Rounds of detailed routing, each with the wires of the nets in the last round's violations destroyed.
METAL_ROUTE_ROUNDS := 3
METAL_SPARE_PREFIX := $(shell sed -n 's/^export SPARE_PREFIX = //p' flow/common.mk)
METAL_MIN_LAYER_rmc_lane := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/rmc_lane/config.mk)
METAL_MAX_LAYER_rmc_lane := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/rmc_lane/config.mk)
METAL_MIN_LAYER_rmc_top := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/rmc_top/config.mk)
METAL_MAX_LAYER_rmc_top := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/rmc_top/config.mk)
metal_out = $(METAL)/$(1)
metal_results = $(METAL)/$(1)/orfs/results/asap7/$(1)/base
metal_reports = $(METAL)/$(1)/orfs/reports/asap7/$(1)/base

# Where each partition of the revised top is read from: the revised lane, the base's estimator.
METAL_BLOCKS := $(METAL)/blocks
metal_block_dir = $(if $(filter rmc_lane,$(1)),$(METAL)/rmc_lane,$(BUILD)/$(1))
metal_libs_slow = $(SLOW_LIBS) $(call sram_slow,$(MACROS_$(1))) \
	$(foreach block,$(BLOCKS_$(1)),$(call metal_block_dir,$(block))/views/$(block)_slow.lib)
metal_libs_fast = $(FAST_LIBS) $(call sram_fast,$(MACROS_$(1))) \
	$(foreach block,$(BLOCKS_$(1)),$(call metal_block_dir,$(block))/views/$(block)_fast.lib)
metal_libs_typical = $(TYPICAL_LIBS) $(call sram_typical,$(MACROS_$(1))) \
	$(foreach block,$(BLOCKS_$(1)),$(call metal_block_dir,$(block))/views/$(block)_typical.lib)
# What a level's stage reads besides the base: the revised lane's views, for the top.
metal_inputs = $(if $(filter rmc_top,$(1)),$(METAL)/rmc_lane/views.done $(BUILD)/rmc_estimator/views.done $(BUILD)/rmc_estimator/gds.done)
metal_input_stamps = $(if $(filter rmc_top,$(1)),$(METAL)/rmc_lane/views.hash $(BUILD)/rmc_estimator/views.hash $(BUILD)/rmc_estimator/gds.hash)
METAL_SCRIPTS := flow/scripts/metal_edit.tcl

.PHONY: metal-lane metal-top

# $(1) level
define metal_level_rules

# EDIT
# The base must be the released one (flow/base.mk) before anything is mapped onto it.
$(METAL)/$(1)/edit.hash: $(BUILD)/$(1)/route.done $(BUILD)/$(1)/gds.done $(call metal_inputs,$(1)) check-base-$(1) FORCE
	$$(call update_stamp,$$@,$(BUILD)/$(1)/route.hash $(call results,$(1))/6_final.odb metal/$(1).tcl $(METAL_SCRIPTS) \
		constraints/$(1).sdc $(call metal_input_stamps,$(1)) $$(wildcard $(call metal_libs_slow,$(1)) $(call metal_libs_fast,$(1))),\
		$(PNR_VERSION) $(METAL_THREADS) $(METAL_ROUTE_ROUNDS) $(METAL_SPARE_PREFIX) $(METAL_MIN_LAYER_$(1)) $(METAL_MAX_LAYER_$(1)))

$(METAL)/$(1)/edit.done: $(METAL)/$(1)/edit.hash
	@echo "metal revision of $(1): metal/$(1).tcl on the base's spares"
	@rm -rf $(METAL)/$(1)/orfs $(METAL)/$(1)/edit $(METAL)/$(1)/finish.done $(METAL)/$(1)/views.done
	@mkdir -p $(METAL)/$(1)/edit $(call metal_results,$(1)) $(call metal_reports,$(1))
	@env METAL_THREADS=$(METAL_THREADS) METAL_REPORTS=$(METAL)/$(1)/edit \
		METAL_SLOW_LIBS="$(call metal_libs_slow,$(1))" METAL_FAST_LIBS="$(call metal_libs_fast,$(1))" \
		METAL_START=$(call results,$(1))/6_final.odb METAL_RC=$(WIRE_RC) METAL_SDC=constraints/$(1).sdc \
		METAL_PREFIX=$(METAL_SPARE_PREFIX) METAL_PATCH=metal/$(1).tcl METAL_ROUTE_ROUNDS=$(METAL_ROUTE_ROUNDS) \
		METAL_MIN_LAYER=$(METAL_MIN_LAYER_$(1)) METAL_MAX_LAYER=$(METAL_MAX_LAYER_$(1)) \
		METAL_OUT_DB=$(call metal_results,$(1))/5_route.odb METAL_OUT_SDC=$(call metal_results,$(1))/5_route.sdc \
		$(PNR_EXE) -exit $(METAL_SCRIPTS) > $(METAL)/$(1)/edit/edit.log 2>&1 \
		|| { tail -30 $(METAL)/$(1)/edit/edit.log; exit 1; }
	@grep -h "^metal_edit:" $(METAL)/$(1)/edit/edit.log
	@touch $$@

# FINAL REPORT AND GDS
# The flow's own last steps on the revised database, as for the base: the final report with its
# DEF and netlist, the extraction of every routed level and the GDS merge, the top's with the
# revised lane. The chains are the base's.
$(METAL)/$(1)/finish.hash: $(METAL)/$(1)/edit.done FORCE
	$$(call update_stamp,$$@,$(METAL)/$(1)/edit.hash $(call flow_scripts,$(1)) $(EXTRACT_SCRIPTS),$(PNR_VERSION) $(EXTRACT_EXE))

$(METAL)/$(1)/finish.done: $(METAL)/$(1)/finish.hash
	@echo "final report and GDS of the revised $(1)"
	@rm -rf $(METAL_BLOCKS)/$(1)
	@mkdir -p $(METAL_BLOCKS)/$(1)
	@$(foreach block,$(BLOCKS_$(1)),ln -sfn $(CURDIR)/$(call metal_block_dir,$(block)) $(METAL_BLOCKS)/$(1)/$(block) &&) true
	@$$(call orfs,$(1)) WORK_HOME=$(CURDIR)/$(METAL)/$(1)/orfs NUM_CORES=$(METAL_THREADS) \
		$(if $(BLOCKS_$(1)),BLOCK_VIEWS=$(CURDIR)/$(METAL_BLOCKS)/$(1)) do-finish > $(METAL)/$(1)/finish.log 2>&1 \
		|| { tail -30 $(METAL)/$(1)/finish.log; exit 1; }
	@$$(call final_extract,$(1),$(call metal_results,$(1)),$(METAL)/$(1)/extract.log)
	@$$(call orfs,$(1)) WORK_HOME=$(CURDIR)/$(METAL)/$(1)/orfs NUM_CORES=$(METAL_THREADS) \
		$(if $(BLOCKS_$(1)),BLOCK_VIEWS=$(CURDIR)/$(METAL_BLOCKS)/$(1)) do-gds > $(METAL)/$(1)/gds.log 2>&1 \
		|| { tail -30 $(METAL)/$(1)/gds.log; exit 1; }
	@cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/scan_chains.rpt $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/scan_order.txt \
		$(call metal_reports,$(1))/
	@ln -sf orfs/results/asap7/$(1)/base/6_final.odb $(METAL)/$(1)/final.odb
	@ln -sf orfs/results/asap7/$(1)/base/6_final.def $(METAL)/$(1)/final.def
	@ln -sf orfs/results/asap7/$(1)/base/6_final.v $(METAL)/$(1)/final.v
	@ln -sf orfs/results/asap7/$(1)/base/6_final.gds $(METAL)/$(1)/final.gds
	@ln -sf orfs/reports/asap7/$(1)/base/scan_chains.rpt $(METAL)/$(1)/scan_chains.rpt
	@touch $$@

# VIEWS
# As views.tcl writes the base's, one corner a session.
$(METAL)/$(1)/views.hash: $(METAL)/$(1)/finish.done FORCE
	$$(call update_stamp,$$@,$(METAL)/$(1)/finish.hash flow/scripts/views.tcl,$(PNR_VERSION))

$(METAL)/$(1)/views.done: $(METAL)/$(1)/views.hash
	@echo "views of the revised $(1)"
	@rm -rf $(METAL)/$(1)/views
	@mkdir -p $(METAL)/$(1)/views
	@$(foreach corner,slow fast typical,env VIEW_CORNER=$(corner) VIEW_LIBS="$(call metal_libs_$(corner),$(1))" \
		VIEW_DB=$(call metal_results,$(1))/6_final.odb VIEW_SDC=$(call metal_results,$(1))/6_final.sdc \
		VIEW_SPEF=$(call metal_results,$(1))/6_final.spef VIEW_DIR=$(METAL)/$(1)/views \
		$(PNR_EXE) -exit flow/scripts/views.tcl > $(METAL)/$(1)/views/$(corner).log 2>&1 \
		|| { tail -20 $(METAL)/$(1)/views/$(corner).log; exit 1; } &&) true
	@touch $$@

# MASK LAYERS
# The GDS layers whose shapes differ between the base and the revision; no base layer may.
$(METAL)/$(1)/layers.txt: $(METAL)/$(1)/finish.done $(BUILD)/$(1)/gds.done scripts/mask_layers.py
	@$(PYTHON) scripts/mask_layers.py --gds $(BUILD)/$(1)/final.gds --against $(METAL)/$(1)/final.gds \
		--out $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

endef

$(foreach level,$(METAL_LEVELS),$(eval $(call metal_level_rules,$(level))))

metal-lane: $(METAL)/rmc_lane/views.done $(METAL)/rmc_lane/layers.txt
metal-top: $(METAL)/rmc_top/finish.done $(METAL)/rmc_top/layers.txt

# SYNTHESIS OF THE REVISED RTL
# The same script, libraries and settings as the base's synthesis, on the patched copy; the
# equivalence check compares each revised level with it. The top takes the base's partition
# views, as its own synthesis does.
metal_files = $(addprefix $(METAL_SRC)/,$(call json_files,$(METAL_SRC)/designs/$(1).json))

define metal_synth_rules

$(METAL)/$(1)/synth.hash: $(SRAM_VIEWS)/done $(METAL)/src.done $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views.done) FORCE
	$$(call update_stamp,$$@,$$(call metal_files,$(1)) $(METAL_SRC)/constraints/$(1).sdc $(SYNTH_SCRIPT) flow/levels.mk \
		$(call sram_slow,$(MACROS_$(1))) $(foreach block,$(BLOCKS_$(1)),$(call views,$(block))),\
		$(SYNTH_VERSION) $(SLOW_LIBS) $(MACROS_$(1)) $(BLOCKS_$(1)) $(SYNTH_DONT_USE))

$(METAL)/$(1)/synth.done: $(METAL)/$(1)/synth.hash
	@echo "synthesis of the revised $(1)"
	@rm -rf $(METAL)/$(1)/synth
	@mkdir -p $(METAL)/$(1)/synth
	@env DESIGN_NAME=$(1) \
		SYNTH_FILES="$$(call metal_files,$(1))" \
		SYNTH_SDC=$(METAL_SRC)/constraints/$(1).sdc \
		SYNTH_LIBS="$(SLOW_LIBS)" \
		SYNTH_MACRO_LIBS="$(call sram_slow,$(MACROS_$(1))) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)_slow.lib)" \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_BLACKBOXES="$(BLOCKS_$(1))" \
		SYNTH_RC=$(WIRE_RC) \
		SYNTH_NETLIST=$(METAL)/$(1)/synth/$(1).v \
		SYNTH_REPORTS=$(METAL)/$(1)/synth \
		SYNTH_THREADS=$(METAL_THREADS) \
		$$(call synth_command,$(METAL)/$(1)/synth/run.json) > $(METAL)/$(1)/synth/synth.log 2>&1 \
		|| { tail -20 $(METAL)/$(1)/synth/synth.log; exit 1; }
	@touch $$@

endef

$(foreach level,$(METAL_LEVELS),$(eval $(call metal_synth_rules,$(level))))

# DESIGNS
# The revision's design files are the base's with every source taken from the patched copy,
# written by the ECO's own script (flow/eco_top.mk, DESIGNS).
METAL_DESIGNS := $(METAL)/designs
METAL_TREES := rtl model tb tests designs constraints

$(METAL_DESIGNS)/designs.hash: $(METAL)/src.done FORCE
	$(call update_stamp,$@,$(METAL)/src.hash $(addprefix designs/,$(addsuffix .json,$(METAL_LEVELS))) flow/eco_top.mk flow/metal.mk,\
		$(METAL_SRC) $(METAL_TREES))

$(METAL_DESIGNS)/designs.done: $(METAL_DESIGNS)/designs.hash
	@mkdir -p $(METAL_DESIGNS)
	@$(foreach level,$(METAL_LEVELS),\
		$(PYTHON) -c "$$eco_design" designs/$(level).json "$(METAL_TREES)" $(METAL_SRC) $(METAL_DESIGNS)/$(level)_metal.json &&) true
	@echo "revision's designs: $(foreach level,$(METAL_LEVELS),$(METAL_DESIGNS)/$(level)_metal.json)"
	@touch $@

.PHONY: metal-designs
metal-designs: $(METAL_DESIGNS)/designs.done

# SIGN-OFF
# The top's check of its levels reads the revised lane's run, so the lane goes first.
.PHONY: signoff-rmc_lane_metal signoff-rmc_top_metal
$(eval $(call signoff_rules,rmc_lane_metal,$(METAL)/rmc_lane/views.done $(METAL)/rmc_lane/synth.done $(METAL_DESIGNS)/designs.done))
$(eval $(call signoff_rules,rmc_top_metal,$(METAL)/rmc_top/finish.done $(METAL)/rmc_top/synth.done $(METAL_DESIGNS)/designs.done))

# STAGE CHECKS
# The stage must refuse a patch that leaves a gate input on its tie, and one that moves a cell
# of the base; each run writes nothing that the revision reads.
METAL_BAD := $(METAL)/bad_input
define metal_bad_patch_tie
metal_gate enable_off INVx1 {A {qn u_rows.context_enable_off}}
metal_gate rows_idle OR2x2 {A {qn u_rows.state_valid}}
endef
define metal_bad_patch_move
metal_gate enable_off INVx1 {A {qn u_rows.context_enable_off}}
set moved [find_cell u_rows.state_valid]
$$moved setLocation [expr {[[$$moved getBBox] xMin] + 54}] [[$$moved getBBox] yMin]
endef
export metal_bad_patch_tie metal_bad_patch_move

# $(1) case, $(2) message that the stage must stop with
metal_bad_run = echo "$$metal_bad_patch_$(1)" > $(METAL_BAD)/$(1).tcl && \
	if env METAL_THREADS=$(METAL_THREADS) METAL_REPORTS=$(METAL_BAD)/$(1) \
		METAL_SLOW_LIBS="$(call metal_libs_slow,rmc_lane)" METAL_FAST_LIBS="$(call metal_libs_fast,rmc_lane)" \
		METAL_START=$(call results,rmc_lane)/6_final.odb METAL_RC=$(WIRE_RC) METAL_SDC=constraints/rmc_lane.sdc \
		METAL_PREFIX=$(METAL_SPARE_PREFIX) METAL_PATCH=$(METAL_BAD)/$(1).tcl METAL_ROUTE_ROUNDS=$(METAL_ROUTE_ROUNDS) \
		METAL_MIN_LAYER=$(METAL_MIN_LAYER_rmc_lane) METAL_MAX_LAYER=$(METAL_MAX_LAYER_rmc_lane) \
		METAL_OUT_DB=$(METAL_BAD)/$(1).odb METAL_OUT_SDC=$(METAL_BAD)/$(1).sdc \
		$(PNR_EXE) -exit $(METAL_SCRIPTS) > $(METAL_BAD)/$(1).log 2>&1; then \
		echo "the stage took the $(1) patch"; exit 1; fi && \
	grep -q "^metal_edit: $(2)" $(METAL_BAD)/$(1).log \
		|| { tail -5 $(METAL_BAD)/$(1).log; echo "the stage stopped, but not on the $(1) patch"; exit 1; } && \
	echo "the $(1) patch is refused"

.PHONY: test-metal-edit
test-metal-edit: $(BUILD)/rmc_lane/route.done
	@rm -rf $(METAL_BAD)
	@mkdir -p $(METAL_BAD)
	@$(call metal_bad_run,tie,input B of rows_idle is left on its tie)
	@$(call metal_bad_run,move,the patch changed a cell)

# FLAT TIMING
# The revised top's netlist and SPEF with each partition instance's own, the lanes' from the
# revised lane, in one session for each mode and corner (flow/flat_timing.mk), as for the ECO.
METAL_FLAT := $(METAL)/flat_timing
METAL_TOP_RESULTS := $(call metal_results,rmc_top)
metal_flat_netlists = $(METAL)/rmc_top/final.v $(foreach block,$(BLOCKS_rmc_top),$(call metal_block_dir,$(block))/final.v)
metal_block_spef = $(if $(filter rmc_lane,$(1)),$(call metal_results,rmc_lane),$(call results,$(1)))/6_final.spef
metal_flat_block_spefs = $(foreach block,$(BLOCKS_rmc_top),$(block)=$(call metal_block_spef,$(block)))
metal_flat_reference_libs_slow = $(SLOW_LIBS) $(foreach block,$(BLOCKS_rmc_top),$(call metal_block_dir,$(block))/views/$(block)_slow.lib)
metal_flat_reference_libs_fast = $(FAST_LIBS) $(foreach block,$(BLOCKS_rmc_top),$(call metal_block_dir,$(block))/views/$(block)_fast.lib)

# $(1) mode, $(2) corner
define metal_flat_session_rules

$(METAL_FLAT)/$(1)_$(2)/session.hash: FORCE
	$$(call update_stamp,$$@,$$(wildcard $(flat_libs_$(2)) $(metal_flat_netlists) $(METAL_TOP_RESULTS)/6_final.spef \
		$(foreach block,$(BLOCKS_rmc_top),$(call metal_block_spef,$(block))) constraints/rmc_top.sdc \
		$(METAL_TOP_RESULTS)/6_final.def $(metal_flat_reference_libs_$(2)) $(call extract_lefs,rmc_top) \
		flow/scripts/port_reference.tcl $(FLAT_SCRIPT) flow/flat_timing.mk flow/metal.mk),\
		$(PNR_VERSION) $(1) $(2) $(FLAT_UNANNOTATED_LIMIT) $(flat_libs_$(2)) $(metal_flat_netlists) $(metal_flat_block_spefs))

$(METAL_FLAT)/$(1)_$(2)/session.done: $(METAL_FLAT)/$(1)_$(2)/session.hash
	@echo "flat timing of the revised rmc_top, $(1) mode, $(2) corner"
	@mkdir -p $(METAL_FLAT)/$(1)_$(2) && rm -f $(METAL_FLAT)/$(1)_$(2)/reference.txt && \
		$$(call reference_run,rmc_top,$(METAL_TOP_RESULTS)/6_final.def,$(METAL_TOP_RESULTS)/6_final.spef,\
		$(metal_flat_reference_libs_$(2)),func,constraints/rmc_top.sdc,$(METAL_FLAT)/$(1)_$(2)/reference.txt,\
		$(METAL_FLAT)/$(1)_$(2)/reference.log)
	@$$(call flat_session,$(METAL_FLAT)/$(1)_$(2),$(1),$(2),$(metal_flat_netlists),$(METAL_TOP_RESULTS)/6_final.spef,\
		$(metal_flat_block_spefs)) || { tail -n 5 $(METAL_FLAT)/$(1)_$(2)/session.log; exit 1; }
	@grep "^flat_timing:" $(METAL_FLAT)/$(1)_$(2)/session.log
	@touch $$@

endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call metal_flat_session_rules,$(mode),$(corner)))))

.PHONY: flat-timing-metal
flat-timing-metal: $(METAL)/rmc_top/finish.done $(METAL)/rmc_lane/views.done
	@mkdir -p $(METAL_FLAT)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(METAL_FLAT)/$${mode}_$${corner}/session.done || true; \
	done; done
	$(call flat_summary,$(METAL_FLAT))

# TOP'S GRID
# The top's drop with the revised lanes' powers from their own sign-off run, as make top-ir
# solves it for the base (flow/power.mk).
.PHONY: top-ir-metal
top-ir-metal: $(METAL)/rmc_top/finish.done
	$(PYTHON) scripts/top_ir.py --top-def $(METAL)/rmc_top/final.def \
		$(foreach lane,0 1 2 3,--partition u_lane$(lane)=$(METAL)/rmc_lane/final.def=$(SIGNOFF_REPORTS)/rmc_lane_metal/report.json) \
		--partition u_estimator=$(BUILD)/rmc_estimator/final.def=$(SIGNOFF_REPORTS)/rmc_estimator/report.json \
		--own-mw $(SIGNOFF_REPORTS)/rmc_top_metal/report.json --limit-pct 1.5 --total-limit-pct 2.5

# PROJECT TARGETS
# The targets of make targets-final, by its own rules and scripts, on the revised layouts.
.PHONY: targets-final-metal
targets-final-metal: $(METAL)/rmc_lane/finish.done $(METAL)/rmc_top/finish.done
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k targets-final \
		TARGETS_DEF_rmc_lane=$(METAL)/rmc_lane/final.def TARGETS_SCAN_rmc_lane=$(METAL)/rmc_lane/scan_chains.rpt \
		TARGETS_DEF_rmc_top=$(METAL)/rmc_top/final.def TARGETS_SCAN_rmc_top=$(METAL)/rmc_top/scan_chains.rpt

# HAND-OFF
# The revision's set reads the revised lane and top and the base's estimator.
HANDOFF_FROM_metal_rmc_lane ?= $(METAL)/rmc_lane
HANDOFF_FROM_metal_rmc_top ?= $(METAL)/rmc_top
HANDOFF_BUILT_metal := $(BUILD)/rmc_estimator/gds.done $(BUILD)/rmc_estimator/views.done \
	$(METAL)/rmc_lane/views.done $(METAL)/rmc_top/finish.done
$(eval $(call handoff_set_rules,metal))

# The revision comes after the base, whose rebuilt layouts it checks against the released
# digests first.
SIGNOFF_METAL_STEPS := metal-lane metal-timing-rmc_lane metal-designs signoff-rmc_lane_metal metal-top metal-timing-rmc_top signoff-rmc_top_metal \
	flat-timing-metal targets-final-metal top-ir-metal handoff-metal

# TIMING BEFORE AND AFTER
# The stage's record takes the whole level's worst slack, total negative slack and failing
# endpoints from each layout's database and extracted SPEF, base and revision, one session a
# mode and corner (flow/scripts/eco_timing.tcl, as the ECO's record does).
METAL_TIMING_SESSIONS := func_slow func_fast shift_slow shift_fast
metal_mode = $(word 1,$(subst _, ,$(1)))
metal_corner = $(word 2,$(subst _, ,$(1)))
# $(1) level, $(2) before or after, $(3) results folder, $(4) mode, $(5) corner
metal_timing_run = touch $(METAL)/$(1)/timing/endpoints.txt && \
	env ECO_THREADS=$(METAL_THREADS) ECO_LIBS="$(call metal_libs_$(5),$(1))" \
	ECO_DB=$(3)/6_final.odb ECO_SPEF=$(3)/6_final.spef ECO_MODE=$(4) ECO_CORNER=$(5) ECO_SDC=constraints/$(1).sdc \
	ECO_ENDPOINTS=$(METAL)/$(1)/timing/endpoints.txt ECO_TIMING_OUT=$(METAL)/$(1)/timing/$(2)_$(4)_$(5).txt \
	$(PNR_EXE) -exit flow/scripts/eco_timing.tcl > $(METAL)/$(1)/timing/$(2)_$(4)_$(5).log 2>&1 \
	|| { tail -20 $(METAL)/$(1)/timing/$(2)_$(4)_$(5).log; exit 1; }

define metal_timing_rules
.PHONY: metal-timing-$(1)
metal-timing-$(1): $(METAL)/$(1)/finish.done
	@rm -rf $(METAL)/$(1)/timing
	@mkdir -p $(METAL)/$(1)/timing
	@$(foreach session,$(METAL_TIMING_SESSIONS),\
		$(call metal_timing_run,$(1),before,$(call results,$(1)),$(call metal_mode,$(session)),$(call metal_corner,$(session))) && \
		$(call metal_timing_run,$(1),after,$(call metal_results,$(1)),$(call metal_mode,$(session)),$(call metal_corner,$(session))) &&) true
	@for session in $(METAL_TIMING_SESSIONS); do \
		echo "$(1) $$$$session before: $$$$(grep -h '^setup\|^hold' $(METAL)/$(1)/timing/before_$$$$session.txt | tr '\n' ' ')"; \
		echo "$(1) $$$$session after:  $$$$(grep -h '^setup\|^hold' $(METAL)/$(1)/timing/after_$$$$session.txt | tr '\n' ' ')"; \
	done
endef
$(foreach level,$(METAL_LEVELS),$(eval $(call metal_timing_rules,$(level))))
