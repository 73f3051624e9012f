# EQUIVALENCE
# The synthesized netlist is proved whole. The placed netlist is proved in functional mode,
# with scan_en held at 0 and the scan outputs taken off both sides, because the layout
# stitches the chains.
EQUIV_WALL := 1200
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_SCAN_HOLD := scan_en=0

equiv_libs = $(SLOW_LIBS) $(call sram_slow,$(MACROS_$(1))) \
	$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)_slow.lib)
# $(1) level, $(2) folder, $(3) outputs that the netlist lacks
equiv_reference = $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(call equiv_libs,$(1))) \
	$(addprefix --blackbox ,$(BLOCKS_$(1))) $(addprefix --remove-port ,$(3)) \
	--findings $(2)/findings.txt -o $(2)/in/ref.v $(call level_files,$(1))
# $(1) level, $(2) folder, $(3) held inputs
equiv_job = $(PYTHON) tools/equiv_job.py --design designs/$(1).json --folder $(2) \
	--libs $(call equiv_libs,$(1)) $(if $(3),--hold $(3)) --wall $(EQUIV_WALL) --threads $(THREADS)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with the inputs in in/.
# $(1) folder
equiv_run = (cd "$$(realpath $(1))" && $(call equiv_command,job.yaml) > eqcheck.log 2>&1)

# $(1) level
define equiv_rules

$(BUILD)/$(1)/equiv/synth.hash: $(BUILD)/$(1)/synth.done FORCE
	$$(call update_stamp,$$@,$(BUILD)/$(1)/synth.hash $(BUILD)/$(1)/synth/$(1).v tools/equiv.mk tools/equiv_job.py,\
		$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_WALL))

$(BUILD)/$(1)/equiv/synth.done: $(BUILD)/$(1)/equiv/synth.hash
	@echo "equivalence of $(1): synthesized netlist"
	@rm -rf $(BUILD)/$(1)/equiv/synth
	@mkdir -p $(BUILD)/$(1)/equiv/synth/in
	@$$(call equiv_reference,$(1),$(BUILD)/$(1)/equiv/synth,) > $(BUILD)/$(1)/equiv/synth/ref.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/equiv/synth/ref.log; exit 1; }
	@cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/equiv/synth/in/net.v
	@$$(call equiv_job,$(1),$(BUILD)/$(1)/equiv/synth,)
	@$$(call equiv_run,$(BUILD)/$(1)/equiv/synth) || { tail -5 $(BUILD)/$(1)/equiv/synth/eqcheck.log; exit 1; }
	@grep -h "Verdict" $(BUILD)/$(1)/equiv/synth/eqcheck.log
	@touch $$@

$(BUILD)/$(1)/equiv/place.hash: $(BUILD)/$(1)/place.done FORCE
	$$(call update_stamp,$$@,$(BUILD)/$(1)/place.hash flow/scripts/equiv_netlist.tcl tools/equiv.mk tools/equiv_job.py,\
		$(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION) $(EQUIV_WALL))

$(BUILD)/$(1)/equiv/place.done: $(BUILD)/$(1)/equiv/place.hash
	@echo "equivalence of $(1): placed netlist"
	@rm -rf $(BUILD)/$(1)/equiv/place
	@mkdir -p $(BUILD)/$(1)/equiv/place/in
	@$$(call equiv_reference,$(1),$(BUILD)/$(1)/equiv/place,$(EQUIV_SCAN_OUTPUTS)) \
		> $(BUILD)/$(1)/equiv/place/ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/equiv/place/ref.log; exit 1; }
	@env NETLIST_DB=$(call results,$(1))/3_place.odb NETLIST_OUT=$(BUILD)/$(1)/equiv/place/in/net.v \
		NETLIST_DROP="$(addsuffix *,$(EQUIV_SCAN_OUTPUTS))" NETLIST_SPARES="spare_*" \
		$(PNR_EXE) -exit flow/scripts/equiv_netlist.tcl > $(BUILD)/$(1)/equiv/place/netlist.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/equiv/place/netlist.log; exit 1; }
	@$$(call equiv_job,$(1),$(BUILD)/$(1)/equiv/place,$(EQUIV_SCAN_HOLD))
	@$$(call equiv_run,$(BUILD)/$(1)/equiv/place) || { tail -5 $(BUILD)/$(1)/equiv/place/eqcheck.log; exit 1; }
	@grep -h "Verdict" $(BUILD)/$(1)/equiv/place/eqcheck.log
	@touch $$@

.PHONY: equiv-$(1) test-equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/equiv/synth.done $(BUILD)/$(1)/equiv/place.done

# The proof must fail on a copy of the synthesized netlist with one inverter made a buffer.
test-equiv-$(1): $(BUILD)/$(1)/equiv/synth.done
	@rm -rf $(BUILD)/$(1)/equiv/broken
	@mkdir -p $(BUILD)/$(1)/equiv/broken/in
	@cp $(BUILD)/$(1)/equiv/synth/in/ref.v $(BUILD)/$(1)/equiv/synth/in/ref.v.boxes $(BUILD)/$(1)/equiv/broken/in/
	@sed '0,/INVx1_ASAP7_75t_R /s//BUFx2_ASAP7_75t_R /' $(BUILD)/$(1)/equiv/synth/in/net.v \
		> $(BUILD)/$(1)/equiv/broken/in/net.v
	@! cmp -s $(BUILD)/$(1)/equiv/synth/in/net.v $(BUILD)/$(1)/equiv/broken/in/net.v \
		|| { echo "no INVx1_ASAP7_75t_R in the netlist of $(1) to break"; exit 1; }
	@$$(call equiv_job,$(1),$(BUILD)/$(1)/equiv/broken,)
	@$$(call equiv_run,$(BUILD)/$(1)/equiv/broken); status=$$$$?; \
		grep -h "Verdict" $(BUILD)/$(1)/equiv/broken/eqcheck.log; \
		if [ $$$$status -eq 1 ] && grep -q "NOT-EQUIVALENT" $(BUILD)/$(1)/equiv/broken/eqcheck.log; then \
			echo "broken netlist of $(1) is caught"; \
		else echo "broken netlist of $(1) is not caught (exit $$$$status)"; exit 1; fi

endef
