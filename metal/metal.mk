# METAL REVISION: CORRECTION DISABLED PER ANTENNA
# The frozen sources stay as they are. The revision's sources are a copy under $(BUILD)/metal/src
# with metal/*.patch applied in name order, and its cases are generated there, never committed.
# Folders that a recipe reaches after a cd are absolute, so BUILD may be absolute too.
METAL := $(BUILD)/metal
METAL_DIR = $(abspath $(METAL))
METAL_SRC = $(METAL_DIR)/src
METAL_TREES := rtl model tb tests designs constraints
METAL_PATCHES = $(sort $(wildcard metal/*.patch))
METAL_OPTION := --lane-disable 1
metal_source_files = $(shell find $(METAL_TREES) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: metal-src metal-frozen-cases test-metal-model test-metal-model-bad-input metal-bench

# SOURCES
$(METAL)/src.hash: FORCE
	$(call update_stamp,$@,$(metal_source_files) $(METAL_PATCHES) metal/metal.mk,$(METAL_PATCHES) $(METAL_OPTION))

# A patch must apply exactly, so a reject or any fuzz stops the build.
$(METAL)/src.done: $(METAL)/src.hash
	@echo "metal revision sources: $(METAL_PATCHES)"
	@rm -rf $(METAL_SRC) $@
	@mkdir -p $(METAL_SRC)
	@cp --parents $(metal_source_files) $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(METAL_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
			< $$patch > $(METAL_DIR)/patch.log 2>&1 || { cat $(METAL_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done

	@echo "metal revision cases with $(METAL_OPTION)"
	@rm -rf $(METAL_SRC)/tests/cases/*/
	@cd $(METAL_SRC) && $(PYTHON) model/gen_cases.py $(METAL_OPTION) > $(METAL_DIR)/cases.log 2>&1; \
		status=$$?; cat $(METAL_DIR)/cases.log; [ $$status -eq 0 ] || { echo "the revision's cases miss their purpose"; exit 1; }
	@touch $@

metal-src: $(METAL)/src.done

# MODEL
# With the revision off, the patched generator must give the committed cases file for file.
METAL_MODEL_CHECK = $(METAL_DIR)/model_check
metal-frozen-cases: $(METAL)/src.done
	@rm -rf $(METAL_MODEL_CHECK)
	@mkdir -p $(METAL_MODEL_CHECK)/tests/cases
	@cp -r $(METAL_SRC)/model $(METAL_MODEL_CHECK)/
	@$(PYTHON) $(METAL_MODEL_CHECK)/model/gen_cases.py --lane-disable 0 > $(METAL_MODEL_CHECK)/cases.log 2>&1 \
		|| { cat $(METAL_MODEL_CHECK)/cases.log; exit 1; }

# $(1) folder of the cases to compare with the regenerated ones
metal_cases_match = diff -r -q -x README.rst $(1) $(METAL_MODEL_CHECK)/tests/cases

test-metal-model: metal-frozen-cases
	$(call metal_cases_match,tests/cases)
	@echo "the patched generator gives the frozen cases with the revision off"
	@echo "frozen runs whose files differ in the revision:"
	@diff -r -q -x README.rst tests/cases $(METAL_SRC)/tests/cases | grep -v '^Only in' || echo "none"
	cd $(METAL_MODEL_CHECK) && $(PYTHON) -m pytest -p no:cacheprovider model/test_model.py --lane-disable 0
	cd $(METAL_SRC) && $(PYTHON) -m pytest -p no:cacheprovider model/test_model.py $(METAL_OPTION)

# The comparison must fail once the last digit of one expected word of a committed case is
# raised by one.
METAL_BAD_CASE := config/expect_0.hex
test-metal-model-bad-input: metal-frozen-cases
	@rm -rf $(METAL_DIR)/bad_input
	@mkdir -p $(METAL_DIR)/bad_input
	@cp -r tests/cases $(METAL_DIR)/bad_input/
	@sed -i -E '3{h;s/.$$//;x;s/.*(.)$$/\1/;y/0123456789abcdef/123456789abcdef0/;H;x;s/\n//}' \
		$(METAL_DIR)/bad_input/cases/$(METAL_BAD_CASE)
	@if cmp -s tests/cases/$(METAL_BAD_CASE) $(METAL_DIR)/bad_input/cases/$(METAL_BAD_CASE); then \
		echo "the case was not changed"; exit 1; fi
	@if $(call metal_cases_match,$(METAL_DIR)/bad_input/cases) > $(METAL_DIR)/bad_input/diff.log 2>&1; then \
		echo "a changed expected word is not caught"; exit 1; fi
	@grep -q "$(METAL_BAD_CASE)" $(METAL_DIR)/bad_input/diff.log \
		|| { cat $(METAL_DIR)/bad_input/diff.log; echo "the comparison failed, but not on the changed file"; exit 1; }
	@echo "a changed expected word is caught"

# BENCH
# The bench script's runs on the revision's RTL and cases, from the patched copy: the twelve
# runs of the frozen design, regenerated with the revision on, and the revision's six.
metal-bench: $(METAL)/src.done
	BENCH_BUILD_DIR=$(METAL_DIR)/bench BENCH_JOBS=$(THREADS) $(METAL_SRC)/tests/run_bench.sh

# The same runs in the simulator, as make bench-sim runs the frozen ones.
METAL_SIM_RUNS := workload full_scale asymmetric gaps no_rows reset_skew silent_antenna wrap config \
	reset_mid misaligned tag_rules lane_off disable_at_open disable_all disable_reset disable_error disable_skew
.PHONY: metal-bench-sim
metal-bench-sim: $(METAL)/src.done
	$(bench_sim_env) BENCH_BUILD_DIR=$(METAL_DIR)/bench_sim $(METAL_SRC)/tests/run_bench_sim.sh $(METAL_SIM_RUNS)

# LANE BENCH
# The lane alone on its row link, from the patched copy. The top's status merge does not read
# rows_queued or enable_off, so only this bench sees the rows of a symbol with the enable off.
METAL_LANE_BENCH = $(METAL_DIR)/lane_bench
METAL_LANE_LIST := tests/lane_enable/rmc_lane_enable_tb.f

# $(1) folder with rtl and tests, $(2) build folder
metal_lane_bench = rm -rf $(2) && mkdir -p $(2) && cd $(1) && \
	{ verilator --binary --timing -Wno-fatal --top-module rmc_lane_enable_tb --build-jobs $(THREADS) \
		--Mdir $(2)/obj -f $(METAL_LANE_LIST) > $(2)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(2)/build.log; echo "the lane bench does not build"; exit 1; }; } && \
	{ $(2)/obj/Vrmc_lane_enable_tb +period_ns=0.941 > $(2)/run.log 2>&1; echo $$? > $(2)/status; }

# A run passes when it exits cleanly and its last own line is BENCH PASS.
# $(1) build folder
metal_lane_bench_passed = [ "$$(cat $(1)/status)" = 0 ] && ! grep -q 'BENCH FAIL' $(1)/run.log && \
	[ "$$(grep -v '^- ' $(1)/run.log | tail -n 1)" = "BENCH PASS" ]

.PHONY: metal-lane-bench test-metal-lane-bench
metal-lane-bench: $(METAL)/src.done
	@$(call metal_lane_bench,$(METAL_SRC),$(METAL_LANE_BENCH)/rtl)
	@grep '^cycle' $(METAL_LANE_BENCH)/rtl/run.log || true
	@if $(call metal_lane_bench_passed,$(METAL_LANE_BENCH)/rtl); then echo "the lane bench passes"; \
		else tail -n 5 $(METAL_LANE_BENCH)/rtl/run.log; echo "the lane bench fails"; exit 1; fi

# The bench must fail, on the first transfer of its first symbol, once the row builder's
# candidate no longer depends on the enable in a copy of the patched RTL.
METAL_LANE_BAD = $(METAL_LANE_BENCH)/bad_input
test-metal-lane-bench: $(METAL)/src.done
	@rm -rf $(METAL_LANE_BAD)
	@mkdir -p $(METAL_LANE_BAD)/src/tests
	@cp -r $(METAL_SRC)/rtl $(METAL_LANE_BAD)/src/
	@cp -r $(METAL_SRC)/tests/lane_enable $(METAL_LANE_BAD)/src/tests/
	@sed -i 's/assign candidate = state_valid & !context_enable_off & /assign candidate = state_valid \& /' \
		$(METAL_LANE_BAD)/src/rtl/rmc_lane_rows.sv
	@if cmp -s $(METAL_SRC)/rtl/rmc_lane_rows.sv $(METAL_LANE_BAD)/src/rtl/rmc_lane_rows.sv; then \
		echo "the RTL was not changed"; exit 1; fi
	@$(call metal_lane_bench,$(METAL_LANE_BAD)/src,$(METAL_LANE_BAD)/build)
	@if $(call metal_lane_bench_passed,$(METAL_LANE_BAD)/build); then \
		echo "rows of a symbol with the enable off are not caught"; exit 1; fi
	@grep -m 1 'transfer 1 is eos 0 tag 1 ' $(METAL_LANE_BAD)/build/run.log \
		|| { tail -n 5 $(METAL_LANE_BAD)/build/run.log; echo "the lane bench failed, but not on the first symbol's rows"; exit 1; }
	@echo "rows of a symbol with the enable off are caught"
