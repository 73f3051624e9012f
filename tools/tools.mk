# SYNTHESIS
SYNTH_EXE := $(shell command -v gatesyn)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
# $(1) run record
synth_command = $(SYNTH_EXE) --run-record $(1) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# Given to the flow as OPENROAD_EXE; it takes OpenROAD's Tcl and the flow's hooks.
PNR_EXE := $(shell command -v laypnr)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
# Settings of the router's own, sourced by the flow once the netlist is read.
PNR_SETTINGS := tools/pnr_settings.tcl
PNR_FLOW_VARS := PRE_FLOORPLAN_TCL=$(CURDIR)/$(PNR_SETTINGS)
# The hold repair on the routed layout pads only the ends that miss its margin. By default the
# router's repair also pads ends that already meet it (1,645 buffers for 103 failing ends).
PNR_ROUTE_HOLD_ARGS := -hold_missed_only

# SIMULATION
SIM_EXE := $(shell command -v poppy)
SIM_VERSION := $(shell poppy --version 2>/dev/null)
# $(1) file list, $(2) top, $(3) seed
sim_command = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3)
# Four states, with every register and memory starting unknown.
# $(1) file list, $(2) top, $(3) seed, $(4) threads
sim_four_state_command = $(call sim_command,$(1),$(2),$(3)) --timescale 1ns/1ps \
	--threads $(4) --build-threads $(4)
# Netlists run on the kit's cell models, with their timing blocks left out.
sim_gate_command = $(call sim_four_state_command,$(1),$(2),$(3),$(4)) -nospecify

# EQUIVALENCE
EQUIV_EXE := $(shell command -v eqcheck)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
# $(1) job file
equiv_command = $(EQUIV_EXE) --config $(1)

TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION) / $(SIM_VERSION) / $(EQUIV_VERSION)

# A random start state of every register and memory of one module.
# $(1) seed, $(2) module
sim_random_start = --two-state=random:$(1) --two-state-module $(2)
