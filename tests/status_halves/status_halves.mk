# STATUS HALVES BENCH
# Lane 0 beside the top's status block, whose view of the lane's two buffer halves and its
# tag counts are compared with the lane's own state in every cycle
# (tests/status_halves/rmc_status_halves_tb.sv). It runs on the frozen lane and on the
# ECO's revised lane, which is rtl/ with eco/rtl.patch applied.
STATUS_HALVES := $(CURDIR)/$(BUILD)/status_halves
STATUS_HALVES_LIST := tests/status_halves/rmc_status_halves_tb.f
STATUS_HALVES_CYCLES := 3000000
STATUS_HALVES_SEED := 1
STATUS_HALVES_WALL := 300

# $(1) folder with rtl and tests, $(2) build folder
status_halves_bench = rm -rf $(2) && mkdir -p $(2) && cd $(1) && \
	{ verilator --binary --timing -Wno-fatal --top-module rmc_status_halves_tb --build-jobs $(THREADS) \
		--Mdir $(2)/obj -f $(STATUS_HALVES_LIST) > $(2)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(2)/build.log; echo "the status halves bench does not build"; exit 1; }; } && \
	{ timeout $(STATUS_HALVES_WALL) $(2)/obj/Vrmc_status_halves_tb +period_ns=0.941 \
		+seed=$(STATUS_HALVES_SEED) +cycles=$(STATUS_HALVES_CYCLES) > $(2)/run.log 2>&1; echo $$? > $(2)/status; }

# A run passes when it exits cleanly and its last own line is BENCH PASS.
# $(1) build folder
status_halves_passed = [ "$$(cat $(1)/status)" = 0 ] && ! grep -q 'BENCH FAIL' $(1)/run.log && \
	[ "$$(grep -v '^- ' $(1)/run.log | tail -n 1)" = "BENCH PASS" ]

# $(1) name of the lane, $(2) build folder
status_halves_result = grep -h '^cycle' $(2)/run.log | sed 's/^/$(1): /'; \
	if $(call status_halves_passed,$(2)); then echo "$(1): the status halves bench passes"; \
	else tail -n 5 $(2)/run.log; echo "$(1): the status halves bench fails"; false; fi

STATUS_HALVES_ECO_SRC := $(STATUS_HALVES)/eco_src

.PHONY: status-halves-bench test-status-halves-bench
status-halves-bench:
	@rm -rf $(STATUS_HALVES_ECO_SRC)
	@mkdir -p $(STATUS_HALVES_ECO_SRC)/tests
	@cp -r rtl $(STATUS_HALVES_ECO_SRC)/
	@cp -r tests/status_halves $(STATUS_HALVES_ECO_SRC)/tests/
	@patch -p1 --fuzz=0 -s -d $(STATUS_HALVES_ECO_SRC) < eco/rtl.patch \
		|| { echo "eco/rtl.patch does not apply"; exit 1; }
	@$(call status_halves_bench,$(CURDIR),$(STATUS_HALVES)/rtl)
	@$(call status_halves_bench,$(STATUS_HALVES_ECO_SRC),$(STATUS_HALVES)/eco)
	@frozen=0; revised=0; \
	{ $(call status_halves_result,frozen lane,$(STATUS_HALVES)/rtl); } || frozen=1; \
	{ $(call status_halves_result,revised lane,$(STATUS_HALVES)/eco); } || revised=1; \
	[ $$frozen = 0 ] && [ $$revised = 0 ]

# The bench must fail once the status block sees a half free only in the cycle after its
# last bin, in a copy of the RTL.
STATUS_HALVES_BAD := $(STATUS_HALVES)/bad_input
test-status-halves-bench:
	@rm -rf $(STATUS_HALVES_BAD)
	@mkdir -p $(STATUS_HALVES_BAD)/src/tests
	@cp -r rtl $(STATUS_HALVES_BAD)/src/
	@cp -r tests/status_halves $(STATUS_HALVES_BAD)/src/tests/
	@sed -i 's/(decide_cut_q || halves_left != 2'"'"'d2)/(decide_cut_q || halves_held_q != 2'"'"'d2)/' \
		$(STATUS_HALVES_BAD)/src/rtl/rmc_top_status.sv
	@if cmp -s rtl/rmc_top_status.sv $(STATUS_HALVES_BAD)/src/rtl/rmc_top_status.sv; then \
		echo "the RTL was not changed"; exit 1; fi
	@$(call status_halves_bench,$(STATUS_HALVES_BAD)/src,$(STATUS_HALVES_BAD)/build)
	@if $(call status_halves_passed,$(STATUS_HALVES_BAD)/build); then \
		echo "a half freed a cycle late in the status block is not caught"; exit 1; fi
	@grep -m 1 'take differs' $(STATUS_HALVES_BAD)/build/run.log \
		|| { tail -n 5 $(STATUS_HALVES_BAD)/build/run.log; echo "the status halves bench failed, but not on a decision"; exit 1; }
	@echo "a half freed a cycle late in the status block is caught"
