# LANE ROW-LINK BENCH
# The lane alone on its row link with the link held back, so that an end of symbol finds the
# row queue full (tests/lane_rows/rmc_lane_rows_tb.sv). The lane's sign-off also runs this
# bench as an extra bench.
LANE_ROWS := $(CURDIR)/$(BUILD)/lane_rows
LANE_ROWS_LIST := tests/lane_rows/rmc_lane_rows_tb.f

# $(1) folder with rtl and tests, $(2) build folder
lane_rows_bench = rm -rf $(2) && mkdir -p $(2) && cd $(1) && \
	{ verilator --binary --timing -Wno-fatal --top-module rmc_lane_rows_tb --build-jobs $(THREADS) \
		--Mdir $(2)/obj -f $(LANE_ROWS_LIST) > $(2)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(2)/build.log; echo "the row-link bench does not build"; exit 1; }; } && \
	{ $(2)/obj/Vrmc_lane_rows_tb +period_ns=0.941 > $(2)/run.log 2>&1; echo $$? > $(2)/status; }

# A run passes when it exits cleanly and its last own line is BENCH PASS.
# $(1) build folder
lane_rows_passed = [ "$$(cat $(1)/status)" = 0 ] && ! grep -q 'BENCH FAIL' $(1)/run.log && \
	[ "$$(grep -v '^- ' $(1)/run.log | tail -n 1)" = "BENCH PASS" ]

.PHONY: lane-rows-bench test-lane-rows-bench
lane-rows-bench:
	@$(call lane_rows_bench,$(CURDIR),$(LANE_ROWS)/rtl)
	@grep '^cycle' $(LANE_ROWS)/rtl/run.log || true
	@if $(call lane_rows_passed,$(LANE_ROWS)/rtl); then echo "the row-link bench passes"; \
		else tail -n 5 $(LANE_ROWS)/rtl/run.log; echo "the row-link bench fails"; exit 1; fi

# The bench must fail on a missing end once an end that finds the queue full is no longer
# kept to wait, in a copy of the RTL.
LANE_ROWS_BAD := $(LANE_ROWS)/bad_input
test-lane-rows-bench:
	@rm -rf $(LANE_ROWS_BAD)
	@mkdir -p $(LANE_ROWS_BAD)/src/tests
	@cp -r rtl $(LANE_ROWS_BAD)/src/
	@cp -r tests/lane_rows $(LANE_ROWS_BAD)/src/tests/
	@sed -i 's/assign park_end = end_event & !merge_end & !alone_end & /assign park_end = 1'"'"'b0 \& /' \
		$(LANE_ROWS_BAD)/src/rtl/rmc_lane_rows.sv
	@if cmp -s rtl/rmc_lane_rows.sv $(LANE_ROWS_BAD)/src/rtl/rmc_lane_rows.sv; then \
		echo "the RTL was not changed"; exit 1; fi
	@$(call lane_rows_bench,$(LANE_ROWS_BAD)/src,$(LANE_ROWS_BAD)/build)
	@if $(call lane_rows_passed,$(LANE_ROWS_BAD)/build); then \
		echo "an end that finds the queue full and is lost is not caught"; exit 1; fi
	@grep -m 1 'ends missing' $(LANE_ROWS_BAD)/build/run.log \
		|| { tail -n 5 $(LANE_ROWS_BAD)/build/run.log; echo "the row-link bench failed, but not on a missing end"; exit 1; }
	@echo "an end that finds the queue full and is lost is caught"
