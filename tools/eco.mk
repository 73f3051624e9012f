# ECO COMPARISON
# Two netlists of the lane, register by register with registers paired by name and scan_en
# held at 0. Every point that differs is listed in differences.txt with the values that show
# it where the equivalence checker keeps them, one line a point, for scripts/eco_patch.py.
# The points themselves come from the open tools' comparison (eco_points in flow/eco.mk),
# which decides every point: on this machine the checker stops at the first frame that
# differs and leaves most points undecided (README, ECO comparison on this machine). The
# checker runs beside it for its witnesses, and each point that it names must be in the list.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with the inputs in in/.
ECO_DIFF_WALL := 900
ECO_DIFF := $(ECO_WORK)/diff
comma := ,

eco_compare_job = printf '%s\n' \
	"input_paths: ['in/golden.v', 'in/candidate.v']" \
	"verilog_design1_top: $(ECO_LEVEL)" \
	"verilog_design2_top: $(ECO_LEVEL)" \
	"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(ECO_SLOW_LIBS),'$(realpath $(lib))'))]" \
	"registers: paired" \
	"clock: [clk]" \
	"constants: {scan_en: 0}" \
	"max_reported_differences: 1000000" \
	"budget_wall_s: $(ECO_DIFF_WALL)" \
	"threads: $(ECO_THREADS)" \
	"report_json: out/report.json" \
	"log_file: out/eqcheck.log"

# Point, then leaf=value for each leaf of its witness where the report keeps one. The points
# are the open tools' list; the report keeps a witness for only part of a long list.
define eco_compare_points
import json, re, sys
report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
if report["exit_code"] not in (0, 1):
    sys.exit(f"eco comparison: no answer ({report['verdict']})")
points = [line.strip() for line in open(sys.argv[4]) if line.strip()]
named = []
for line in open(sys.argv[2]):
    match = re.search(r"Found difference for PO: (\S+) \(index \d+\)", line)
    if match:
        named.append(match.group(1))
if report["exit_code"] == 0 and points:
    sys.exit(f"eco comparison: the checker finds the netlists equal, the open tools {len(points)} points that differ")
if report["exit_code"] == 1 and not points:
    sys.exit("eco comparison: the checker finds a difference, the open tools none")
missing = sorted(set(named) - set(points))
if missing:
    sys.exit(f"eco comparison: the checker names {len(missing)} points that the open tools find equal, such as {missing[:3]}")
witnesses = {}
for difference in report["comparison"]["differences"]:
    if difference["golden"] != difference["candidate"]:
        sys.exit(f"eco comparison: {difference['golden']} is paired with {difference['candidate']}")
    witnesses[difference["golden"]] = difference["witness"]
for failing in diagnosis.get("failing", []):
    witnesses.setdefault(failing["golden"], failing.get("leaves", {}))
with open(sys.argv[3], "w") as listing:
    for point in points:
        leaves = " ".join(f"{leaf}={value}" for leaf, value in sorted(witnesses.get(point, {}).items()))
        listing.write(f"{point} {leaves}\n")
endef
export eco_compare_points

# $(1) folder, $(2) golden netlist, $(3) candidate netlist
eco_compare = rm -rf $(1) && mkdir -p $(1)/in $(1)/out && cp $(2) $(1)/in/golden.v && cp $(3) $(1)/in/candidate.v && \
	$(call eco_points,$(1)/points,$(2),$(3)) && \
	$(eco_compare_job) > $(1)/job.yaml && \
	{ (cd "$$(realpath $(1))" && $(call equiv_command,job.yaml) > eqcheck.log 2>&1); \
		test $$? -le 1 || { tail -5 $(1)/eqcheck.log; echo "eco comparison: no answer"; false; }; } && \
	$(PYTHON) -c "$$eco_compare_points" $(1)/out/report.json $(1)/out/eqcheck.log $(1)/differences.txt $(1)/points/points.txt

$(ECO_WORK)/diff.hash: $(ECO_WORK)/synth.done FORCE
	$(call update_stamp,$@,$(ECO_WORK)/synth.hash $(ECO_FROZEN)/synth/$(ECO_LEVEL).v \
		$(ECO_WORK)/synth/$(ECO_LEVEL).v scripts/eco_pair.py tools/eco.mk $(ECO_POINTS_SCRIPTS),\
		$(EQUIV_VERSION) $(ECO_DIFF_WALL) $(ECO_SLOW_LIBS) $(ECO_POINTS_VERSION))

$(ECO_WORK)/diff.done: $(ECO_WORK)/diff.hash
	@echo "comparison of the frozen and the patched $(ECO_LEVEL)"
	@rm -rf $(ECO_DIFF)
	@mkdir -p $(ECO_DIFF)
	@$(PYTHON) scripts/eco_pair.py --frozen $(ECO_FROZEN)/synth/$(ECO_LEVEL).v --new $(ECO_WORK)/synth/$(ECO_LEVEL).v \
		--frozen-out $(ECO_DIFF)/frozen.v --new-out $(ECO_DIFF)/new.v
	@$(call eco_compare,$(ECO_DIFF)/compare,$(ECO_DIFF)/frozen.v,$(ECO_DIFF)/new.v)
	@cp $(ECO_DIFF)/compare/differences.txt $(ECO_DIFF)/changed.txt
	@echo "eco comparison: $$(wc -l < $(ECO_DIFF)/changed.txt) points differ"
	@touch $@

# PROOF OF THE PATCHED LANE
# The routed ECO netlist against the patched RTL, as the placed lane is proved: functional
# mode, scan_en held at 0 and the scan outputs taken off both sides.
ECO_EQUIV := $(ECO_WORK)/equiv

$(ECO_WORK)/equiv.hash: $(ECO_WORK)/finish.done FORCE
	$(call update_stamp,$@,$(ECO_WORK)/finish.hash flow/scripts/equiv_netlist.tcl tools/equiv_job.py tools/eco.mk,\
		$(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION) $(EQUIV_WALL))

$(ECO_WORK)/equiv.done: $(ECO_WORK)/equiv.hash
	@echo "equivalence of the patched $(ECO_LEVEL): routed netlist against its RTL"
	@rm -rf $(ECO_EQUIV)
	@mkdir -p $(ECO_EQUIV)/in
	@$(SYNTH_EXE) ref --top $(ECO_LEVEL) $(addprefix --lib ,$(ECO_SLOW_LIBS)) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(ECO_EQUIV)/findings.txt \
		-o $(ECO_EQUIV)/in/ref.v $(call eco_files) > $(ECO_EQUIV)/ref.log 2>&1 \
		|| { tail -20 $(ECO_EQUIV)/ref.log; exit 1; }
	@env NETLIST_DB=$(ECO_RESULTS)/6_final.odb NETLIST_OUT=$(ECO_EQUIV)/in/net.v \
		NETLIST_DROP="$(addsuffix *,$(EQUIV_SCAN_OUTPUTS))" NETLIST_SPARES="$(ECO_SPARE_PREFIX)*" \
		$(PNR_EXE) -exit flow/scripts/equiv_netlist.tcl > $(ECO_EQUIV)/netlist.log 2>&1 \
		|| { tail -20 $(ECO_EQUIV)/netlist.log; exit 1; }
	@$(PYTHON) tools/equiv_job.py --design $(ECO_SRC)/designs/$(ECO_LEVEL).json --folder $(ECO_EQUIV) \
		--libs $(ECO_SLOW_LIBS) --hold $(EQUIV_SCAN_HOLD) --wall $(EQUIV_WALL) --threads $(ECO_THREADS)
	@$(call equiv_run,$(ECO_EQUIV)) || { tail -5 $(ECO_EQUIV)/eqcheck.log; exit 1; }
	@grep -h "Verdict" $(ECO_EQUIV)/eqcheck.log
	@echo "proved equal to the patched RTL, with scan_en held at 0 and the scan outputs left out" > $(ECO_EQUIV)/result.txt
	@touch $@

.PHONY: eco-equiv
eco-equiv: $(ECO_WORK)/equiv.done

# The comparison must list differences for a copy of the new netlist with one inverter made
# a buffer, and none for the netlist against itself.
.PHONY: test-eco-compare
test-eco-compare: $(ECO_WORK)/synth.done
	@rm -rf $(ECO_WORK)/compare_test
	@mkdir -p $(ECO_WORK)/compare_test
	@sed '0,/INVx1_ASAP7_75t_R /s//BUFx2_ASAP7_75t_R /' $(ECO_WORK)/synth/$(ECO_LEVEL).v > $(ECO_WORK)/compare_test/broken.v
	@! cmp -s $(ECO_WORK)/synth/$(ECO_LEVEL).v $(ECO_WORK)/compare_test/broken.v \
		|| { echo "no INVx1_ASAP7_75t_R in the new netlist to break"; exit 1; }
	@$(call eco_compare,$(ECO_WORK)/compare_test/same,$(ECO_WORK)/synth/$(ECO_LEVEL).v,$(ECO_WORK)/synth/$(ECO_LEVEL).v)
	@test ! -s $(ECO_WORK)/compare_test/same/differences.txt || { echo "the netlist differs from itself"; exit 1; }
	@$(call eco_compare,$(ECO_WORK)/compare_test/broken,$(ECO_WORK)/synth/$(ECO_LEVEL).v,$(ECO_WORK)/compare_test/broken.v)
	@test -s $(ECO_WORK)/compare_test/broken/differences.txt || { echo "a broken netlist is not caught"; exit 1; }
	@echo "a broken netlist is caught at $$(wc -l < $(ECO_WORK)/compare_test/broken/differences.txt) points"
