# FLAT TIMING
# The routed level is timed flat, with each partition instance's own netlist and SPEF, in
# one session for each mode and corner. LEVEL=rmc_lane times a partition alone.
FLAT_LEVEL := $(or $(LEVEL),rmc_top)
FLAT := $(BUILD)/flat_timing
FLAT_RUN := $(if $(filter rmc_top,$(FLAT_LEVEL)),$(FLAT),$(FLAT)/$(FLAT_LEVEL))
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_THREADS := 4
FLAT_SCRIPT := flow/scripts/flat_timing.tcl
# Loaded nets that may stay without parasitics before a session fails.
FLAT_UNANNOTATED_LIMIT := 10

flat_blocks = $(BLOCKS_$(FLAT_LEVEL))
flat_macros = $(foreach level,$(FLAT_LEVEL) $(flat_blocks),$(MACROS_$(level)))
flat_libs_slow = $(SLOW_LIBS) $(call sram_slow,$(flat_macros))
flat_libs_fast = $(FAST_LIBS) $(call sram_fast,$(flat_macros))
flat_netlists = $(foreach level,$(FLAT_LEVEL) $(flat_blocks),$(BUILD)/$(level)/final.v)
# Port budgets count from the register at the mean clock arrival of the level's own registers,
# which sign-off finds on the level's own layout with its partitions as their views, one
# corner at a time, in functional mode for both modes (the effective constraints of run
# signoff-q9 name one register a corner in func and shift). Flat, the partitions' registers
# would move that mean, so each session first finds that register as sign-off does
# (flow/scripts/port_reference.tcl). The
# router's pick in its routed constraints is another register behind a clock gate (run
# signoff-q9: 22.9 ps of hold at the top's input ports that sign-off does not see).
flat_reference_libs_slow = $(SLOW_LIBS) $(call sram_slow,$(MACROS_$(FLAT_LEVEL))) \
	$(foreach block,$(flat_blocks),$(BUILD)/$(block)/views/$(block)_slow.lib)
flat_reference_libs_fast = $(FAST_LIBS) $(call sram_fast,$(MACROS_$(FLAT_LEVEL))) \
	$(foreach block,$(flat_blocks),$(BUILD)/$(block)/views/$(block)_fast.lib)
flat_spef = $(call results,$(1))/6_final.spef
# The level's SPEF and the partitions' block=SPEF pairs, with $(1)'s SPEF replaced by $(2)
flat_level_spef = $(if $(filter $(1),$(FLAT_LEVEL)),$(2),$(call flat_spef,$(FLAT_LEVEL)))
flat_block_spefs = $(foreach block,$(flat_blocks),$(block)=$(if $(filter $(1),$(block)),$(2),$(call flat_spef,$(block))))

# $(1) folder, $(2) mode, $(3) corner, $(4) netlists, $(5) level's SPEF, $(6) partitions' SPEFs,
# $(7) constraints in place of the level's
flat_session = mkdir -p $(1) && rm -f $(1)/figures.txt $(1)/report.txt && \
	env FLAT_LEVEL=$(FLAT_LEVEL) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_DIR=$(1) \
		FLAT_LIBS="$(flat_libs_$(3))" FLAT_NETLISTS="$(4)" FLAT_SPEF=$(5) FLAT_BLOCK_SPEFS="$(6)" \
		FLAT_SDC=$(or $(7),constraints/$(FLAT_LEVEL).sdc) FLAT_THREADS=$(FLAT_THREADS) \
		FLAT_REFERENCE=$(if $(flat_blocks),$(1)/reference.txt) \
		FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
		$(PNR_EXE) -exit $(FLAT_SCRIPT) > $(1)/session.log 2>&1

# SESSIONS
# Missing inputs stay out of the stamp, so that the session runs and names them.
# $(1) mode, $(2) corner
define flat_session_rules

$(FLAT_RUN)/$(1)_$(2)/session.hash: FORCE
	$$(call update_stamp,$$@,$$(wildcard $(flat_libs_$(2)) $(flat_netlists) $(call flat_spef,$(FLAT_LEVEL)) \
		$(foreach block,$(flat_blocks),$(call flat_spef,$(block))) constraints/$(FLAT_LEVEL).sdc \
		$(if $(flat_blocks),$(call results,$(FLAT_LEVEL))/6_final.def $(flat_reference_libs_$(2)) \
			$(call extract_lefs,$(FLAT_LEVEL)) flow/scripts/port_reference.tcl) \
		$(FLAT_SCRIPT) flow/flat_timing.mk),\
		$(PNR_VERSION) $(FLAT_LEVEL) $(1) $(2) $(FLAT_UNANNOTATED_LIMIT) $(flat_libs_$(2)) $(flat_netlists))

$(FLAT_RUN)/$(1)_$(2)/session.done: $(FLAT_RUN)/$(1)_$(2)/session.hash
	@echo "flat timing of $(FLAT_LEVEL), $(1) mode, $(2) corner"
	$(if $(flat_blocks),@mkdir -p $(FLAT_RUN)/$(1)_$(2) && rm -f $(FLAT_RUN)/$(1)_$(2)/reference.txt && \
		$$(call reference_run,$(FLAT_LEVEL),$(call results,$(FLAT_LEVEL))/6_final.def,$(call flat_spef,$(FLAT_LEVEL)),\
		$(flat_reference_libs_$(2)),func,constraints/$(FLAT_LEVEL).sdc,$(FLAT_RUN)/$(1)_$(2)/reference.txt,\
		$(FLAT_RUN)/$(1)_$(2)/reference.log))
	@$$(call flat_session,$(FLAT_RUN)/$(1)_$(2),$(1),$(2),$(flat_netlists),$(call flat_spef,$(FLAT_LEVEL)),\
		$(call flat_block_spefs,,)) || { tail -n 5 $(FLAT_RUN)/$(1)_$(2)/session.log; exit 1; }
	@grep "^flat_timing:" $(FLAT_RUN)/$(1)_$(2)/session.log
	@touch $$@

endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session_rules,$(mode),$(corner)))))

# SUMMARY
# Setup is judged at the slow corner and hold at the fast one. A session that failed has
# left no figures, and its row fails.
# $(1) folder
define flat_summary
	@status=0; \
	{ echo "Flat timing of $(FLAT_LEVEL), slacks in ps"; echo; \
	printf '%-6s %-6s %10s %12s %10s %12s %12s %9s  %s\n' mode corner "setup WNS" "setup TNS" \
		"hold WNS" "hold TNS" unannotated "time (s)" result; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		figures=$(1)/$${mode}_$${corner}/figures.txt; \
		if [ ! -f $$figures ]; then \
			printf '%-6s %-6s %10s %12s %10s %12s %12s %9s  %s\n' $$mode $$corner - - - - - - "no result"; \
			status=1; continue; \
		fi; \
		awk -v mode=$$mode -v corner=$$corner ' \
			{ value[$$1] = $$2 } \
			END { \
				result = "pass"; \
				if (corner == "slow" && value["setup_wns"] < 0) result = "setup fails"; \
				if (corner == "fast" && value["hold_wns"] < 0) result = "hold fails"; \
				split("setup_wns setup_tns hold_wns hold_tns", keys, " "); \
				for (key in keys) if (value[keys[key]] !~ /^-?[0-9]+(\.[0-9]+)?$$/) result = "unreadable figures"; \
				printf "%-6s %-6s %10s %12s %10s %12s %12s %9s  %s\n", mode, corner, value["setup_wns"], \
					value["setup_tns"], value["hold_wns"], value["hold_tns"], value["unannotated"], \
					value["seconds"], result; \
				exit result != "pass" }' $$figures || status=1; \
	done; done; \
	echo; echo "Worst endpoint in each part, and worst path inside each part"; echo; \
	printf '%-6s %-6s %-16s %10s %10s %14s %14s\n' mode corner part setup hold "inside setup" "inside hold"; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		figures=$(1)/$${mode}_$${corner}/figures.txt; \
		[ ! -f $$figures ] || awk -v mode=$$mode -v corner=$$corner '$$1 == "part" { \
			printf "%-6s %-6s %-16s %10s %10s %14s %14s\n", mode, corner, $$2, $$3, $$4, $$5, $$6 }' $$figures; \
	done; done; } > $(1)/summary.txt; \
	cat $(1)/summary.txt; \
	exit $$status
endef

.PHONY: flat-timing flat-judge test-flat-timing
flat-timing:
	@mkdir -p $(FLAT_RUN)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(FLAT_RUN)/$${mode}_$${corner}/session.done || true; \
	done; done
	$(call flat_summary,$(FLAT_RUN))

flat-judge:
	$(call flat_summary,$(FLAT_JUDGE))

# BAD INPUTS
# Each broken input must stop a session with its own message. The first partition, or the
# level itself where it has none, is the one broken. The judge must pass a copy of the
# functional sessions' figures with both judged slacks made positive, and fail each broken
# copy of it.
FLAT_TEST := $(FLAT)/test/$(FLAT_LEVEL)
flat_victim = $(or $(firstword $(flat_blocks)),$(FLAT_LEVEL))
flat_stranger = $(firstword $(filter-out $(flat_victim),rmc_lane rmc_estimator))
flat_cut_spef = $(FLAT_TEST)/inputs/$(flat_victim)_cut.spef

# $(1) case, $(2) netlists, $(3) SPEF in place of the victim's, $(4) expected message,
# $(5) constraints in place of the level's
define flat_bad_case
	@echo "bad input: $(1)"
	$(if $(flat_blocks),@mkdir -p $(FLAT_TEST)/$(1) && \
		$(if $(filter missing_reference,$(1)),rm -f,cp $(FLAT_RUN)/func_fast/reference.txt) $(FLAT_TEST)/$(1)/reference.txt)
	@if $(call flat_session,$(FLAT_TEST)/$(1),func,fast,$(2),$(call flat_level_spef,$(if $(3),$(flat_victim)),$(3)),\
		$(call flat_block_spefs,$(if $(3),$(flat_victim)),$(3)),$(5)); then echo "the session passed on $(1)"; exit 1; fi
	@grep -E "^flat_timing: .*$(4)" $(FLAT_TEST)/$(1)/session.log || { tail -n 5 $(FLAT_TEST)/$(1)/session.log; \
		echo "the session failed on $(1), but not for that reason"; exit 1; }
endef

# $(1) folder
flat_judge = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-judge FLAT_MODES=func \
	FLAT_JUDGE=$(1) > $(1)/judge.log 2>&1

# $(1) case, $(2) session, $(3) command that breaks its figures, $(4) expected result
define flat_judge_fails
	@echo "judge: $(1)"
	@rm -rf $(FLAT_TEST)/judge_$(1)
	@cp -r $(FLAT_TEST)/judge $(FLAT_TEST)/judge_$(1)
	@$(3) $(FLAT_TEST)/judge_$(1)/$(2)/figures.txt
	@if $(call flat_judge,$(FLAT_TEST)/judge_$(1)); then cat $(FLAT_TEST)/judge_$(1)/judge.log; \
		echo "the judge passed $(1)"; exit 1; fi
	@grep "$(4)" $(FLAT_TEST)/judge_$(1)/judge.log || { cat $(FLAT_TEST)/judge_$(1)/judge.log; \
		echo "the judge failed $(1), but not for that reason"; exit 1; }
endef

test-flat-timing: $(FLAT_RUN)/func_slow/session.done $(FLAT_RUN)/func_fast/session.done
	@rm -rf $(FLAT_TEST)
	@mkdir -p $(FLAT_TEST)/inputs
	$(call flat_bad_case,missing_spef,$(flat_netlists),$(FLAT_TEST)/inputs/none.spef,SPEF .* is missing)
	$(call flat_bad_case,wrong_block,$(flat_netlists),$(call flat_spef,$(flat_stranger)),is of '$(flat_stranger)' rather than $(flat_victim))
	$(call flat_bad_case,missing_netlist,$(FLAT_TEST)/inputs/none.v $(wordlist 2,100,$(flat_netlists)),,netlist .* is missing)
	@awk '/^\*D_NET/ { count++; skip = count > 1000 && count <= 1100 } !skip { print } /^\*END/ { skip = 0 }' \
		$(call flat_spef,$(flat_victim)) > $(flat_cut_spef)
	$(call flat_bad_case,unannotated,$(flat_netlists),$(flat_cut_spef),loaded nets have no parasitics)
	@echo "# No clock" > $(FLAT_TEST)/inputs/no_clock.sdc
	$(call flat_bad_case,no_clock,$(flat_netlists),,no constrained path,$(FLAT_TEST)/inputs/no_clock.sdc)
ifneq ($(flat_blocks),)
	$(call flat_bad_case,missing_reference,$(flat_netlists),,reference register file .* is missing)
	$(call flat_bad_case,unresolved,$(firstword $(flat_netlists)) $(wordlist 3,100,$(flat_netlists)),,unresolved)
else
	@sed -E '0,/^ [A-Za-z0-9]+_ASAP7_75t_(R|L|SL) /s// MISSING_ASAP7_75t_\1 /' $(firstword $(flat_netlists)) \
		> $(FLAT_TEST)/inputs/renamed.v
	@grep -q "^ MISSING_ASAP7" $(FLAT_TEST)/inputs/renamed.v || { echo "no cell was renamed"; exit 1; }
	$(call flat_bad_case,unresolved,$(FLAT_TEST)/inputs/renamed.v,,unresolved)
endif
	@echo "judge: both sessions' figures with the judged slacks made positive"
	@mkdir -p $(FLAT_TEST)/judge/func_slow $(FLAT_TEST)/judge/func_fast
	@sed -E 's/^setup_wns .*/setup_wns 0.1/' $(FLAT_RUN)/func_slow/figures.txt > $(FLAT_TEST)/judge/func_slow/figures.txt
	@sed -E 's/^hold_wns .*/hold_wns 0.1/' $(FLAT_RUN)/func_fast/figures.txt > $(FLAT_TEST)/judge/func_fast/figures.txt
	@$(call flat_judge,$(FLAT_TEST)/judge) || { cat $(FLAT_TEST)/judge/judge.log; echo "the judge failed positive slacks"; exit 1; }
	$(call flat_judge_fails,negative_setup,func_slow,sed -i -E 's/^setup_wns .*/setup_wns -0.1/',setup fails)
	$(call flat_judge_fails,negative_hold,func_fast,sed -i -E 's/^hold_wns .*/hold_wns -0.1/',hold fails)
	$(call flat_judge_fails,missing_figure,func_slow,sed -i -E '/^hold_tns /d',unreadable figures)
	$(call flat_judge_fails,missing_session,func_fast,rm -f,no result)
	@echo "every bad input is caught"
