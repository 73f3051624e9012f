# PROJECT TARGETS
# The targets that sign-off does not measure, held on each level's layout as it stands. The
# layout is the placed DEF until TARGETS_LAYOUT names a later one (final for the routed DEF),
# and TARGETS_DEF_LEVEL or TARGETS_SCAN_LEVEL replace a single path. The targets-final rules
# always take the routed DEFs, of the level and of its partitions.
TARGET_SLVT_PCT := 35
TARGET_CHANNEL_UM := 12
TARGETS_LAYOUT ?= place

# $(1) level, $(2) layout
targets_def = $(or $(TARGETS_DEF_$(1)),$(BUILD)/$(1)/$(2).def)
targets_scan = $(or $(TARGETS_SCAN_$(1)),$(BUILD)/$(1)/scan_chains.rpt)
targets_flags = --root . --lefs $(CELL_LEFS) --tech-lef $(TECH_LEF) \
	--max-slvt-pct $(TARGET_SLVT_PCT) --max-channel-um $(TARGET_CHANNEL_UM) \
	$(if $(filter place,$(1)),,--routed)

.PHONY: targets targets-final test-targets test-check-final
targets: $(addprefix targets-,$(LEVELS))
targets-final: $(addprefix targets-final-,$(LEVELS))

# Utilization and the keep-out's blockages come from the floorplan check, and the keep-out's
# cells, wires and vias from the target check. Both scripts run before the target fails.
# $(1) level, $(2) target, $(3) layout
define target_rules
.PHONY: $(2)
$(2):
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --level $(1) --root . --def $(call targets_def,$(1),$(3)) \
		--targets flow/$(1)/targets.json $(if $(filter place,$(3)),,--routed) || status=1; \
	$(PYTHON) scripts/check_targets.py --level $(1) $(call targets_flags,$(3)) --def $(call targets_def,$(1),$(3)) \
		--targets flow/$(1)/targets.json --scan-report $(call targets_scan,$(1)) \
		$(foreach block,$(BLOCKS_$(1)),--block $(block)=$(call targets_def,$(block),$(3))) || status=1; \
	exit $$$$status

endef

$(foreach level,$(LEVELS),$(eval $(call target_rules,$(level),targets-$(level),$(TARGETS_LAYOUT))))
$(foreach level,$(LEVELS),$(eval $(call target_rules,$(level),targets-final-$(level),final)))

# The target check must pass the placed levels and the routed top, and fail on each broken copy.
test-targets:
	$(PYTHON) scripts/test_check_targets.py --root . --lefs $(CELL_LEFS) --tech-lef $(TECH_LEF) \
		--lane-def $(call targets_def,rmc_lane,$(TARGETS_LAYOUT)) --lane-scan $(call targets_scan,rmc_lane) \
		--estimator-def $(call targets_def,rmc_estimator,$(TARGETS_LAYOUT)) \
		--top-def $(call targets_def,rmc_top,$(TARGETS_LAYOUT)) --top-scan $(call targets_scan,rmc_top) \
		--top-final-def $(call targets_def,rmc_top,final)

# The floorplan check must pass the placed and the routed lane, and fail on each with extra
# cells or taps past the utilization limit, while as many decap cells change nothing.
test-check-final:
	$(PYTHON) scripts/test_check_floorplan.py --root . \
		--def $(BUILD)/rmc_lane/place.def $(BUILD)/rmc_lane/final.def
