# PROJECT TARGETS
# The targets that sign-off does not measure, held on each level's layout as it stands. The
# layout is the placed DEF until TARGETS_LAYOUT names a later one (final for the routed DEF),
# and TARGETS_DEF_LEVEL or TARGETS_SCAN_LEVEL replace a single path.
TARGET_SLVT_PCT := 35
TARGET_CHANNEL_UM := 12
TARGETS_LAYOUT ?= place

targets_def = $(or $(TARGETS_DEF_$(1)),$(BUILD)/$(1)/$(TARGETS_LAYOUT).def)
targets_scan = $(or $(TARGETS_SCAN_$(1)),$(BUILD)/$(1)/scan_chains.rpt)
targets_flags = --root . --lefs $(CELL_LEFS) --tech-lef $(TECH_LEF) \
	--max-slvt-pct $(TARGET_SLVT_PCT) --max-channel-um $(TARGET_CHANNEL_UM) \
	$(if $(filter place,$(TARGETS_LAYOUT)),,--routed)

.PHONY: targets test-targets
targets: $(addprefix targets-,$(LEVELS))

# Utilization and the keep-out's cells come from the floorplan check; both scripts run
# before the target fails.
define target_rules
.PHONY: targets-$(1)
targets-$(1):
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --level $(1) --root . --def $(call targets_def,$(1)) \
		--targets flow/$(1)/targets.json || status=1; \
	$(PYTHON) scripts/check_targets.py --level $(1) $(targets_flags) --def $(call targets_def,$(1)) \
		--targets flow/$(1)/targets.json --scan-report $(call targets_scan,$(1)) \
		$(foreach block,$(BLOCKS_$(1)),--block $(block)=$(call targets_def,$(block))) || status=1; \
	exit $$$$status

endef

$(foreach level,$(LEVELS),$(eval $(call target_rules,$(level))))

# The target check must pass the placed levels and fail on each broken copy.
test-targets:
	$(PYTHON) scripts/test_check_targets.py --root . --lefs $(CELL_LEFS) --tech-lef $(TECH_LEF) \
		--lane-def $(call targets_def,rmc_lane) --lane-scan $(call targets_scan,rmc_lane) \
		--estimator-def $(call targets_def,rmc_estimator) --top-def $(call targets_def,rmc_top)
