# FOUR-STATE RESET CHECK
# Each level starts from unknown registers and memories, is held in reset for the minimum of
# 16 cycles and must show no unknown control output once the reset has reached it.
XCHECK := $(BUILD)/xcheck
XCHECK_SEED := 1
XCHECK_TARGETS := $(foreach level,$(LEVELS),xcheck-$(level) xcheck-netlist-$(level))
xcheck_bench = tests/reset_x/reset_x_harness.sv tests/reset_x/reset_x_$(1).sv

# MODELS
# dff.v repeats the kit's flops without their tables, and the kit's own clock gate model takes
# the place of the one in rtl/macros.
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
MACRO_MODELS := $(filter-out rtl/macros/ICG%,$(wildcard rtl/macros/*.sv))
THRESHOLD_COPIES := L SL
gate_models = $(MACRO_MODELS) $(CELL_MODELS) \
	$(foreach vt,$(THRESHOLD_COPIES),$(addprefix $(XCHECK)/cells/$(vt)_,$(notdir $(CELL_MODELS))))

# The kit models its RVT cells only. The LVT and SLVT cells have the same functions, so their
# models are copies with the suffix changed, kept in the build.
$(XCHECK)/cells.hash: FORCE
	$(call update_stamp,$@,$(CELL_MODELS) tests/reset_x/reset_x.mk,$(THRESHOLD_COPIES))

$(XCHECK)/cells.done: $(XCHECK)/cells.hash
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@rm -rf $(XCHECK)/cells
	@mkdir -p $(XCHECK)/cells
	@for vt in $(THRESHOLD_COPIES); do for model in $(CELL_MODELS); do \
		sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(XCHECK)/cells/$${vt}_$$(basename $$model); \
	done; done
	@touch $@

# SOURCES
unique_words = $(if $(1),$(firstword $(1)) $(call unique_words,$(filter-out $(firstword $(1)),$(1))))
# The partitions enter the top's netlist as their RTL.
block_rtl = $(call unique_words,$(foreach block,$(BLOCKS_$(1)),$(call level_files,$(block))))
rtl_sources = $(call level_files,$(1)) $(wildcard rtl/macros/*.sv) $(call xcheck_bench,$(1))
# $(1) level, $(2) netlist
gate_sources = $(2) $(call block_rtl,$(1)) $(gate_models) $(call xcheck_bench,$(1))

# $(1) run folder, $(2) sources, $(3) level, $(4) simulator command
xcheck_run = mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f && \
	tests/reset_x/run_xcheck.sh $(1) $(call $(4),$(1)/files.f,reset_x_$(3),$(XCHECK_SEED),$(THREADS))

# $(1) level
define xcheck_rules

.PHONY: xcheck-$(1) xcheck-netlist-$(1) xcheck-final-$(1)
xcheck-$(1):
	@rm -rf $(XCHECK)/$(1)/rtl
	@$$(call xcheck_run,$(XCHECK)/$(1)/rtl,$$(call rtl_sources,$(1)),$(1),sim_four_state_command)

xcheck-netlist-$(1): $(BUILD)/$(1)/synth.done $(XCHECK)/cells.done
	@rm -rf $(XCHECK)/$(1)/synth
	@$$(call xcheck_run,$(XCHECK)/$(1)/synth,$$(call gate_sources,$(1),$(BUILD)/$(1)/synth/$(1).v),$(1),sim_gate_command)

xcheck-final-$(1): $(BUILD)/$(1)/route.done $(XCHECK)/cells.done
	@rm -rf $(XCHECK)/$(1)/final
	@$$(call xcheck_run,$(XCHECK)/$(1)/final,$$(call gate_sources,$(1),$(BUILD)/$(1)/final.v),$(1),sim_gate_command)

endef

$(foreach level,$(LEVELS),$(eval $(call xcheck_rules,$(level))))

# ALL LEVELS
# The RTL and synthesized netlist of every level, going on past a failed run.
.PHONY: xcheck xcheck-final
xcheck:
	@passed=0; failed=0; \
	for target in $(XCHECK_TARGETS); do \
		if $(MAKE) --no-print-directory $$target; then \
			passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

xcheck-final: $(addprefix xcheck-final-,$(LEVELS))

# BAD INPUTS
# The check must fail on the lane once the reset of row_valid is taken out, in a copy of the
# queue's RTL and in a copy of the synthesized netlist, where the register is fed from its own
# output.
XCHECK_BAD := $(XCHECK)/bad
bad_rtl_sources = $(patsubst rtl/rmc_lane_queue.sv,$(XCHECK_BAD)/rtl/rmc_lane_queue.sv,$(call rtl_sources,rmc_lane))
bad_gate_sources = $(call gate_sources,rmc_lane,$(XCHECK_BAD)/synth/rmc_lane.v)

.PHONY: test-xcheck test-xcheck-netlist
test-xcheck:
	@rm -rf $(XCHECK_BAD)/rtl
	@mkdir -p $(XCHECK_BAD)/rtl
	@sed '/^ *row_valid <= 1.b0;$$/d' rtl/rmc_lane_queue.sv > $(XCHECK_BAD)/rtl/rmc_lane_queue.sv
	@if cmp -s rtl/rmc_lane_queue.sv $(XCHECK_BAD)/rtl/rmc_lane_queue.sv; then \
		echo "no reset of row_valid in rtl/rmc_lane_queue.sv"; exit 1; fi
	@if $(call xcheck_run,$(XCHECK_BAD)/rtl,$(bad_rtl_sources),rmc_lane,sim_four_state_command); then \
		echo "a lost reset of row_valid in the RTL is not caught"; exit 1; fi
	@grep -q '^ERROR cycle 2: row_valid is unknown' $(XCHECK_BAD)/rtl/sim.log \
		|| { echo "the check failed, but not on row_valid"; exit 1; }
	@echo "a lost reset of row_valid in the RTL is caught"

test-xcheck-netlist: $(BUILD)/rmc_lane/synth.done $(XCHECK)/cells.done
	@rm -rf $(XCHECK_BAD)/synth
	@mkdir -p $(XCHECK_BAD)/synth
	@sed -E '/u_queue\.row_valid\$$/,/\);/ s/\.D\([^)]*\)/.D(row_valid)/' \
		$(BUILD)/rmc_lane/synth/rmc_lane.v > $(XCHECK_BAD)/synth/rmc_lane.v
	@if cmp -s $(BUILD)/rmc_lane/synth/rmc_lane.v $(XCHECK_BAD)/synth/rmc_lane.v; then \
		echo "no register u_queue.row_valid in the lane's netlist"; exit 1; fi
	@if $(call xcheck_run,$(XCHECK_BAD)/synth,$(bad_gate_sources),rmc_lane,sim_gate_command); then \
		echo "a lost reset of row_valid in the netlist is not caught"; exit 1; fi
	@grep -q '^ERROR cycle 2: row_valid is unknown' $(XCHECK_BAD)/synth/sim.log \
		|| { echo "the check failed, but not on row_valid"; exit 1; }
	@echo "a lost reset of row_valid in the netlist is caught"
