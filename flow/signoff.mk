# SIGN-OFF
# make signoff builds every level to GDS from the committed sources, runs the sign-off
# command on each level in turn, the partitions first because the top's check of its levels
# reads their runs, and then the project's checks of what the command does not measure. The
# ECO follows in the same way, then the hand-off of both, and last the metal revision on the
# released base. It goes on past a failed step
# and ends with a tally; a step's log is in build/signoff_steps.
# A sign-off verdict of OPEN passes the step, since every failure in it is on the pending list.
SIGNOFF_LOGS := $(BUILD)/signoff_steps
SIGNOFF_THREADS ?= 12
# make signoff SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_STEPS := gds-rmc_lane gds-rmc_estimator views-rmc_lane views-rmc_estimator gds-rmc_top check-base \
	signoff-rmc_lane signoff-rmc_estimator signoff-rmc_top route-timing \
	targets-final check-power-sources top-ir flat-timing \
	scan-shift-rmc_lane scan-shift-rmc_estimator scan-shift-rmc_top xcheck xcheck-final
# The ECO comes after the frozen design, whose estimator run and top layout it reads.
SIGNOFF_ECO_STEPS := eco-lane eco-designs eco-top-gds check-eco-top test-check-eco-top \
	signoff-rmc_lane_eco signoff-rmc_top_eco route-timing-rmc_lane_eco route-timing-rmc_top_eco flat-timing-eco top-ir-eco handoff handoff-eco

.PHONY: signoff $(addprefix signoff-,$(LEVELS))
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS) $(SIGNOFF_ECO_STEPS) $(SIGNOFF_METAL_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
			result=PASS; passed=$$((passed + 1)); \
		else \
			result=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf '%-4s  %-26s %6d s\n' $$result $$step $$(($$(date +%s) - start)); \
		grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$step.log | sed 's/^/      /'; \
		if [ $$result = FAIL ]; then tail -n 15 $(SIGNOFF_LOGS)/$$step.log | sed 's/^/      /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(SIGNOFF_LOGS)/tally; \
	[ $$failed -eq 0 ]

# $(1) configuration, $(2) what it reads when that is not the level's own GDS
define signoff_rules
signoff-$(1): $(or $(2),$(BUILD)/$(1)/gds.done)
	@mkdir -p $(SIGNOFF_LOGS)
	@$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/$(1).run 2>&1; status=$$$$?; \
		cat $(SIGNOFF_LOGS)/$(1).run; \
		verdict=$$$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).run | tail -n 1); \
		case "$$$$status $$$$verdict" in \
			"0 SIGNOFF PASS"*|"0 SIGNOFF OPEN"*) ;; \
			*) echo "signoff exit $$$$status: $$$${verdict:-no verdict}"; exit 1;; \
		esac

endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))
