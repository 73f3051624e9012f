# TIMING AFTER ROUTING AGAINST SIGN-OFF
# Each routed level is timed in the flow's own session (flow/scripts/route_timing.tcl, on its
# final SPEF) at the slow corner for setup and the fast corner for hold, in functional mode,
# and its worst endpoints are set beside those of the level's sign-off run. They must agree
# within the limit (Floorplan and clocking, Hold after routing).
CORRELATION := $(BUILD)/correlation
CORRELATION_LIMIT_PS := 2
CORRELATION_COUNT := 20
# The flow lists more endpoints than it compares, so that sign-off's worst are among them.
CORRELATION_FLOW_COUNT := 400
CORRELATION_THREADS := 4
CORRELATION_SCRIPTS := flow/scripts/route_timing.tcl scripts/timing_compare.py

# $(1) name, $(2) level, $(3) corner: the partitions' views, from build/ unless
# CORRELATION_VIEWS_name_block names another folder.
correlation_views = $(foreach block,$(BLOCKS_$(2)),$(or $(CORRELATION_VIEWS_$(1)_$(block)),$(BUILD)/$(block)/views)/$(block)_$(3).lib)
correlation_libs = $(if $(filter slow,$(3)),$(SLOW_LIBS) $(call sram_slow,$(MACROS_$(2))),$(FAST_LIBS) $(call sram_fast,$(MACROS_$(2)))) \
	$(call correlation_views,$(1),$(2),$(3))
correlation_sdc = $(or $(CORRELATION_SDC_$(1)),constraints/$(2).sdc)
# $(1) name, $(2) level, $(3) results folder, $(5) side, $(6) corner (slow or fast), $(7)
# sign-off's corner
define correlation_side
	@mkdir -p $(CORRELATION)/$(1)
	@$(call reference_run,$(2),$(3)/6_final.def,$(3)/6_final.spef,$(call correlation_libs,$(1),$(2),$(6)),func,$(call correlation_sdc,$(1),$(2)),$(CORRELATION)/$(1)/reference_$(6).txt,$(CORRELATION)/$(1)/reference_$(6).log)
	@env TIMING_THREADS=$(CORRELATION_THREADS) \
		TIMING_LIBS="$(call correlation_libs,$(1),$(2),$(6))" TIMING_REFERENCE=$(CORRELATION)/$(1)/reference_$(6).txt \
		TIMING_DB=$(3)/6_final.odb TIMING_SPEF=$(3)/6_final.spef TIMING_MODE=func \
		TIMING_SDC=$(call correlation_sdc,$(1),$(2)) TIMING_SIDE=$(5) TIMING_COUNT=$(CORRELATION_FLOW_COUNT) \
		$(PNR_EXE) -exit flow/scripts/route_timing.tcl > $(CORRELATION)/$(1)/flow_$(5).log 2>&1 \
		|| { tail -20 $(CORRELATION)/$(1)/flow_$(5).log; exit 1; }
	@$(PYTHON) scripts/timing_compare.py $(CORRELATION)/$(1)/flow_$(5).log \
		$(SIGNOFF_REPORTS)/$(1)/timing/func/$(7)/sta.tsv --side $(5) --count $(CORRELATION_COUNT) \
		--limit-ps $(CORRELATION_LIMIT_PS) --title "$(1) $(7)" > $(CORRELATION)/$(1)/$(5).txt; \
		status=$$$$?; cat $(CORRELATION)/$(1)/$(5).txt; exit $$$$status
endef

# $(1) name, $(2) level, $(3) results folder
define correlation_rules
.PHONY: route-timing-$(1)
route-timing-$(1):
	$(call correlation_side,$(1),$(2),$(3),,max,slow,SS)
	$(call correlation_side,$(1),$(2),$(3),,min,fast,FF)
endef

$(foreach level,$(LEVELS),$(eval $(call correlation_rules,$(level),$(level),$(call results,$(level)))))

# The ECO's lane, and its top: the frozen top's layout with the ECO lane's views.
CORRELATION_SDC_rmc_lane_eco = $(ECO_SRC)/constraints/rmc_lane.sdc
CORRELATION_SDC_rmc_top_eco = $(ECO_SRC)/constraints/rmc_top.sdc
CORRELATION_VIEWS_rmc_top_eco_rmc_lane = $(ECO_OUT)/views
$(eval $(call correlation_rules,rmc_lane_eco,rmc_lane,$(ECO_RESULTS)))
$(eval $(call correlation_rules,rmc_top_eco,rmc_top,$(call results,rmc_top)))

.PHONY: route-timing test-compare test-extract
route-timing: $(addprefix route-timing-,$(LEVELS))

# Both comparisons must pass agreeing inputs and fail on one value moved past their limits.
test-compare:
	$(PYTHON) scripts/test_compare.py --work $(CORRELATION)/test

# The extraction must stop when the cuts have no resistance, as when the platform's RC script
# is not read.
test-extract: $(BUILD)/rmc_lane/route.done
	@mkdir -p $(CORRELATION)/test
	@if env EXTRACT_LIBS=$(firstword $(FAST_LIBS)) EXTRACT_LEFS="$(call extract_lefs,rmc_lane)" \
		EXTRACT_DEF=$(call results,rmc_lane)/6_final.def EXTRACT_RC=/dev/null EXTRACT_RULES=$(EXTRACT_RULES) \
		EXTRACT_SPEF=$(CORRELATION)/test/no_cuts.spef $(EXTRACT_EXE) -exit flow/scripts/extract.tcl \
		> $(CORRELATION)/test/no_cuts.log 2>&1; then \
		echo "the extraction ran without cut resistances"; exit 1; fi
	@grep -q "no resistance for the cuts" $(CORRELATION)/test/no_cuts.log \
		|| { tail -5 $(CORRELATION)/test/no_cuts.log; echo "the extraction failed, but not on the cuts"; exit 1; }
	@echo "an extraction without cut resistances is stopped"
