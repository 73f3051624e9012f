# LANE CLOCK BENCH
# The lane alone through writes and reads of both buffer halves, with every bank's macro
# clock judged in every cycle (tests/lane_clock/rmc_lane_clock_tb.sv). The lane's sign-off
# also runs this bench as an extra bench.
LANE_CLOCK := $(CURDIR)/$(BUILD)/lane_clock
LANE_CLOCK_LIST := tests/lane_clock/rmc_lane_clock_tb.f

# $(1) folder with rtl and tests, $(2) build folder
lane_clock_bench = rm -rf $(2) && mkdir -p $(2) && cd $(1) && \
	{ verilator --binary --timing -Wno-fatal --top-module rmc_lane_clock_tb --build-jobs $(THREADS) \
		--Mdir $(2)/obj -f $(LANE_CLOCK_LIST) > $(2)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(2)/build.log; echo "the clock bench does not build"; exit 1; }; } && \
	{ $(2)/obj/Vrmc_lane_clock_tb +period_ns=0.941 > $(2)/run.log 2>&1; echo $$? > $(2)/status; }

# A run passes when it exits cleanly and its last own line is BENCH PASS.
# $(1) build folder
lane_clock_passed = [ "$$(cat $(1)/status)" = 0 ] && ! grep -q 'BENCH FAIL' $(1)/run.log && \
	[ "$$(grep -v '^- ' $(1)/run.log | tail -n 1)" = "BENCH PASS" ]

.PHONY: lane-clock-bench test-lane-clock-bench
lane-clock-bench:
	@$(call lane_clock_bench,$(CURDIR),$(LANE_CLOCK)/rtl)
	@grep '^cycle' $(LANE_CLOCK)/rtl/run.log || true
	@if $(call lane_clock_passed,$(LANE_CLOCK)/rtl); then echo "the clock bench passes"; \
		else tail -n 5 $(LANE_CLOCK)/rtl/run.log; echo "the clock bench fails"; exit 1; fi

# The bench must fail once the gate of bank 1 of half 0 opens in every read of its half, in a
# copy of the RTL.
LANE_CLOCK_BAD := $(LANE_CLOCK)/bad_input
test-lane-clock-bench:
	@rm -rf $(LANE_CLOCK_BAD)
	@mkdir -p $(LANE_CLOCK_BAD)/src/tests
	@cp -r rtl $(LANE_CLOCK_BAD)/src/
	@cp -r tests/lane_clock $(LANE_CLOCK_BAD)/src/tests/
	@sed -i 's/(half_read & (read_bank == bank))/(half_read \& (read_bank == bank || (half == 0 \&\& bank == 1)))/' \
		$(LANE_CLOCK_BAD)/src/rtl/rmc_lane_buffer.sv
	@if cmp -s rtl/rmc_lane_buffer.sv $(LANE_CLOCK_BAD)/src/rtl/rmc_lane_buffer.sv; then \
		echo "the RTL was not changed"; exit 1; fi
	@$(call lane_clock_bench,$(LANE_CLOCK_BAD)/src,$(LANE_CLOCK_BAD)/build)
	@if $(call lane_clock_passed,$(LANE_CLOCK_BAD)/build); then \
		echo "a bank gate that opens in every read of its half is not caught"; exit 1; fi
	@grep -m 1 'banks of half 0 clocked in one read' $(LANE_CLOCK_BAD)/build/run.log \
		|| { tail -n 5 $(LANE_CLOCK_BAD)/build/run.log; echo "the clock bench failed, but not on the bank gate"; exit 1; }
	@echo "a bank gate that opens in every read of its half is caught"
