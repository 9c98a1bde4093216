# Memory BIST against macro faults and mode changes

# Netlists of the routed levels, the top's first, and the results folder
BIST_FAULT_NETLISTS ?= build/trencin_qos/routed/netlist.v build/qos_channel/routed/netlist.v
BIST_BUILD ?= build/trencin_qos/bist
bist_faults_run = SIMULATOR="$(BIST_SIM)" MODELS=build/models/cells.v PLATFORM_DIR=$(PLATFORM_DIR) tests/bist/faults.sh

.PHONY: bist-fault-kinds bist-faults bist-faults-case bist-modes bist-modes-case

# March C- of one collar against each fault kind of the macro models, and the
# stand-in Marches of wrong order or background. The second script call feeds
# the checks their bad inputs.
bist-fault-kinds:
	SIMULATOR="$(RESET_SIM)" tests/units/march_faults.sh $(BIST_BUILD)/march-faults
	CASE=1 SIMULATOR="$(RESET_SIM)" tests/units/march_faults.sh $(BIST_BUILD)/march-faults/case

# A run with no fault, each macro faulted alone, then seven at a time
bist-faults: $(BIST_FAULT_NETLISTS) build/models/cells.v
	$(bist_faults_run) $(BIST_FAULT_NETLISTS) $(BIST_BUILD)/bist-faults

# The fail flag of u_cpl_fifo2's collar held at pass in a copy of the top
# netlist, so the run that faults that macro must fail
bist-faults-case: $(BIST_FAULT_NETLISTS) build/models/cells.v
	mkdir -p $(BIST_BUILD)/bist-faults-case
	python3 tests/bist/collar_fail_stuck.py $(firstword $(BIST_FAULT_NETLISTS)) $(BIST_BUILD)/bist-faults-case/top_changed.v u_cpl_fifo2.u_ram
	EXPECT=fail $(bist_faults_run) $(BIST_BUILD)/bist-faults-case/top_changed.v $(lastword $(BIST_FAULT_NETLISTS)) $(BIST_BUILD)/bist-faults-case

# BIST under traffic, aborted, reset and run twice, on the top-level RTL. The
# case runs the same test on copies of the RTL, each broken in one way that a
# check of the test must catch.
bist-modes:
	SIMULATOR="$(RESET_SIM)" tests/bist/modes.sh $(BIST_BUILD)/bist-modes

bist-modes-case:
	CASE=1 SIMULATOR="$(RESET_SIM)" tests/bist/modes.sh $(BIST_BUILD)/bist-modes/case
