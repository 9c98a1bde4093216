# Scan capture through the macro bypass, and the scan description

# Both read the routed netlists under SCAN_BUILD, so that a run can work on
# copies while the layout rebuilds build/LEVEL/routed.
SCAN_BUILD ?= build
scan_netlists_qos_channel := $(SCAN_BUILD)/qos_channel/routed/netlist.v
scan_netlists_trencin_qos := $(SCAN_BUILD)/trencin_qos/routed/netlist.v $(SCAN_BUILD)/qos_channel/routed/netlist.v
scan_scripts := scripts/scan_netlist.py scripts/capture_table.py scripts/scan_description.py

# Capture
# Every pattern is shifted in, captured once with scan_en low and test_mode
# high, and shifted out. The top's run covers its own six macros, with each
# partition instance simulated as a stand-in that keeps the partition's ports
# and chain lengths (scripts/capture_table.py). The partition's eight macros
# at the top are the partition's own netlist, which its run covers.
#
# The top needs far more base patterns than the partition. In capture the
# statistics write back the bypass word plus 64, so the four write data bits
# that fold into bypass bits 14 and 15 of u_bytes_ram cancel, unless the sum
# is forwarded or bits 6 to 15 of the word are all ones. Random loads seldom
# do either, and the top's run first saw both bits at both values after
# 2,007 base patterns. The run ends as soon as every bit has been seen.
CAPTURE_TOP_PLUSARGS := +bases_max=5000

# The cases cut the read side of one bypass bit in a copy of a netlist, and
# pass only if the run then fails on that bit with no other problem of its
# macro. The good partition shows its bit within a few patterns, so 40 base
# patterns are plenty for its case. The top's case also requires the other
# five macros to pass, so it runs to the top's limit.
CAPTURE_CASE := tests/cases/bypass_path_cut.py
CAPTURE_EXPECT := FAIL macro u_payload_b (fakeregfile_128x64): bypass_q[5] reached no flop of its read side;
CAPTURE_TOP_ARGS := --collar u_cpl_fifo1.u_ram --bit 9
CAPTURE_TOP_EXPECT := FAIL macro u_cpl_fifo1.u_ram (fakeregfile_32x46): bypass_q[9] reached no flop of its read side;
capture_run = SIMULATOR="$(SCAN_SIM)" MODELS=build/models/cells.v PLATFORM_DIR=$(PLATFORM_DIR) tests/scan/capture.sh

.PHONY: scan-capture scan-capture-case scan-capture-trencin_qos-case $(foreach level,$(LEVELS),scan-capture-$(level))

scan-capture-qos_channel: $(scan_netlists_qos_channel) $(scan_scripts) build/models/cells.v
	$(capture_run) qos_channel $(scan_netlists_qos_channel) $(SCAN_BUILD)/qos_channel/capture

scan-capture-trencin_qos: $(scan_netlists_trencin_qos) $(scan_scripts) build/models/cells.v
	CAPTURE_PLUSARGS=$(CAPTURE_TOP_PLUSARGS) $(capture_run) trencin_qos $(scan_netlists_trencin_qos) $(SCAN_BUILD)/trencin_qos/capture

# One level after the other, to keep to four threads
scan-capture: $(scan_netlists_trencin_qos) $(scan_scripts) build/models/cells.v
	status=0; \
	$(capture_run) qos_channel $(scan_netlists_qos_channel) $(SCAN_BUILD)/qos_channel/capture || status=1; \
	CAPTURE_PLUSARGS=$(CAPTURE_TOP_PLUSARGS) $(capture_run) trencin_qos $(scan_netlists_trencin_qos) \
	  $(SCAN_BUILD)/trencin_qos/capture || status=1; \
	exit $$status

scan-capture-case: $(scan_netlists_qos_channel) $(scan_scripts) $(CAPTURE_CASE) build/models/cells.v
	CASE=$(CAPTURE_CASE) CASE_EXPECT='$(CAPTURE_EXPECT)' CAPTURE_PLUSARGS=+bases_max=40 \
	  $(capture_run) qos_channel $(scan_netlists_qos_channel) $(SCAN_BUILD)/qos_channel/capture-case

scan-capture-trencin_qos-case: $(scan_netlists_trencin_qos) $(scan_scripts) $(CAPTURE_CASE) build/models/cells.v
	CASE=$(CAPTURE_CASE) CASE_ARGS='$(CAPTURE_TOP_ARGS)' CASE_EXPECT='$(CAPTURE_TOP_EXPECT)' CASE_ALONE=1 \
	  CAPTURE_PLUSARGS=$(CAPTURE_TOP_PLUSARGS) \
	  $(capture_run) trencin_qos $(scan_netlists_trencin_qos) $(SCAN_BUILD)/trencin_qos/capture-case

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
