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
