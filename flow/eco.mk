# ECO OF THE LANE
# The frozen lane in build/rmc_lane is only read. The patched lane lands in build/eco/rmc_lane
# with the same file layout, so that the top and sign-off can take it in its place.
ECO ?= $(BUILD)/eco
ECO_LEVEL := rmc_lane
ECO_SRC ?= $(ECO)/src
# The target that lays out ECO_SRC; empty for a source tree that is already in place.
ECO_SRC_TARGET ?= eco-src
ECO_WORK := $(ECO)/lane
ECO_OUT := $(ECO)/$(ECO_LEVEL)
ECO_THREADS := 4
ECO_FROZEN := $(BUILD)/$(ECO_LEVEL)
ECO_FROZEN_RESULTS := $(call results,$(ECO_LEVEL))
ECO_RESULTS := $(ECO_OUT)/orfs/results/asap7/$(ECO_LEVEL)/base
ECO_REPORTS := $(ECO_OUT)/orfs/reports/asap7/$(ECO_LEVEL)/base
ECO_MACROS := $(MACROS_$(ECO_LEVEL))
ECO_LEFS := $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(ECO_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_UTILIZATION_LIMIT = $(shell $(PYTHON) -c 'import json; print(json.load(open("flow/$(ECO_LEVEL)/targets.json"))["utilization_max_pct"])')
ECO_SCAN_LIMIT = $(shell $(PYTHON) -c 'import json; print(json.load(open("flow/$(ECO_LEVEL)/targets.json"))["scan"]["max_flops"])')

# Read when a recipe runs, since ECO_SRC exists only once its target has run.
eco_files = $(addprefix $(ECO_SRC)/,$(call json_files,$(ECO_SRC)/designs/$(ECO_LEVEL).json))
eco_sdc = $(ECO_SRC)/constraints/$(ECO_LEVEL).sdc

.PHONY: eco-lane eco-synth eco-patch eco-finish eco-views eco-report clean-eco-lane

# SYNTHESIS
# The same script, libraries and settings as the frozen lane's synthesis.
$(ECO_WORK)/synth.hash: $(SRAM_VIEWS)/done $(ECO_SRC_TARGET) FORCE
	$(call update_stamp,$@,$(call eco_files) $(eco_sdc) $(SYNTH_SCRIPT) flow/levels.mk \
		$(call sram_slow,$(ECO_MACROS)),\
		$(SYNTH_VERSION) $(SLOW_LIBS) $(ECO_MACROS) $(SYNTH_DONT_USE))

$(ECO_WORK)/synth.done: $(ECO_WORK)/synth.hash
	@echo "synthesis of the patched $(ECO_LEVEL): $(call eco_files)"
	@rm -rf $(ECO_WORK)/synth $(ECO_WORK)/*.done
	@mkdir -p $(ECO_WORK)/synth
	@env DESIGN_NAME=$(ECO_LEVEL) \
		SYNTH_FILES="$(call eco_files)" \
		SYNTH_SDC=$(eco_sdc) \
		SYNTH_LIBS="$(SLOW_LIBS)" \
		SYNTH_MACRO_LIBS="$(call sram_slow,$(ECO_MACROS))" \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_BLACKBOXES="" \
		SYNTH_RC=$(WIRE_RC) \
		SYNTH_NETLIST=$(ECO_WORK)/synth/$(ECO_LEVEL).v \
		SYNTH_REPORTS=$(ECO_WORK)/synth \
		SYNTH_THREADS=$(ECO_THREADS) \
		$(call synth_command,$(ECO_WORK)/synth/run.json) > $(ECO_WORK)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO_WORK)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_WORK)/synth/synth.log || true
	@touch $@

eco-synth: $(ECO_WORK)/synth.done

# PATCH, PLACEMENT AND ROUTING
# The frozen lane's files are read by content; their own rules are never run from here.
ECO_FROZEN_FILES := $(ECO_FROZEN)/synth/$(ECO_LEVEL).v $(ECO_FROZEN_RESULTS)/6_final.odb $(ECO_FROZEN_RESULTS)/6_final.spef \
	$(ECO_FROZEN_RESULTS)/6_final.def $(ECO_FROZEN)/orfs/reports/asap7/$(ECO_LEVEL)/base/scan_order.txt
ECO_SCRIPTS := scripts/eco_patch.py flow/scripts/eco_dump.tcl flow/scripts/eco_edit.tcl \
	flow/scripts/scan_swap.tcl
# The flow's margins from the clock tree on, and its tree settings (flow/clock.mk).
ECO_SETUP_MARGIN := 20
ECO_HOLD_MARGIN := 10
ECO_LEAF_SINKS := 20
ECO_LEAF_BUFFER := BUFx6f_ASAP7_75t_R
ECO_CTS_ARGS := $(shell sed -n 's/^export CTS_ARGS = //p' flow/clock.mk)
# The platform's fill and decap cells in every flavour, as the flow's fill step places them.
ECO_FILL_CELLS := $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
ECO_PORT_BUFFER := BUFx4_ASAP7_75t_SL
ECO_SLOW_LIBS := $(SLOW_LIBS) $(call sram_slow,$(ECO_MACROS))
ECO_FAST_LIBS := $(FAST_LIBS) $(call sram_fast,$(ECO_MACROS))

# POINT-BY-POINT COMPARISON
# The points at which two netlists of the lane differ, registers paired by name and scan_en
# held at 0, every point decided by Yosys and ABC (scripts/eco_points.py). The comparison in
# tools/eco.mk takes its list of points from here. $(1) folder, $(2) golden, $(3) candidate.
YOSYS ?= yosys
ABC ?= yosys-abc
ECO_POINTS_SCRIPTS := scripts/eco_points.py scripts/eco_cut.py flow/scripts/eco_miter.tcl
ECO_POINTS_VERSION := $(shell $(YOSYS) -V 2>/dev/null)
ECO_LOGIC_LIBS := $(filter-out %_SEQ_%,$(SLOW_LIBS))
# The base's spare cells (flow/common.mk), left out of the netlists that the proofs read.
ECO_SPARE_PREFIX := $(shell sed -n 's/^export SPARE_PREFIX = //p' flow/common.mk)
eco_points = env TMPDIR=/tmp $(PYTHON) scripts/eco_points.py --golden $(2) --candidate $(3) --top $(ECO_LEVEL) \
	--libs $(ECO_LOGIC_LIBS) --macro-libs $(call sram_slow,$(ECO_MACROS)) --const scan_en=0 \
	--folder $(1) --yosys $(YOSYS) --abc $(ABC) --miter-script flow/scripts/eco_miter.tcl --out $(1)/points.txt \
	> $(1).log 2>&1 || { tail -5 $(1).log; false; }

# Rounds of patch and proof: each proof's witnesses sharpen the next round's matching of nets.
ECO_ROUNDS := 6
eco_edit_env = env ECO_THREADS=$(ECO_THREADS) ECO_START=$(ECO_WORK)/patch/start.odb ECO_EDITS=$(ECO_WORK)/patch/edits.tcl \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" ECO_RC=$(WIRE_RC) ECO_SDC=$(eco_sdc) \
	ECO_SCAN_SWAP=flow/scripts/scan_swap.tcl ECO_SCAN_ORDER=$(lastword $(ECO_FROZEN_FILES)) \
	ECO_SCAN_LIMIT=$(ECO_SCAN_LIMIT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) ECO_LEAF_BUFFER=$(ECO_LEAF_BUFFER) \
	ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) \
	ECO_CTS_ARGS="$(ECO_CTS_ARGS)" \
	ECO_REPORTS=$(ECO_WORK)/patch ECO_OUT_DB=$(ECO_RESULTS)/5_route.odb ECO_OUT_SDC=$(ECO_RESULTS)/5_route.sdc

$(ECO_WORK)/patch.hash: $(ECO_WORK)/synth.done $(ECO_WORK)/diff.done FORCE
	@for file in $(ECO_FROZEN_FILES); do \
		test -f $$file || { echo "no frozen lane: $$file is missing"; exit 1; }; done
	$(call update_stamp,$@,$(ECO_WORK)/synth.hash $(ECO_WORK)/synth/$(ECO_LEVEL).v $(ECO_DIFF)/changed.txt $(ECO_FROZEN_FILES) \
		$(ECO_SCRIPTS) $(ECO_POINTS_SCRIPTS) $(eco_sdc) $(call sram_slow,$(ECO_MACROS)) $(call sram_fast,$(ECO_MACROS)),\
		$(PNR_VERSION) $(ECO_POINTS_VERSION) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_LEAF_SINKS) $(ECO_LEAF_BUFFER) $(ECO_FILL_CELLS) $(FLOW_DONT_USE) $(ECO_PORT_BUFFER) $(ECO_CTS_ARGS) $(ECO_SCAN_LIMIT))

$(ECO_WORK)/patch.done: $(ECO_WORK)/patch.hash
	@echo "patch of $(ECO_LEVEL)"
	@rm -rf $(ECO_WORK)/patch $(ECO_OUT) $(ECO_WORK)/finish.done $(ECO_WORK)/views.done
	@mkdir -p $(ECO_WORK)/patch $(ECO_RESULTS) $(ECO_REPORTS)
	@cp $(ECO_FROZEN_RESULTS)/6_final.odb $(ECO_WORK)/patch/start.odb
	@env ECO_DB=$(ECO_WORK)/patch/start.odb ECO_DUMP=$(ECO_WORK)/patch/start.dump \
		$(PNR_EXE) -exit flow/scripts/eco_dump.tcl > $(ECO_WORK)/patch/start_dump.log 2>&1 \
		|| { tail -20 $(ECO_WORK)/patch/start_dump.log; exit 1; }
	@env ECO_LEFS="$(ECO_LEFS)" ECO_NETLIST=$(ECO_WORK)/synth/$(ECO_LEVEL).v ECO_DESIGN=$(ECO_LEVEL) \
		ECO_DUMP=$(ECO_WORK)/patch/new.dump \
		$(PNR_EXE) -exit flow/scripts/eco_dump.tcl > $(ECO_WORK)/patch/new_dump.log 2>&1 \
		|| { tail -20 $(ECO_WORK)/patch/new_dump.log; exit 1; }
	@rounds=0; witnesses=""; \
	while :; do \
		rounds=$$((rounds + 1)); \
		$(PYTHON) scripts/eco_patch.py --frozen $(ECO_WORK)/patch/start.dump --new $(ECO_WORK)/patch/new.dump \
			--changed $(ECO_DIFF)/changed.txt --witnesses $$witnesses --libs $(ECO_SLOW_LIBS) \
			--edits $(ECO_WORK)/patch/edits.tcl --summary $(ECO_WORK)/patch/summary.txt \
			--endpoints $(ECO_WORK)/patch/endpoints.txt --spares "$(ECO_SPARE_PREFIX)*" || exit 1; \
		$(eco_edit_env) ECO_NETLIST_OUT=$(ECO_WORK)/patch/patched_$$rounds.v ECO_SPARES="$(ECO_SPARE_PREFIX)*" \
			$(PNR_EXE) -exit flow/scripts/eco_edit.tcl > $(ECO_WORK)/patch/netlist_$$rounds.log 2>&1 \
			|| { tail -30 $(ECO_WORK)/patch/netlist_$$rounds.log; exit 1; }; \
		$(call eco_compare,$(ECO_WORK)/patch/proof_$$rounds,$(ECO_WORK)/synth/$(ECO_LEVEL).v,$(ECO_WORK)/patch/patched_$$rounds.v) \
			|| exit 1; \
		grep -v '^scan_out' $(ECO_WORK)/patch/proof_$$rounds/differences.txt > $(ECO_WORK)/patch/left_$$rounds.txt; \
		echo "patch round $$rounds: $$(wc -l < $(ECO_WORK)/patch/left_$$rounds.txt) points differ from the new netlist"; \
		if [ ! -s $(ECO_WORK)/patch/left_$$rounds.txt ]; then break; fi; \
		if [ $$rounds -ge $(ECO_ROUNDS) ]; then echo "the patch still differs after $$rounds rounds"; exit 1; fi; \
		witnesses="$$witnesses $(ECO_WORK)/patch/left_$$rounds.txt"; \
	done
	@$(eco_edit_env) $(PNR_EXE) -exit flow/scripts/eco_edit.tcl > $(ECO_WORK)/patch/edit.log 2>&1 \
		|| { tail -30 $(ECO_WORK)/patch/edit.log; exit 1; }
	@grep -h "^eco_edit:" $(ECO_WORK)/patch/edit.log
	@cp $(ECO_WORK)/patch/scan_order.txt $(ECO_WORK)/patch/scan_chains.rpt $(ECO_REPORTS)/
	@cp $(ECO_WORK)/patch/frozen_except.toml $(ECO_OUT)/frozen_except.toml
	@cp $(ECO_RESULTS)/5_route.odb $(ECO_WORK)/patch/5_route.odb
	@echo "frozen cells that the patch removes: $$(grep -c '^  "' $(ECO_OUT)/frozen_except.toml), in $(ECO_OUT)/frozen_except.toml"
	@touch $@

eco-patch: $(ECO_WORK)/patch.done

# FINAL REPORT AND GDS
# The flow's own last steps on the patched database: density fill, the final report with its
# DEF and netlist, the extraction as for every routed level (Makefile, EXTRACTION), and the GDS
# merge.
eco_orfs = $(call orfs,$(ECO_LEVEL)) WORK_HOME=$(CURDIR)/$(ECO_OUT)/orfs NUM_CORES=$(ECO_THREADS)

# Hold is repaired once more on the routed patch, as at the levels of ROUTE_HOLD (Makefile, HOLD
# ON THE ROUTED LAYOUT): the patch's own hold repair can't take setup at the ports, whose
# budgets its timer reads a few ps short, and left out_bin[18] 0.024 ps short of hold at FF in
# sign-off (run signoff-f1). On the extracted patch this round reads the output ports' hold
# 14.9 ps worse than sign-off does, alike on the five worst ports (it takes the budgets'
# reference register's clock 29 ps later, less 14.3 ps of common path, where sign-off takes
# it early with none; run record lane-eco-1.4), so the margin of 2 ps against sign-off is
# -13 ps here. The repair may use the flow's buffers only: a delay cell costs 180 ps at SS,
# more than these ports' setup can give, and drives the top's long wires weakly.
ECO_ROUTE_HOLD_MARGIN := -13
ECO_ROUTE_HOLD_CELLS := BUFx2_ASAP7_75t_*
# Each run starts from the patch's routed database, which the patch stage keeps a copy of.
eco_route_hold = mkdir -p $(ECO_WORK)/hold && cp $(ECO_WORK)/patch/5_route.odb $(ECO_RESULTS)/5_route.odb && \
	$(foreach corner,$(ROUTE_HOLD_CORNERS),cp $(ECO_RESULTS)/5_route.odb $(ECO_WORK)/hold/5_route_before_$(corner).odb && \
	$(call hold_round,$(ECO_LEVEL),$(corner),$(ECO_WORK)/hold/5_route_before_$(corner).odb,$(ECO_RESULTS)/5_route.odb,$(ECO_WORK)/hold,$(eco_sdc),$(ECO_ROUTE_HOLD_MARGIN),$(ECO_ROUTE_HOLD_CELLS)) && ) \
	cat $(foreach corner,$(ROUTE_HOLD_CORNERS),$(ECO_WORK)/hold/hold_route_$(corner).log) | grep '^hold_route'

$(ECO_WORK)/finish.hash: $(ECO_WORK)/patch.done FORCE
	$(call update_stamp,$@,$(ECO_WORK)/patch.hash $(call flow_scripts,$(ECO_LEVEL)) $(EXTRACT_SCRIPTS) $(ROUTE_HOLD_SCRIPTS) $(eco_sdc),\
		$(PNR_VERSION) $(ECO_THREADS) $(EXTRACT_EXE) $(ECO_ROUTE_HOLD_MARGIN) $(ECO_ROUTE_HOLD_CELLS) $(ROUTE_HOLD_CORNERS) $(PNR_ROUTE_HOLD_ARGS) $(FLOW_DONT_USE))

$(ECO_WORK)/finish.done: $(ECO_WORK)/finish.hash
	@echo "hold after routing of the patched $(ECO_LEVEL)"
	@rm -rf $(ECO_WORK)/hold
	@$(eco_route_hold)
	@echo "final report and GDS of the patched $(ECO_LEVEL)"
	@$(eco_orfs) do-finish > $(ECO_WORK)/finish.log 2>&1 || { tail -30 $(ECO_WORK)/finish.log; exit 1; }
	@$(call final_extract,$(ECO_LEVEL),$(ECO_RESULTS),$(ECO_WORK)/extract.log)
	@$(eco_orfs) do-gds > $(ECO_WORK)/gds.log 2>&1 || { tail -30 $(ECO_WORK)/gds.log; exit 1; }
	@mkdir -p $(ECO_OUT)/synth
	@cp $(ECO_WORK)/synth/$(ECO_LEVEL).v $(ECO_OUT)/synth/
	@ln -sf orfs/results/asap7/$(ECO_LEVEL)/base/6_final.odb $(ECO_OUT)/final.odb
	@ln -sf orfs/results/asap7/$(ECO_LEVEL)/base/6_final.def $(ECO_OUT)/final.def
	@ln -sf orfs/results/asap7/$(ECO_LEVEL)/base/6_final.v $(ECO_OUT)/final.v
	@ln -sf orfs/results/asap7/$(ECO_LEVEL)/base/6_final.gds $(ECO_OUT)/final.gds
	@ln -sf orfs/reports/asap7/$(ECO_LEVEL)/base/scan_chains.rpt $(ECO_OUT)/scan_chains.rpt
	@touch $@

eco-finish: $(ECO_WORK)/finish.done

# VIEWS
# As views.tcl writes the frozen lane's, one corner a session.
eco_view_run = env VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
	VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_SDC=$(ECO_RESULTS)/6_final.sdc \
	VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_DIR=$(ECO_OUT)/views \
	$(PNR_EXE) -exit flow/scripts/views.tcl > $(ECO_OUT)/views/$(1).log 2>&1 \
	|| { tail -20 $(ECO_OUT)/views/$(1).log; exit 1; }

$(ECO_WORK)/views.hash: $(ECO_WORK)/finish.done FORCE
	$(call update_stamp,$@,$(ECO_WORK)/finish.hash flow/scripts/views.tcl,$(PNR_VERSION))

$(ECO_WORK)/views.done: $(ECO_WORK)/views.hash
	@echo "views of the patched $(ECO_LEVEL)"
	@rm -rf $(ECO_OUT)/views
	@mkdir -p $(ECO_OUT)/views
	@$(call eco_view_run,slow,$(ECO_SLOW_LIBS))
	@$(call eco_view_run,fast,$(ECO_FAST_LIBS))
	@$(call eco_view_run,typical,$(TYPICAL_LIBS) $(call sram_typical,$(ECO_MACROS)))
	@touch $@

eco-views: $(ECO_WORK)/views.done

# TIMING
# The stage's own figures, before and after, from each layout's database and extracted SPEF:
# one session a mode and corner.
ECO_TIMING := $(ECO_WORK)/timing
ECO_TIMING_SESSIONS := func_slow func_fast shift_slow shift_fast
eco_mode = $(word 1,$(subst _, ,$(1)))
eco_corner = $(word 2,$(subst _, ,$(1)))
# $(1) before or after, $(2) database, $(3) SPEF, $(4) mode, $(5) corner
eco_timing_run = env ECO_THREADS=$(ECO_THREADS) ECO_LIBS="$(if $(filter slow,$(5)),$(ECO_SLOW_LIBS),$(ECO_FAST_LIBS))" \
	ECO_DB=$(2) ECO_SPEF=$(3) ECO_MODE=$(4) ECO_CORNER=$(5) ECO_SDC=$(eco_sdc) \
	ECO_ENDPOINTS=$(ECO_WORK)/patch/endpoints.txt \
	ECO_TIMING_OUT=$(ECO_TIMING)/$(1)_$(4)_$(5).txt \
	$(PNR_EXE) -exit flow/scripts/eco_timing.tcl > $(ECO_TIMING)/$(1)_$(4)_$(5).log 2>&1 \
	|| { tail -20 $(ECO_TIMING)/$(1)_$(4)_$(5).log; exit 1; }

$(ECO_WORK)/timing.hash: $(ECO_WORK)/finish.done FORCE
	$(call update_stamp,$@,$(ECO_WORK)/finish.hash flow/scripts/eco_timing.tcl,$(PNR_VERSION) $(ECO_TIMING_SESSIONS))

$(ECO_WORK)/timing.done: $(ECO_WORK)/timing.hash
	@echo "timing of the frozen and the patched $(ECO_LEVEL)"
	@rm -rf $(ECO_TIMING)
	@mkdir -p $(ECO_TIMING)
	@$(foreach session,$(ECO_TIMING_SESSIONS),\
		$(call eco_timing_run,before,$(ECO_FROZEN_RESULTS)/6_final.odb,$(ECO_FROZEN_RESULTS)/6_final.spef,$(call eco_mode,$(session)),$(call eco_corner,$(session))) && \
		$(call eco_timing_run,after,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,$(call eco_mode,$(session)),$(call eco_corner,$(session))) &&) true
	@touch $@

# RECORD
$(ECO_WORK)/report.hash: $(ECO_WORK)/timing.done $(ECO_WORK)/views.done $(ECO_WORK)/equiv.done FORCE
	$(call update_stamp,$@,$(ECO_WORK)/timing.hash $(ECO_WORK)/views.hash $(ECO_WORK)/equiv.hash \
		scripts/eco_report.py scripts/check_floorplan.py,$(ECO_UTILIZATION_LIMIT))

# $(1) patched DEF, $(2) record
eco_report_run = $(PYTHON) scripts/eco_report.py --frozen-def $(ECO_FROZEN_RESULTS)/6_final.def --eco-def $(1) \
	--lefs $(ECO_LEFS) --macros $(ECO_MACROS) --summary $(ECO_WORK)/patch/summary.txt \
	--stitched $(ECO_WORK)/patch/stitched.txt --touched $(ECO_WORK)/patch/rerouted.txt \
	--scan-report $(ECO_REPORTS)/scan_chains.rpt \
	--timing-before $(addprefix $(ECO_TIMING)/before_,$(addsuffix .txt,$(ECO_TIMING_SESSIONS))) \
	--timing-after $(addprefix $(ECO_TIMING)/after_,$(addsuffix .txt,$(ECO_TIMING_SESSIONS))) \
	--proof $(ECO_EQUIV)/result.txt --utilization-limit $(ECO_UTILIZATION_LIMIT) --out $(2)

$(ECO_WORK)/eco_report.txt: $(ECO_WORK)/report.hash
	@$(call eco_report_run,$(ECO_RESULTS)/6_final.def,$@.new)
	@mv $@.new $@

eco-report: $(ECO_WORK)/eco_report.txt

# RECORD CHECKS
# The record's checks must fail on a copy of the patched DEF with one pin moved by 1 um, and
# on one with a frozen cell moved by one site.
ECO_BAD := $(ECO_WORK)/bad_input
define eco_bad_def
import re, sys
text = open(sys.argv[1]).read()
kind = sys.argv[3]
if kind == "pin":
    start = text.index("\nPINS ")
    match = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)").search(text, start)
    moved = f"+ PLACED ( {int(match.group(1)) + 1000} {match.group(2)} )"
else:
    start = text.index("\nCOMPONENTS ")
    match = re.compile(r"- (_\d+_) \S+ \+ PLACED \( (-?\d+) (-?\d+) \)").search(text, start)
    moved = match.group(0).replace(f"( {match.group(2)} ", f"( {int(match.group(2)) + 54} ")
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
endef
export eco_bad_def

# $(1) case, $(2) line that the record must show
eco_bad_run = $(PYTHON) -c "$$eco_bad_def" $(ECO_RESULTS)/6_final.def $(ECO_BAD)/$(1).def $(1) && \
	if $(call eco_report_run,$(ECO_BAD)/$(1).def,$(ECO_BAD)/$(1).txt) > $(ECO_BAD)/$(1).log 2>&1; then \
		echo "a moved $(1) is not caught"; exit 1; fi && \
	grep -q "^  FAIL  $(2)" $(ECO_BAD)/$(1).txt \
		|| { cat $(ECO_BAD)/$(1).log; echo "the record failed, but not on the moved $(1)"; exit 1; } && \
	echo "a moved $(1) is caught"

.PHONY: test-eco-report
test-eco-report: $(ECO_WORK)/eco_report.txt
	@rm -rf $(ECO_BAD)
	@mkdir -p $(ECO_BAD)
	@$(call eco_bad_run,pin,pins: names)
	@$(call eco_bad_run,cell,placement: only new)

# SCAN SHIFT
# The patched lane's chains shift a pattern through, as the frozen lane's do.
$(ECO_WORK)/scan_shift.hash: $(ECO_WORK)/finish.done $(XCHECK)/cells.done FORCE
	$(call update_stamp,$@,$(ECO_WORK)/finish.hash $(XCHECK)/cells.hash tests/scan_shift/scan_shift.py \
		tests/scan_shift/scan_shift_harness.sv tests/scan_shift/run_scan_shift.sh,$(SIM_VERSION) $(SCAN_SHIFT_SEED))

$(ECO_WORK)/scan_shift.done: THREADS := $(ECO_THREADS)
$(ECO_WORK)/scan_shift.done: $(ECO_WORK)/scan_shift.hash
	@$(call scan_shift_run,$(ECO_WORK)/scan_shift,$(ECO_LEVEL),$(ECO_OUT)/final.v,$(ECO_REPORTS)/scan_order.txt)
	@touch $@

.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_WORK)/scan_shift.done

eco-lane: eco-report eco-scan-shift

clean-eco-lane:
	rm -rf $(ECO_WORK) $(ECO_OUT)

include tools/eco.mk
