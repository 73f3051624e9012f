# STATUS HALVES BENCH
# The four lanes beside the top's status block, each behind its own row station, with the
# block's view of their halves, tag counts and end counts compared with the lanes' own state
# in every cycle (tests/status_halves/rmc_status_halves_tb.sv). It runs on the frozen lane and
# on the ECO's revised lane, which is rtl/ with eco/rtl.patch applied.
STATUS_HALVES := $(abspath $(BUILD))/status_halves
STATUS_HALVES_LIST := tests/status_halves/rmc_status_halves_tb.f
STATUS_HALVES_CYCLES := 6000000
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

# The bench must fail on a decision once the status block sees a half free only in the cycle
# after its last bin, on the end generations once a turn comes after 8 transfers taken or 10
# idle cycles (an end is taken within about 70 transfers of its making and meets at most about
# 45 empty station cycles on its way), on the half counts once lanes 1 to 3 let a symbol
# leave at its last bin instead of its start on out, and on the held tags once a full lane's
# own tag is always its newest start's, even when the lane no longer holds that tag. Each runs
# in its own copy of the RTL.
STATUS_HALVES_BAD := $(STATUS_HALVES)/bad_input

# $(1) name of the copy
status_halves_copy = mkdir -p $(STATUS_HALVES_BAD)/$(1)/src/tests && \
	cp -r rtl $(STATUS_HALVES_BAD)/$(1)/src/ && \
	cp -r tests/status_halves $(STATUS_HALVES_BAD)/$(1)/src/tests/

# $(1) name of the copy, $(2) text of the expected failure, $(3) fault
status_halves_caught = \
	if cmp -s rtl/rmc_top_status.sv $(STATUS_HALVES_BAD)/$(1)/src/rtl/rmc_top_status.sv; then \
		echo "the RTL was not changed ($(3))"; exit 1; fi && \
	$(call status_halves_bench,$(STATUS_HALVES_BAD)/$(1)/src,$(STATUS_HALVES_BAD)/$(1)/build) && \
	if $(call status_halves_passed,$(STATUS_HALVES_BAD)/$(1)/build); then \
		echo "$(3) is not caught"; exit 1; fi && \
	{ grep -m 1 '$(2)' $(STATUS_HALVES_BAD)/$(1)/build/run.log \
		|| { tail -n 5 $(STATUS_HALVES_BAD)/$(1)/build/run.log; \
			echo "the status halves bench failed on $(3), but not with $(2)"; exit 1; }; } && \
	echo "$(3) is caught"

test-status-halves-bench:
	@rm -rf $(STATUS_HALVES_BAD)
	@$(call status_halves_copy,late_half)
	@sed -i 's/(decide_cut_q\[n\] || halves_left\[n\] != 2'"'"'d2)/(decide_cut_q[n] || halves_held_q[n] != 2'"'"'d2)/' \
		$(STATUS_HALVES_BAD)/late_half/src/rtl/rmc_top_status.sv
	@$(call status_halves_caught,late_half,take differs,a half freed a cycle late in the status block)
	@$(call status_halves_copy,early_take_turn)
	@sed -i 's/TAKEN_WAIT = 7'"'"'d96;/TAKEN_WAIT = 7'"'"'d8;/' \
		$(STATUS_HALVES_BAD)/early_take_turn/src/rtl/rmc_top_status.sv
	@$(call status_halves_caught,early_take_turn,end generation,a turn after 8 transfers taken)
	@$(call status_halves_copy,early_idle_turn)
	@sed -i 's/IDLE_WAIT = 8'"'"'d255;/IDLE_WAIT = 8'"'"'d10;/' \
		$(STATUS_HALVES_BAD)/early_idle_turn/src/rtl/rmc_top_status.sv
	@$(call status_halves_caught,early_idle_turn,end generation,a turn after 10 idle cycles)
	@$(call status_halves_copy,late_leaving)
	@sed -i 's/assign left = {lane_valid\[3:1\] & lane_sos\[3:1\], last_bin\[0\]};/assign left = last_bin;/' \
		$(STATUS_HALVES_BAD)/late_leaving/src/rtl/rmc_top_status.sv
	@$(call status_halves_caught,late_leaving,count of tag,lanes 1 to 3 letting a symbol leave at its last bin)
	@$(call status_halves_copy,full_at_three)
	@sed -i 's/localparam int LANE_TAGS = 2;/localparam int LANE_TAGS = 3;/' \
		$(STATUS_HALVES_BAD)/full_at_three/src/rtl/rmc_top_status.sv
	@$(call status_halves_caught,full_at_three,lane_full differs,a lane counted full only at three tags)
