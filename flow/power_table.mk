# POWER TABLES
# make power-table LEVEL=lane DIR=build/signoff/rmc_lane splits a sign-off run's power by
# unit, class and macro pin, from the files that the command's power check leaves.
# POWER_CSV names a CSV copy of the tables, and ROOT and CONFIG the project and configuration
# of a run made elsewhere.
POWER_RUNS := $(BUILD)/power
POWER_CSV ?=
POWER_THREADS ?= 2
POWER_LANES := 1 2 3

.PHONY: power-table power-lanes test-power-table
power-table:
	@test -n "$(LEVEL)" -a -n "$(DIR)" || { echo "power-table needs LEVEL=lane|estimator|top and DIR=FOLDER"; exit 1; }
	$(PYTHON) scripts/power_table.py $(DIR) $(LEVEL) $(if $(ROOT),--root $(ROOT)) $(if $(CONFIG),--config $(CONFIG)) $(if $(POWER_CSV),--csv $(POWER_CSV))

# LANES 1 TO 3
# The lane's sign-off measures the lane at dut.u_lane0 of the top's bench. Each of the other
# three gets a copy of the design and configuration that names its own instance, and a power
# run of its own in the same workload, the three side by side.
power-lanes: $(BUILD)/rmc_lane/gds.done
	@rm -rf $(POWER_RUNS)
	@mkdir -p $(POWER_RUNS)
	$(PYTHON) scripts/power_instances.py --design designs/rmc_lane.json --config signoff/rmc_lane.toml \
		$(foreach lane,$(POWER_LANES),--instance lane$(lane)=dut.u_lane$(lane)) --out-dir $(POWER_RUNS)
	@pids=; \
	for lane in $(POWER_LANES); do \
		$(SIGNOFF) run $(POWER_RUNS)/rmc_lane_lane$$lane.toml --only power -j $(POWER_THREADS) \
			--out $(POWER_RUNS)/lane$$lane > $(POWER_RUNS)/lane$$lane.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	failed=0; \
	set -- $(POWER_LANES); \
	for pid in $$pids; do \
		lane=$$1; shift; \
		wait $$pid; status=$$?; \
		verdict=$$(grep '^SIGNOFF ' $(POWER_RUNS)/lane$$lane.log | tail -n 1); \
		case "$$status $$verdict" in \
			"0 SIGNOFF PARTIAL"*) ;; \
			*) echo "lane $$lane: signoff exit $$status: $${verdict:-no verdict}"; failed=1; continue;; \
		esac; \
		$(PYTHON) scripts/power_table.py $(POWER_RUNS)/lane$$lane lane \
			--config $(POWER_RUNS)/rmc_lane_lane$$lane.toml --run lane$$lane \
			--csv $(POWER_RUNS)/lane$$lane.csv > $(POWER_RUNS)/lane$$lane.rst || { failed=1; continue; }; \
		tail -n 1 $(POWER_RUNS)/lane$$lane.rst; \
	done; \
	[ $$failed -eq 0 ]

test-power-table:
	$(PYTHON) -m pytest -p no:cacheprovider -q scripts/test_power_table.py
