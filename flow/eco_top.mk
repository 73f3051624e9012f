# ECO OF THE TOP
# The top keeps the frozen top's netlist, placement, tree and wiring from build/rmc_top, and
# only its four lanes change: they take the patched lane's views and GDS from build/eco/rmc_lane.
ECO_TOP_LEVEL := rmc_top
ECO_TOP := $(ECO)/$(ECO_TOP_LEVEL)
ECO_TOP_FROZEN := $(BUILD)/$(ECO_TOP_LEVEL)
ECO_TOP_FROZEN_RESULTS := $(call results,$(ECO_TOP_LEVEL))
ECO_TOP_RESULTS := $(ECO_TOP)/orfs/results/asap7/$(ECO_TOP_LEVEL)/base
ECO_TOP_THREADS := 4
# Where each partition of the top is read from: the patched lane, the frozen estimator.
eco_block_dir = $(if $(filter $(1),$(ECO_LEVEL)),$(ECO_OUT),$(BUILD)/$(1))
eco_block_spef = $(if $(filter $(1),$(ECO_LEVEL)),$(ECO_RESULTS),$(call results,$(1)))/6_final.spef
eco_block_built = $(if $(filter $(1),$(ECO_LEVEL)),$(ECO_WORK)/views.done,$(BUILD)/$(1)/gds.done $(BUILD)/$(1)/views.done)
eco_block_stamps = $(if $(filter $(1),$(ECO_LEVEL)),$(ECO_WORK)/views.hash,$(BUILD)/$(1)/gds.hash $(BUILD)/$(1)/views.hash)
ECO_TOP_BLOCKS := $(BLOCKS_$(ECO_TOP_LEVEL))
ECO_TOP_BUILT := $(BUILD)/$(ECO_TOP_LEVEL)/route.done $(foreach block,$(ECO_TOP_BLOCKS),$(call eco_block_built,$(block)))

.PHONY: eco-designs eco-top-gds flat-timing-eco top-ir-eco

# DESIGNS
# The ECO's design files are those of the frozen levels with every source taken from the
# patched copy. The bench opens its cases under tests/cases by run name, so each run's name
# is given as a path from there to the ECO's cases.
ECO_DESIGNS := $(ECO)/designs
ECO_DESIGN_LEVELS := rmc_lane rmc_top

define eco_design
import json, os, sys
source, trees, copy, out = sys.argv[1], sys.argv[2].split(), sys.argv[3], sys.argv[4]
cases = os.path.relpath(os.path.join(copy, "tests/cases"), "tests/cases")

def moved(path):
    return os.path.join(copy, path) if path.split("/")[0] in trees else path

def listed(value):
    return [moved(path) for path in value] if isinstance(value, list) else moved(value) if isinstance(value, str) else value

design = json.load(open(source))
for key in ("files", "inc", "spec", "model"):
    design[key] = listed(design[key])
design["flow"]["sdc"] = listed(design["flow"]["sdc"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = listed(bench[key])
runs = []
for run in bench["plusargs"]:
    if not run.startswith("+test=") or " " in run:
        sys.exit(f"{source}: the run {run!r} is not +test=NAME")
    runs.append(f"+test={cases}/{run[len('+test='):]}")
bench["plusargs"] = runs
for path in design["files"] + bench["files"] + bench["data"]:
    if not os.path.exists(path):
        sys.exit(f"{source}: {path} is missing from the ECO's sources")
with open(out, "w") as written:
    json.dump(design, written, indent=2)
    written.write("\n")
endef
export eco_design

$(ECO_DESIGNS)/designs.hash: $(ECO)/src.done FORCE
	$(call update_stamp,$@,$(ECO)/src.hash $(addprefix designs/,$(addsuffix .json,$(ECO_DESIGN_LEVELS))) flow/eco_top.mk,\
		$(ECO_SRC) $(ECO_TREES))

$(ECO_DESIGNS)/designs.done: $(ECO_DESIGNS)/designs.hash
	@$(foreach level,$(ECO_DESIGN_LEVELS),\
		$(PYTHON) -c "$$eco_design" designs/$(level).json "$(ECO_TREES)" $(ECO_SRC) $(ECO_DESIGNS)/$(level)_eco.json &&) true
	@echo "ECO designs: $(foreach level,$(ECO_DESIGN_LEVELS),$(ECO_DESIGNS)/$(level)_eco.json)"
	@touch $@

eco-designs: $(ECO_DESIGNS)/designs.done

# GDS
# The frozen top's routed DEF merged with the cells' layouts and the partitions' GDS, as the
# top's own GDS step does, with the patched lane's GDS in place of the frozen lane's.
# The flow adds the other flavours' cell LEFs to ADDITIONAL_LEFS itself, which a setting on the
# command line replaces, so they are named here again.
ECO_TOP_LEFS := $(foreach block,$(ECO_TOP_BLOCKS),$(CURDIR)/$(call eco_block_dir,$(block))/views/$(block).lef) \
	$(filter-out $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_%,$(CELL_LEFS))
ECO_TOP_GDS := $(foreach block,$(ECO_TOP_BLOCKS),$(CURDIR)/$(call eco_block_dir,$(block))/final.gds)

$(ECO_TOP)/gds.hash: $(ECO_TOP_BUILT) FORCE
	$(call update_stamp,$@,$(ECO_TOP_FROZEN)/route.hash $(ECO_TOP_FROZEN_RESULTS)/6_final.def \
		$(foreach block,$(ECO_TOP_BLOCKS),$(call eco_block_stamps,$(block))),\
		$(PNR_VERSION) $(ECO_TOP_LEFS) $(ECO_TOP_GDS))

$(ECO_TOP)/gds.done: $(ECO_TOP)/gds.hash
	@echo "GDS of the ECO's $(ECO_TOP_LEVEL): $(ECO_TOP_GDS)"
	@rm -rf $(ECO_TOP)/orfs $(ECO_TOP)/final.gds $@
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/orfs/logs/asap7/$(ECO_TOP_LEVEL)/base
	@cp $(ECO_TOP_FROZEN_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/
	@$(call orfs,$(ECO_TOP_LEVEL)) WORK_HOME=$(CURDIR)/$(ECO_TOP)/orfs NUM_CORES=$(ECO_TOP_THREADS) \
		ADDITIONAL_LEFS="$(ECO_TOP_LEFS)" ADDITIONAL_GDS="$(ECO_TOP_GDS)" \
		do-gds > $(ECO_TOP)/gds.log 2>&1 || { tail -30 $(ECO_TOP)/gds.log; exit 1; }
	ln -sf orfs/results/asap7/$(ECO_TOP_LEVEL)/base/6_final.gds $(ECO_TOP)/final.gds
	@touch $@

eco-top-gds: $(ECO_TOP)/gds.done

# The top cell of the merged GDS, its own wiring and placed instances, must equal the frozen
# top's, and each partition cell the GDS that it was read from. The same check must fail when
# the frozen lane's GDS is named for the lanes.
eco_top_gds_check = $(PYTHON) scripts/handoff_gds.py --top $(ECO_TOP)/final.gds \
	--block $(ECO_TOP_LEVEL)=$(ECO_TOP_FROZEN)/final.gds \
	$(foreach block,$(ECO_TOP_BLOCKS),--block $(block)=$(if $(filter $(block),$(1)),$(BUILD)/$(block),$(call eco_block_dir,$(block)))/final.gds)

.PHONY: check-eco-top test-check-eco-top
check-eco-top: $(ECO_TOP)/gds.done $(ECO_TOP_FROZEN)/gds.done
	$(call eco_top_gds_check)

test-check-eco-top: $(ECO_TOP)/gds.done
	@mkdir -p $(ECO_TOP)/test
	@if $(call eco_top_gds_check,$(ECO_LEVEL)) > $(ECO_TOP)/test/frozen_lane.log 2>&1; then \
		echo "the frozen lane's GDS passed as the ECO's"; exit 1; fi
	@grep "$(ECO_LEVEL) in .* differs from $(BUILD)/$(ECO_LEVEL)/final.gds" $(ECO_TOP)/test/frozen_lane.log \
		|| { cat $(ECO_TOP)/test/frozen_lane.log; echo "the check failed, but not on the lane"; exit 1; }
	@echo "the frozen lane's GDS is caught"

# FLAT TIMING
# The frozen top's netlist and SPEF with each partition instance's own, the lanes' from the
# patched lane, in one session for each mode and corner (flow/flat_timing.mk).
ECO_FLAT := $(ECO)/flat_timing
eco_flat_netlists = $(ECO_TOP_FROZEN)/final.v $(foreach block,$(ECO_TOP_BLOCKS),$(call eco_block_dir,$(block))/final.v)
eco_flat_block_spefs = $(foreach block,$(ECO_TOP_BLOCKS),$(block)=$(call eco_block_spef,$(block)))
# The port budgets' reference register, found as sign-off finds it on the frozen top's layout
# with the patched lane's views (flow/flat_timing.mk).
eco_flat_reference_libs_slow = $(SLOW_LIBS) $(foreach block,$(ECO_TOP_BLOCKS),$(call eco_block_dir,$(block))/views/$(block)_slow.lib)
eco_flat_reference_libs_fast = $(FAST_LIBS) $(foreach block,$(ECO_TOP_BLOCKS),$(call eco_block_dir,$(block))/views/$(block)_fast.lib)

# $(1) mode, $(2) corner
define eco_flat_session_rules

$(ECO_FLAT)/$(1)_$(2)/session.hash: FORCE
	$$(call update_stamp,$$@,$$(wildcard $(flat_libs_$(2)) $(eco_flat_netlists) $(ECO_TOP_FROZEN_RESULTS)/6_final.spef \
		$(foreach block,$(ECO_TOP_BLOCKS),$(call eco_block_spef,$(block))) constraints/$(ECO_TOP_LEVEL).sdc \
		$(ECO_TOP_FROZEN_RESULTS)/6_final.def $(eco_flat_reference_libs_$(2)) $(call extract_lefs,$(ECO_TOP_LEVEL)) \
		flow/scripts/port_reference.tcl $(FLAT_SCRIPT) flow/flat_timing.mk flow/eco_top.mk),\
		$(PNR_VERSION) $(1) $(2) $(FLAT_UNANNOTATED_LIMIT) $(flat_libs_$(2)) $(eco_flat_netlists) $(eco_flat_block_spefs))

$(ECO_FLAT)/$(1)_$(2)/session.done: $(ECO_FLAT)/$(1)_$(2)/session.hash
	@echo "flat timing of the ECO's $(ECO_TOP_LEVEL), $(1) mode, $(2) corner"
	@mkdir -p $(ECO_FLAT)/$(1)_$(2) && rm -f $(ECO_FLAT)/$(1)_$(2)/reference.txt && \
		$$(call reference_run,$(ECO_TOP_LEVEL),$(ECO_TOP_FROZEN_RESULTS)/6_final.def,$(ECO_TOP_FROZEN_RESULTS)/6_final.spef,\
		$(eco_flat_reference_libs_$(2)),func,constraints/$(ECO_TOP_LEVEL).sdc,$(ECO_FLAT)/$(1)_$(2)/reference.txt,\
		$(ECO_FLAT)/$(1)_$(2)/reference.log)
	@$$(call flat_session,$(ECO_FLAT)/$(1)_$(2),$(1),$(2),$(eco_flat_netlists),$(ECO_TOP_FROZEN_RESULTS)/6_final.spef,\
		$(eco_flat_block_spefs)) || { tail -n 5 $(ECO_FLAT)/$(1)_$(2)/session.log; exit 1; }
	@grep "^flat_timing:" $(ECO_FLAT)/$(1)_$(2)/session.log
	@touch $$@

endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call eco_flat_session_rules,$(mode),$(corner)))))

flat-timing-eco: $(ECO_TOP_BUILT)
	@mkdir -p $(ECO_FLAT)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(ECO_FLAT)/$${mode}_$${corner}/session.done || true; \
	done; done
	$(call flat_summary,$(ECO_FLAT))

# TOP'S GRID
# The top's drop with the patched lanes' powers from their own sign-off run, as make top-ir
# solves it for the frozen design (flow/power.mk).
top-ir-eco: $(ECO_TOP_BUILT)
	$(PYTHON) scripts/top_ir.py --top-def $(ECO_TOP_FROZEN)/final.def \
		$(foreach lane,0 1 2 3,--partition u_lane$(lane)=$(ECO_OUT)/final.def=$(SIGNOFF_REPORTS)/rmc_lane_eco/report.json) \
		--partition u_estimator=$(BUILD)/rmc_estimator/final.def=$(SIGNOFF_REPORTS)/rmc_estimator/report.json \
		--own-mw $(SIGNOFF_REPORTS)/rmc_top_eco/report.json --limit-pct 1.5 --total-limit-pct 2.5

# PROJECT TARGETS
# The targets of make targets-final, by its own rules and scripts, on the ECO's routed layouts:
# the patched lane at its own level and as the top's four lanes, in the frozen top's own layout
# and chains. As in targets-final, the frozen layouts are read as they stand and never built
# from here. The top's floorplan check sizes the lanes by the frozen lane's abstract, whose
# outline the ECO keeps.
.PHONY: targets-final-eco
targets-final-eco: $(ECO_WORK)/finish.done
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k targets-final \
		TARGETS_DEF_$(ECO_LEVEL)=$(ECO_OUT)/final.def TARGETS_SCAN_$(ECO_LEVEL)=$(ECO_OUT)/scan_chains.rpt

# HAND-OFF
# The ECO's set reads the patched lane and the ECO's top GDS, so both are built first.
$(foreach level,$(LEVELS),$(HANDOFF_WORK)/eco/$(level)/inputs.hash): $(ECO_WORK)/views.done $(ECO_TOP)/gds.done

# SIGN-OFF
# The top's check of its levels reads the patched lane's run, so the lane goes first.
.PHONY: signoff-rmc_lane_eco signoff-rmc_top_eco
$(eval $(call signoff_rules,rmc_lane_eco,$(ECO_WORK)/views.done $(ECO_DESIGNS)/designs.done))
$(eval $(call signoff_rules,rmc_top_eco,$(ECO_TOP)/gds.done $(ECO_DESIGNS)/designs.done))

# The ECO's project targets close the sequence.
SIGNOFF_ECO_STEPS += targets-final-eco

# CONTINUOUS INTEGRATION
# Lock, design and bench of the ECO's top need only the patched sources. With --only the best
# verdict is PARTIAL, and only that passes, since none of these items is on the pending list.
.PHONY: signoff-eco-function
signoff-eco-function: $(ECO_DESIGNS)/designs.done
	@mkdir -p $(CI)
	@$(SIGNOFF) run signoff/rmc_top_eco.toml --only lock,design,bench -j $(THREADS) \
		--out $(CI)/signoff/rmc_top_eco > $(CI)/signoff-eco-function.log 2>&1; status=$$?; \
		cat $(CI)/signoff-eco-function.log; \
		verdict=$$(grep '^SIGNOFF ' $(CI)/signoff-eco-function.log | tail -n 1); \
		case "$$status $$verdict" in \
			"0 SIGNOFF PARTIAL"*) ;; \
			*) echo "signoff exit $$status: $${verdict:-no verdict}"; exit 1;; \
		esac
