# HAND-OFF
# make handoff writes the views of every level of the frozen design into
# build/handoff/frozen/LEVEL, and a list of the files with their sizes and checksums beside
# them. A set is a choice of the folder that each level is read from, so make handoff-eco
# writes the same views into build/handoff/eco from the ECO's lane and the frozen estimator
# and top. Each level is written again only when the content of what it reads changes.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TEST := $(HANDOFF)/test
HANDOFF_MODES := func shift
HANDOFF_THREADS := 2
HANDOFF_KEEPOUT_LEVELS := rmc_top
HANDOFF_SCRIPTS := flow/handoff.mk flow/scripts/views.tcl flow/scripts/handoff_sdc.tcl \
	scripts/handoff_pins.py scripts/handoff_budgets.py scripts/handoff_keepout.py scripts/handoff_gds.py

# SETS
# A level is read from a folder laid out as build/LEVEL. The ECO's top keeps the frozen
# top's netlist, placement and wiring, but its GDS must hold the ECO's lanes.
HANDOFF_FROM_eco_rmc_lane ?= $(BUILD)/eco/rmc_lane
HANDOFF_GDS_eco_rmc_top ?= $(BUILD)/eco/rmc_top/final.gds
# The stamps that build the ECO's files, once its rules name them (make handoff-eco
# HANDOFF_ECO_BUILT=...); without them the set is made from the files as they stand.
HANDOFF_ECO_BUILT ?=
HANDOFF_BUILT_frozen := $(foreach level,$(LEVELS),$(BUILD)/$(level)/gds.done) \
	$(foreach level,$(BLOCKS_rmc_top),$(BUILD)/$(level)/views.done)
HANDOFF_BUILT_eco := $(BUILD)/rmc_estimator/gds.done $(BUILD)/rmc_estimator/views.done \
	$(BUILD)/rmc_top/route.done $(HANDOFF_ECO_BUILT)

# $(1) set, $(2) level
handoff_from = $(or $(HANDOFF_FROM_$(1)_$(2)),$(BUILD)/$(2))
handoff_results = $(call handoff_from,$(1),$(2))/orfs/results/asap7/$(2)/base
handoff_gds = $(or $(HANDOFF_GDS_$(1)_$(2)),$(call handoff_from,$(1),$(2))/final.gds)
handoff_out = $(HANDOFF)/$(1)/$(2)
handoff_views = $(call handoff_from,$(1),$(2))/views/$(2)
handoff_block_libs = $(foreach block,$(BLOCKS_$(2)),$(call handoff_views,$(1),$(block))_$(3).lib)
handoff_libs_slow = $(SLOW_LIBS) $(call sram_slow,$(MACROS_$(2))) $(call handoff_block_libs,$(1),$(2),slow)
handoff_libs_typical = $(TYPICAL_LIBS) $(call sram_typical,$(MACROS_$(2))) $(call handoff_block_libs,$(1),$(2),typical)
handoff_libs_fast = $(FAST_LIBS) $(call sram_fast,$(MACROS_$(2))) $(call handoff_block_libs,$(1),$(2),fast)
handoff_own_views = $(if $(BLOCKS_$(2)),,$(addprefix $(call handoff_views,$(1),$(2)),.lef _slow.lib _typical.lib _fast.lib))
handoff_inputs = $(addprefix $(call handoff_results,$(1),$(2))/6_final.,odb spef sdc) \
	$(call handoff_from,$(1),$(2))/final.v $(call handoff_from,$(1),$(2))/final.def $(call handoff_gds,$(1),$(2)) \
	$(call handoff_own_views,$(1),$(2)) $(call handoff_block_libs,$(1),$(2),slow) \
	$(call handoff_block_libs,$(1),$(2),typical) $(call handoff_block_libs,$(1),$(2),fast)

# Every file of a level, from the set's folder
handoff_level_files = $(addprefix $(2)/$(2),.gds .v .lef _SS.lib _TT.lib _FF.lib .spef \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _pins.csv _budgets.csv)

# The level's timing view at one corner, in a session of its own: $(1) set, $(2) level,
# $(3) corner as the kit names it
handoff_view_run = env VIEW_CORNER=$(3) VIEW_LIBS="$(call handoff_libs_$(3),$(1),$(2))" \
	VIEW_DB=$(call handoff_results,$(1),$(2))/6_final.odb VIEW_SDC=$(call handoff_results,$(1),$(2))/6_final.sdc \
	VIEW_SPEF=$(call handoff_results,$(1),$(2))/6_final.spef VIEW_DIR=$(HANDOFF_WORK)/$(1)/$(2)/views \
	$(PNR_EXE) -exit flow/scripts/views.tcl > $(HANDOFF_WORK)/$(1)/$(2)/views/$(3).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/$(1)/$(2)/views/$(3).log; exit 1; }

# The level's constraints in one mode: $(1) set, $(2) level, $(3) mode, $(4) constraints, $(5) output
handoff_sdc_run = env HANDOFF_MODE=$(3) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	HANDOFF_SLOW_LIBS="$(call handoff_libs_slow,$(1),$(2))" HANDOFF_FAST_LIBS="$(call handoff_libs_fast,$(1),$(2))" \
	HANDOFF_DB=$(call handoff_results,$(1),$(2))/6_final.odb HANDOFF_SPEF=$(call handoff_results,$(1),$(2))/6_final.spef \
	HANDOFF_SDC=$(4) HANDOFF_OUT=$(5) $(PNR_EXE) -exit flow/scripts/handoff_sdc.tcl

# $(1) set, $(2) level
define handoff_level_rules

$(HANDOFF_WORK)/$(1)/$(2)/inputs.hash: $(HANDOFF_BUILT_$(1)) FORCE
	@for file in $(call handoff_inputs,$(1),$(2)); do \
		test -f $$$$file || { echo "hand-off $(1): $$$$file is missing"; exit 1; }; done
	$$(call update_stamp,$$@,$(call handoff_inputs,$(1),$(2)) constraints/$(2).sdc signoff/$(2).toml \
		signoff/$(2).limits.toml flow/$(2)/targets.json $(HANDOFF_SCRIPTS) \
		$(call handoff_libs_slow,$(1),$(2)) $(call handoff_libs_typical,$(1),$(2)) $(call handoff_libs_fast,$(1),$(2)),\
		$(PNR_VERSION) $(1) $(2) $(HANDOFF_MODES))

$(HANDOFF_WORK)/$(1)/$(2)/handoff.done: $(HANDOFF_WORK)/$(1)/$(2)/inputs.hash \
		$(foreach block,$(BLOCKS_$(2)),$(HANDOFF_WORK)/$(1)/$(block)/handoff.done)
	@echo "hand-off $(1): $(2) from $(call handoff_from,$(1),$(2))"
	@rm -rf $(call handoff_out,$(1),$(2)) $(HANDOFF_WORK)/$(1)/$(2)/views $(HANDOFF_WORK)/$(1)/$(2)/*.log $$@
	@mkdir -p $(call handoff_out,$(1),$(2)) $(HANDOFF_WORK)/$(1)/$(2)/views

	@cp $(call handoff_gds,$(1),$(2)) $(call handoff_out,$(1),$(2))/$(2).gds
	@cp $(call handoff_from,$(1),$(2))/final.v $(call handoff_out,$(1),$(2))/$(2).v
	@cp $(call handoff_results,$(1),$(2))/6_final.spef $(call handoff_out,$(1),$(2))/$(2).spef

	$(if $(BLOCKS_$(2)),@$$(call handoff_view_run,$(1),$(2),slow),@cp $(call handoff_views,$(1),$(2))_slow.lib $(HANDOFF_WORK)/$(1)/$(2)/views/)
	$(if $(BLOCKS_$(2)),@$$(call handoff_view_run,$(1),$(2),typical),@cp $(call handoff_views,$(1),$(2))_typical.lib $(HANDOFF_WORK)/$(1)/$(2)/views/)
	$(if $(BLOCKS_$(2)),@$$(call handoff_view_run,$(1),$(2),fast),@cp $(call handoff_views,$(1),$(2))_fast.lib $(call handoff_views,$(1),$(2)).lef $(HANDOFF_WORK)/$(1)/$(2)/views/)
	@cp $(HANDOFF_WORK)/$(1)/$(2)/views/$(2)_slow.lib $(call handoff_out,$(1),$(2))/$(2)_SS.lib
	@cp $(HANDOFF_WORK)/$(1)/$(2)/views/$(2)_typical.lib $(call handoff_out,$(1),$(2))/$(2)_TT.lib
	@cp $(HANDOFF_WORK)/$(1)/$(2)/views/$(2)_fast.lib $(call handoff_out,$(1),$(2))/$(2)_FF.lib
	$(if $(filter $(2),$(HANDOFF_KEEPOUT_LEVELS)),@$(PYTHON) scripts/handoff_keepout.py add \
		--lef $(HANDOFF_WORK)/$(1)/$(2)/views/$(2).lef --targets flow/$(2)/targets.json \
		--out $(call handoff_out,$(1),$(2))/$(2).lef,@cp $(HANDOFF_WORK)/$(1)/$(2)/views/$(2).lef $(call handoff_out,$(1),$(2))/)
	$(if $(filter $(2),$(HANDOFF_KEEPOUT_LEVELS)),@$(PYTHON) scripts/handoff_keepout.py check \
		--lef $(call handoff_out,$(1),$(2))/$(2).lef --targets flow/$(2)/targets.json)

	@for mode in $(HANDOFF_MODES); do \
		$$(call handoff_sdc_run,$(1),$(2),$$$$mode,constraints/$(2).sdc,$(call handoff_out,$(1),$(2))/$(2)_$$$$mode.sdc) \
			> $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$$$mode.log; exit 1; }; \
	done
	@$(PYTHON) scripts/handoff_pins.py --def $(call handoff_from,$(1),$(2))/final.def \
		--out $(call handoff_out,$(1),$(2))/$(2)_pins.csv
	@$(PYTHON) scripts/handoff_budgets.py --config signoff/$(2).toml \
		--pins $(call handoff_out,$(1),$(2))/$(2)_pins.csv --out $(call handoff_out,$(1),$(2))/$(2)_budgets.csv

	$(if $(BLOCKS_$(2)),@$(PYTHON) scripts/handoff_gds.py --top $(call handoff_out,$(1),$(2))/$(2).gds \
		$(foreach block,$(BLOCKS_$(2)),--block $(block)=$(call handoff_out,$(1),$(block))/$(block).gds))
	@touch $$@

endef

define handoff_set_rules

$(foreach level,$(LEVELS),$(call handoff_level_rules,$(1),$(level)))

.PHONY: handoff-$(1)
handoff-$(1): $(foreach level,$(LEVELS),$(HANDOFF_WORK)/$(1)/$(level)/handoff.done)
	@$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF)/$(1) \
		--expect $(foreach level,$(LEVELS),$(call handoff_level_files,$(1),$(level)))

endef

$(eval $(call handoff_set_rules,frozen))
$(eval $(call handoff_set_rules,eco))

.PHONY: handoff
handoff: handoff-frozen

# BAD INPUTS
# Every hand-off check must refuse a broken input: the abstract as the tool writes it and
# copies without the keep-out on one layer or with it moved, pins off the edge or without a
# place, a partition without its shift budgets, a set with a file missing or left over, a top
# whose lane is the estimator's layout, and the lane's constraints changed to ignore the mode
# or to count the budgets from the clock edge.
# $(1) case, $(2) change to the lane's constraints, $(3) mode, $(4) expected message
define handoff_sdc_fails
	@echo "bad constraints: $(1)"
	@sed '$(2)' constraints/rmc_lane.sdc > $(HANDOFF_TEST)/$(1).sdc
	@if cmp -s constraints/rmc_lane.sdc $(HANDOFF_TEST)/$(1).sdc; then echo "$(1) changed nothing"; exit 1; fi
	@if $(call handoff_sdc_run,frozen,rmc_lane,$(3),$(HANDOFF_TEST)/$(1).sdc,$(HANDOFF_TEST)/$(1)_$(3).sdc) \
		> $(HANDOFF_TEST)/$(1).log 2>&1; then echo "$(1) was written as $(3)"; exit 1; fi
	@grep "$(4)" $(HANDOFF_TEST)/$(1).log \
		|| { tail -5 $(HANDOFF_TEST)/$(1).log; echo "$(1) failed, but not for that reason"; exit 1; }
	@if [ -e $(HANDOFF_TEST)/$(1)_$(3).sdc ]; then echo "$(1) left its constraints behind"; exit 1; fi
endef

.PHONY: test-handoff
test-handoff: $(HANDOFF_WORK)/frozen/rmc_top/handoff.done
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)
	$(PYTHON) scripts/handoff_test.py --set $(HANDOFF)/frozen --tool-lef $(HANDOFF_WORK)/frozen/rmc_top/views/rmc_top.lef \
		--targets flow/rmc_top/targets.json --top-def $(BUILD)/rmc_top/final.def --config signoff/rmc_lane.toml \
		--out $(HANDOFF_TEST)
	$(call handoff_sdc_fails,func_only,s/set mode $$::SIGNOFF_MODE/set mode func/,shift,does not hold scan_en at 1 for shift)
	$(call handoff_sdc_fails,clock_edge,s/set outside \[at_mean_arrival clk\]/set outside [list -clock clk]/,func,has no port budget against a reference register)
	@echo "every broken hand-off input is refused"
