# Scan capture through the macro bypass, and the scan description

# Both read the routed netlists under SCAN_BUILD, so that a run can work on
# copies while the layout rebuilds build/LEVEL/routed.
SCAN_BUILD ?= build
scan_netlists_qos_channel := $(SCAN_BUILD)/qos_channel/routed/netlist.v
scan_netlists_trencin_qos := $(SCAN_BUILD)/trencin_qos/routed/netlist.v $(SCAN_BUILD)/qos_channel/routed/netlist.v
scan_scripts := scripts/scan_netlist.py scripts/capture_table.py scripts/scan_description.py

# Capture
# Every pattern is shifted in, captured once with scan_en low and test_mode
# high, and shifted out. The top links the partition's netlist, so its run
# covers all 14 macros. The case cuts the read side of one bypass bit of
# u_payload_b in a copy of the partition's netlist, and passes only if the
# run then fails on exactly that bit. The good netlist shows that bit within
# a few patterns, so 40 base patterns are plenty for the case.
CAPTURE_CASE := tests/cases/bypass_path_cut.py
CAPTURE_EXPECT := FAIL macro u_payload_b (fakeregfile_128x64): bypass_q[5] reached no flop of its read side;
capture_run = SIMULATOR="$(SCAN_SIM)" MODELS=build/models/cells.v PLATFORM_DIR=$(PLATFORM_DIR) tests/scan/capture.sh

.PHONY: scan-capture scan-capture-case $(foreach level,$(LEVELS),scan-capture-$(level))

define capture_rules
scan-capture-$1: $(scan_netlists_$1) $(scan_scripts) build/models/cells.v
	$$(capture_run) $1 $(scan_netlists_$1) $(SCAN_BUILD)/$1/capture
endef
$(foreach level,$(LEVELS),$(eval $(call capture_rules,$(level))))

# One level after the other, to keep to four threads
scan-capture: $(scan_netlists_trencin_qos) $(scan_scripts) build/models/cells.v
	status=0; \
	$(capture_run) qos_channel $(scan_netlists_qos_channel) $(SCAN_BUILD)/qos_channel/capture || status=1; \
	$(capture_run) trencin_qos $(scan_netlists_trencin_qos) $(SCAN_BUILD)/trencin_qos/capture || status=1; \
	exit $$status

scan-capture-case: $(scan_netlists_qos_channel) $(scan_scripts) $(CAPTURE_CASE) build/models/cells.v
	CASE=$(CAPTURE_CASE) CASE_EXPECT='$(CAPTURE_EXPECT)' CAPTURE_PLUSARGS=+bases_max=40 \
	  $(capture_run) qos_channel $(scan_netlists_qos_channel) $(SCAN_BUILD)/qos_channel/capture-case

# Description
# Chains, lengths, clock domains, lockup latches and the values of scan_en
# and test_mode, for the hand-off. The case opens one chain in a copy of the
# partition's netlist, and passes only if no description comes out.
DESCRIPTION_CASE := tests/cases/scan_chain_open.py
scan_descriptions := $(foreach level,$(LEVELS),$(SCAN_BUILD)/$(level)/scan/description.txt)

.PHONY: scan-description scan-description-case

scan-description: $(scan_descriptions)

$(SCAN_BUILD)/%/scan/description.txt: $(scan_scripts)
	python3 scripts/scan_description.py $* $(scan_netlists_$*) $@

$(SCAN_BUILD)/qos_channel/scan/description.txt: $(scan_netlists_qos_channel)
$(SCAN_BUILD)/trencin_qos/scan/description.txt: $(scan_netlists_trencin_qos)

scan-description-case: $(scan_netlists_qos_channel) $(scan_scripts) $(DESCRIPTION_CASE)
	mkdir -p $(SCAN_BUILD)/qos_channel/scan/case
	rm -f $(SCAN_BUILD)/qos_channel/scan/case/description.txt
	python3 $(DESCRIPTION_CASE) $(scan_netlists_qos_channel) $(SCAN_BUILD)/qos_channel/scan/case/open.v
	! python3 scripts/scan_description.py qos_channel $(SCAN_BUILD)/qos_channel/scan/case/open.v \
	  $(SCAN_BUILD)/qos_channel/scan/case/description.txt > $(SCAN_BUILD)/qos_channel/scan/case/description.log 2>&1
	grep 'reaches no scan input' $(SCAN_BUILD)/qos_channel/scan/case/description.log
	test ! -e $(SCAN_BUILD)/qos_channel/scan/case/description.txt
	echo "PASS: the description fails on the netlist with an open chain"
