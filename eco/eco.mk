# ECO: WIDENED BLOCKER MASK
# The frozen sources stay as they are. The ECO's sources are a copy under build/eco/src with
# eco/*.patch applied in name order, and its cases are generated there, never committed.
ECO := $(BUILD)/eco
ECO_SRC ?= $(ECO)/src
ECO_TREES := rtl model tb tests designs constraints
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_WIDEN := 1
eco_source_files = $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-src eco-bench eco-frozen-cases test-eco-model test-eco-model-bad-input

# SOURCES
$(ECO)/src.hash: FORCE
	$(call update_stamp,$@,$(eco_source_files) $(ECO_PATCHES) eco/eco.mk,$(ECO_PATCHES) --mask-widen $(ECO_WIDEN))

# A patch must apply exactly, so a reject or any fuzz stops the build.
$(ECO)/src.done: $(ECO)/src.hash
	@echo "ECO sources: $(ECO_PATCHES)"
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@cp --parents $(eco_source_files) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
			< $$patch > $(ECO)/patch.log 2>&1 || { cat $(ECO)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done

	@echo "ECO cases with --mask-widen $(ECO_WIDEN)"
	@rm -rf $(ECO_SRC)/tests/cases/*/
	@cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --mask-widen $(ECO_WIDEN) > ../cases.log 2>&1; \
		status=$$?; cat ../cases.log; [ $$status -eq 0 ] || { echo "the ECO's cases miss their purpose"; exit 1; }
	@touch $@

eco-src: $(ECO)/src.done

# MODEL
# With the widening off, the patched generator must give the committed cases file for file.
ECO_MODEL_CHECK := $(ECO)/model_check
eco-frozen-cases: $(ECO)/src.done
	@rm -rf $(ECO_MODEL_CHECK)
	@mkdir -p $(ECO_MODEL_CHECK)/tests/cases
	@cp -r $(ECO_SRC)/model $(ECO_MODEL_CHECK)/
	@$(PYTHON) $(ECO_MODEL_CHECK)/model/gen_cases.py --mask-widen 0 > $(ECO_MODEL_CHECK)/cases.log 2>&1 \
		|| { cat $(ECO_MODEL_CHECK)/cases.log; exit 1; }

# $(1) folder of the cases to compare with the regenerated ones
eco_cases_match = diff -r -q -x README.rst $(1) $(ECO_MODEL_CHECK)/tests/cases

test-eco-model: eco-frozen-cases
	$(call eco_cases_match,tests/cases)
	@echo "the patched generator gives the frozen cases with the widening off"
	cd $(ECO_MODEL_CHECK) && $(PYTHON) -m pytest -p no:cacheprovider model/test_model.py --mask-widen 0
	cd $(ECO_SRC) && $(PYTHON) -m pytest -p no:cacheprovider model/test_model.py --mask-widen $(ECO_WIDEN)

# The comparison must fail once the last digit of one expected word of a committed case is
# raised by one.
ECO_BAD_CASE := wrap/expect_1.hex
test-eco-model-bad-input: eco-frozen-cases
	@rm -rf $(ECO)/bad_input
	@mkdir -p $(ECO)/bad_input
	@cp -r tests/cases $(ECO)/bad_input/
	@sed -i -E '3{h;s/.$$//;x;s/.*(.)$$/\1/;y/0123456789abcdef/123456789abcdef0/;H;x;s/\n//}' \
		$(ECO)/bad_input/cases/$(ECO_BAD_CASE)
	@if cmp -s tests/cases/$(ECO_BAD_CASE) $(ECO)/bad_input/cases/$(ECO_BAD_CASE); then \
		echo "the case was not changed"; exit 1; fi
	@if $(call eco_cases_match,$(ECO)/bad_input/cases) > $(ECO)/bad_input/diff.log 2>&1; then \
		echo "a changed expected word is not caught"; exit 1; fi
	@grep -q "$(ECO_BAD_CASE)" $(ECO)/bad_input/diff.log \
		|| { cat $(ECO)/bad_input/diff.log; echo "the comparison failed, but not on the changed file"; exit 1; }
	@echo "a changed expected word is caught"

# BENCH
# The bench script's runs on the ECO's RTL and cases, from the patched copy.
eco-bench: $(ECO)/src.done
	BENCH_BUILD_DIR=$(CURDIR)/$(ECO)/bench BENCH_JOBS=$(THREADS) $(ECO_SRC)/tests/run_bench.sh

# The same in the simulator, as make bench-sim runs the frozen ones. The script works from the
# patched copy, so its file list, RTL and cases are the ECO's.
.PHONY: eco-bench-sim
eco-bench-sim: $(ECO)/src.done
	$(bench_sim_env) BENCH_BUILD_DIR=$(CURDIR)/$(ECO)/bench_sim $(ECO_SRC)/tests/run_bench_sim.sh

# LANE BENCH
# The revised lane alone on its row link, from the patched copy. The sign-off also runs this
# bench as an extra bench of the lane.
ECO_LANE_BENCH := $(CURDIR)/$(ECO)/lane_bench
ECO_LANE_BENCH_LIST := tests/lane_bench/rmc_lane_tb.f

# $(1) folder with rtl and tests, $(2) build folder
eco_lane_bench = rm -rf $(2) && mkdir -p $(2) && cd $(1) && \
	{ verilator --binary --timing -Wno-fatal --top-module rmc_lane_tb --build-jobs $(THREADS) \
		--Mdir $(2)/obj -f $(ECO_LANE_BENCH_LIST) > $(2)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(2)/build.log; echo "the lane bench does not build"; exit 1; }; } && \
	{ $(2)/obj/Vrmc_lane_tb +period_ns=0.941 > $(2)/run.log 2>&1; echo $$? > $(2)/status; }

# A run passes when it exits cleanly and its last own line is BENCH PASS.
# $(1) build folder
eco_lane_bench_passed = [ "$$(cat $(1)/status)" = 0 ] && ! grep -q 'BENCH FAIL' $(1)/run.log && \
	[ "$$(grep -v '^- ' $(1)/run.log | tail -n 1)" = "BENCH PASS" ]

.PHONY: eco-lane-bench test-eco-lane-bench
eco-lane-bench: $(ECO)/src.done
	@$(call eco_lane_bench,$(ECO_SRC),$(ECO_LANE_BENCH)/rtl)
	@if $(call eco_lane_bench_passed,$(ECO_LANE_BENCH)/rtl); then echo "the lane bench passes"; \
		else tail -n 5 $(ECO_LANE_BENCH)/rtl/run.log; echo "the lane bench fails"; exit 1; fi

# The bench must fail, on the end of the first symbol, once the lane's enable-off flag is
# inverted at the start in a copy of the patched RTL.
ECO_LANE_BAD := $(ECO_LANE_BENCH)/bad_input
test-eco-lane-bench: $(ECO)/src.done
	@rm -rf $(ECO_LANE_BAD)
	@mkdir -p $(ECO_LANE_BAD)/src/tests
	@cp -r $(ECO_SRC)/rtl $(ECO_LANE_BAD)/src/
	@cp -r $(ECO_SRC)/tests/lane_bench $(ECO_LANE_BAD)/src/tests/
	@sed -i 's/event_enable_off <= !port_enable;/event_enable_off <= port_enable;/' \
		$(ECO_LANE_BAD)/src/rtl/rmc_lane_input.sv
	@if cmp -s $(ECO_SRC)/rtl/rmc_lane_input.sv $(ECO_LANE_BAD)/src/rtl/rmc_lane_input.sv; then \
		echo "the RTL was not changed"; exit 1; fi
	@$(call eco_lane_bench,$(ECO_LANE_BAD)/src,$(ECO_LANE_BAD)/build)
	@if $(call eco_lane_bench_passed,$(ECO_LANE_BAD)/build); then \
		echo "an inverted enable-off flag is not caught"; exit 1; fi
	@grep -m 1 'is eos 1 tag 1 ' $(ECO_LANE_BAD)/build/run.log \
		|| { tail -n 5 $(ECO_LANE_BAD)/build/run.log; echo "the lane bench failed, but not on the first end"; exit 1; }
	@echo "an inverted enable-off flag is caught"
