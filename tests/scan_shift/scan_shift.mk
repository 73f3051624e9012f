# SCAN SHIFT SIMULATION
# A level's routed netlist shifts a random pattern through every chain with scan_en high, and
# each scan_out must give it back after exactly the chain's length, in the polarity that its
# flops give. The cell models and their LVT and SLVT copies are those of the reset check.
SCAN_SHIFT := $(BUILD)/scan_shift
SCAN_SHIFT_SEED := 1
scan_order = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/scan_order.txt

# The top registers every partition chain once on the way in and once on the way out.
SCAN_BLOCKS_rmc_top := rmc_lane:0 rmc_lane:12 rmc_lane:24 rmc_lane:36 rmc_estimator:48
SCAN_PORT_REGISTERS_rmc_top := 2

# $(1) block:first chain
scan_block_name = $(word 1,$(subst :, ,$(1)))
scan_block_option = --block $(call scan_block_name,$(1)) $(word 2,$(subst :, ,$(1))) \
	$(BUILD)/$(call scan_block_name,$(1))/final.v $(call scan_order,$(call scan_block_name,$(1)))
scan_block_netlists = $(addsuffix /final.v,$(addprefix $(BUILD)/,$(BLOCKS_$(1))))

# $(1) run folder, $(2) level, $(3) netlist, $(4) order file
scan_shift_run = ( rm -rf $(1) && mkdir -p $(1) && \
	{ $(PYTHON) tests/scan_shift/scan_shift.py --level $(2) --netlist $(3) --order $(4) \
		$(foreach entry,$(SCAN_BLOCKS_$(2)),$(call scan_block_option,$(entry))) \
		--port-registers $(or $(SCAN_PORT_REGISTERS_$(2)),0) \
		--bench $(1)/scan_shift_$(2).sv --chains $(1)/chains.txt > $(1)/bench.log 2>&1 \
		|| { cat $(1)/bench.log; echo "FAIL  $(1)  no testbench, see $(1)/bench.log"; exit 1; }; } && \
	printf '%s\n' $(3) $(call scan_block_netlists,$(2)) $(gate_models) \
		tests/scan_shift/scan_shift_harness.sv $(1)/scan_shift_$(2).sv > $(1)/files.f && \
	tests/scan_shift/run_scan_shift.sh $(1) \
		$(call sim_gate_command,$(1)/files.f,scan_shift_$(2),$(SCAN_SHIFT_SEED),$(THREADS)) )

# $(1) level
define scan_shift_rules

.PHONY: scan-shift-$(1)
scan-shift-$(1): $(BUILD)/$(1)/route.done $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/route.done) \
		$(XCHECK)/cells.done
	@$$(call scan_shift_run,$(SCAN_SHIFT)/$(1),$(1),$(BUILD)/$(1)/final.v,$(call scan_order,$(1)))

endef

$(foreach level,$(LEVELS),$(eval $(call scan_shift_rules,$(level))))

# BAD INPUTS
# The check must pass the routed lane and fail each broken copy of its netlist or order file
# on the chains that the fault touches.
SCAN_SHIFT_BAD := $(SCAN_SHIFT)/bad
LANE_ORDER := $(call scan_order,rmc_lane)
scan_bad = $(PYTHON) tests/scan_shift/bad_inputs.py
# $(1) case, $(2) netlist, $(3) order file
scan_bad_run = $(call scan_shift_run,$(SCAN_SHIFT_BAD)/$(1),rmc_lane,$(2),$(3))
# $(1) case, $(2) log, $(3) pattern, $(4) what the fault is, $(5) netlist, $(6) order file
scan_must_fail = if $(call scan_bad_run,$(1),$(5),$(6)); then echo "$(4) is not caught"; exit 1; fi; \
	grep -qE '$(3)' $(SCAN_SHIFT_BAD)/$(1)/$(2) || { echo "the check failed, but not on $(4)"; exit 1; }; \
	echo "$(4) is caught"
# Only the listed chains may fail.
scan_failing = [ "$$(grep -cE '^ *[0-9]+ .* FAIL ' $(SCAN_SHIFT_BAD)/$(1)/sim.log)" = $(2) ]

.PHONY: test-scan-shift
test-scan-shift: $(BUILD)/rmc_lane/route.done $(XCHECK)/cells.done
	@rm -rf $(SCAN_SHIFT_BAD)
	@$(call scan_bad_run,good,$(BUILD)/rmc_lane/final.v,$(LANE_ORDER))

	@mkdir -p $(SCAN_SHIFT_BAD)/inputs
	@$(scan_bad) swap-si --netlist $(BUILD)/rmc_lane/final.v --order $(LANE_ORDER) \
		--out $(SCAN_SHIFT_BAD)/inputs/swapped.v 0:100 1:100
	@$(call scan_must_fail,swapped,sim.log,^ +1 .* FAIL ,a swap of SI nets between chains 0 and 1,\
		$(SCAN_SHIFT_BAD)/inputs/swapped.v,$(LANE_ORDER))
	@grep -qE '^ +0 .* FAIL ' $(SCAN_SHIFT_BAD)/swapped/sim.log && $(call scan_failing,swapped,2) \
		|| { echo "the swap must fail chains 0 and 1 alone"; exit 1; }

	@$(scan_bad) float-si --netlist $(BUILD)/rmc_lane/final.v --order $(LANE_ORDER) \
		--out $(SCAN_SHIFT_BAD)/inputs/floating.v 2:50
	@$(call scan_must_fail,floating,sim.log,^ +2 .* FAIL .* [1-9][0-9]* unknown,an unknown bit at scan_out[2],\
		$(SCAN_SHIFT_BAD)/inputs/floating.v,$(LANE_ORDER))
	@$(call scan_failing,floating,1) || { echo "the floating SI must fail chain 2 alone"; exit 1; }

	@$(scan_bad) move-flop --order $(LANE_ORDER) --out $(SCAN_SHIFT_BAD)/inputs/moved.txt 3 4
	@$(call scan_must_fail,moved,sim.log,^ +3 +[0-9]+ .* FAIL .* fits length,a flop moved from chain 3 to chain 4 in the order file,\
		$(BUILD)/rmc_lane/final.v,$(SCAN_SHIFT_BAD)/inputs/moved.txt)
	@# Each chain must fit the length that the true order file gives it, one more or one less than listed.
	@three=$$(awk '$$1 == 3' $(LANE_ORDER) | wc -l); four=$$(awk '$$1 == 4' $(LANE_ORDER) | wc -l); \
		grep -qE "^ +3 +$$((three - 1)) .* FAIL .* fits length $$three" $(SCAN_SHIFT_BAD)/moved/sim.log \
		&& grep -qE "^ +4 +$$((four + 1)) .* FAIL .* fits length $$four" $(SCAN_SHIFT_BAD)/moved/sim.log \
		&& $(call scan_failing,moved,2) \
		|| { echo "the moved flop must fail chains 3 and 4 alone, each at its true length"; exit 1; }

	@$(call scan_must_fail,missing,bench.log,^ERROR no scan order file,a missing order file,\
		$(BUILD)/rmc_lane/final.v,$(SCAN_SHIFT_BAD)/inputs/missing.txt)

	@$(scan_bad) drop-chain --order $(LANE_ORDER) --out $(SCAN_SHIFT_BAD)/inputs/dropped.txt 11
	@$(call scan_must_fail,dropped,bench.log,^ERROR 11 chains for 12 scan ports,a chain count short of the ports,\
		$(BUILD)/rmc_lane/final.v,$(SCAN_SHIFT_BAD)/inputs/dropped.txt)

	@$(scan_bad) garble --order $(LANE_ORDER) --out $(SCAN_SHIFT_BAD)/inputs/garbled.txt 5
	@$(call scan_must_fail,garbled,bench.log,^ERROR .*:5: can.t read,a line that can't be read,\
		$(BUILD)/rmc_lane/final.v,$(SCAN_SHIFT_BAD)/inputs/garbled.txt)
