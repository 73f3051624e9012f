# IR FEED POINTS
# The partitions' static IR runs are fed where the top's M7 straps land on their M6 pins,
# and the top's under its bumps. The points are written from the routed top into
# signoff/LEVEL.sources.toml, which are committed; check-power-sources compares them with
# what the current layout gives.
POWER := $(BUILD)/power_sources
power_sources = $(PYTHON) scripts/power_sources.py --top-def $(1)
power_partition = --level-def $(BUILD)/$(1)/final.def --instance $(2)

# $(1) top DEF, $(2) output folder
define write_power_sources
	@mkdir -p $(2)
	$(call power_sources,$(1)) $(call power_partition,rmc_lane,u_lane0) --out $(2)/rmc_lane.sources.toml
	$(call power_sources,$(1)) $(call power_partition,rmc_estimator,u_estimator) --out $(2)/rmc_estimator.sources.toml
	$(call power_sources,$(1)) --bumps --out $(2)/rmc_top.sources.toml
	@sed -i 's/over u_lane0)/over each lane)/' $(2)/rmc_lane.sources.toml
endef

.PHONY: power-sources check-power-sources test-power-sources
power-sources: $(addprefix $(BUILD)/,$(addsuffix /route.done,$(LEVELS)))
	$(call write_power_sources,$(BUILD)/rmc_top/final.def,signoff)

check-power-sources: $(addprefix $(BUILD)/,$(addsuffix /route.done,$(LEVELS)))
	@rm -rf $(POWER)/current
	$(call write_power_sources,$(BUILD)/rmc_top/final.def,$(POWER)/current)
	@for level in $(LEVELS); do \
		cmp -s $(POWER)/current/$$level.sources.toml signoff/$$level.sources.toml \
			|| { echo "signoff/$$level.sources.toml differs from the routed top: make power-sources"; exit 1; }; \
	done
	@echo "the feed points match the routed top"

# Without the top's M7 straps the lane's points can't be found, and the script must stop.
test-power-sources: $(BUILD)/rmc_top/route.done
	@rm -rf $(POWER)/bad
	@mkdir -p $(POWER)/bad
	sed -E '/^ *(\+ ROUTED|NEW) M7 /d' $(BUILD)/rmc_top/final.def > $(POWER)/bad/no_m7.def
	@if $(call power_sources,$(POWER)/bad/no_m7.def) $(call power_partition,rmc_lane,u_lane0) \
		--out $(POWER)/bad/rmc_lane.sources.toml; then \
		echo "a top without M7 straps gave feed points"; exit 1; fi
	@echo "a top without M7 straps is refused"

# TOP'S GRID
# The sign-off's IR run puts a partition's whole current on the centres of its M6 pins, so the
# top's grid from the bumps down to the partitions' M6 pins, the M6 to M7 landing cuts
# included, is solved by scripts/top_ir.py, with each partition's power from its own sign-off
# run spread over its landing points and the top's own from the top's run. The top's drop at
# each partition's landings plus the partition's own drop must stay within the 2.5% of the
# specification, and the top's alone within its 1.5%.
SIGNOFF_REPORTS := $(BUILD)/signoff
top_ir = $(PYTHON) scripts/top_ir.py --top-def $(1) \
	$(foreach lane,0 1 2 3,--partition u_lane$(lane)=$(BUILD)/rmc_lane/final.def=$(2)) \
	--partition u_estimator=$(BUILD)/rmc_estimator/final.def=$(3) --own-mw $(4) --limit-pct 1.5

.PHONY: top-ir test-top-ir ir-split
top-ir: $(addprefix $(BUILD)/,$(addsuffix /route.done,$(LEVELS)))
	$(call top_ir,$(BUILD)/rmc_top/final.def,$(SIGNOFF_REPORTS)/rmc_lane/report.json,$(SIGNOFF_REPORTS)/rmc_estimator/report.json,$(SIGNOFF_REPORTS)/rmc_top/report.json) \
		--total-limit-pct 2.5

# Where the top's sign-off IR run puts its drop at each partition: the top's metal down to the
# M7 landings, the landing cuts and the partition's own M6 pins, from the run's current files.
ir-split: $(addprefix $(BUILD)/,$(addsuffix /route.done,$(LEVELS)))
	$(PYTHON) scripts/ir_split.py --ir-dir $(SIGNOFF_REPORTS)/rmc_top/ir --top-def $(BUILD)/rmc_top/final.def \
		$(foreach lane,0 1 2 3,--partition u_lane$(lane)=$(BUILD)/rmc_lane/views/rmc_lane.lef) \
		--partition u_estimator=$(BUILD)/rmc_estimator/views/rmc_estimator.lef

# The solve must fail with the top's own cells drawing 2 W, on a top whose M9 straps are
# gone, and on one with every other VDD M8 strap taken out; it takes the partitions' powers of run lane-r12 and est-r3 here, so that it
# needs no sign-off run.
test-top-ir: $(addprefix $(BUILD)/,$(addsuffix /route.done,$(LEVELS)))
	@rm -rf $(POWER)/ir_bad
	@mkdir -p $(POWER)/ir_bad
	@if $(call top_ir,$(BUILD)/rmc_top/final.def,65.2,17.2,2000); then \
		echo "2 W in the top's own cells passed"; exit 1; fi
	sed -E '/^ *(\+ ROUTED|NEW) M9 /d' $(BUILD)/rmc_top/final.def > $(POWER)/ir_bad/no_m9.def
	@if $(call top_ir,$(POWER)/ir_bad/no_m9.def,65.2,17.2,30); then \
		echo "a top without M9 straps passed"; exit 1; fi
	sed -E '/ M8 2000 \+ SHAPE STRIPE \( [0-9]+ (34080|74080|114080|154080|194080|234080|274080|314080|354080|394080|434080) \)/d' \
		$(BUILD)/rmc_top/final.def > $(POWER)/ir_bad/few_m8.def
	@if $(call top_ir,$(POWER)/ir_bad/few_m8.def,65.2,17.2,3); then \
		echo "a top with half its M8 straps passed"; exit 1; fi
	@echo "the grid solve fails on all three"
