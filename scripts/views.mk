# Partition timing views against the routed partition

# Each corner's port timing comes from a session of its own on the final
# database and parasitics, and the check compares every arc of the view of
# that corner with it. The bounds are derived in the integration notes. The
# case shifts three arcs of a copy of the slow view past them, and passes only
# if the check then fails on exactly those.
VIEWS_LEVEL := build/qos_channel
VIEWS_CHECK := $(VIEWS_LEVEL)/views-check
VIEWS_CORNERS := ss ff
VIEWS_OPTIMISM := 1
VIEWS_PESSIMISM := 8
VIEWS_CASE := tests/cases/views_arcs_shifted.py

views_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$1)))
views_lib = $(VIEWS_LEVEL)/abstract/qos_channel_$1.lib
views_timing = $(VIEWS_CHECK)/port_timing_$1.tsv
views_inputs = scripts/check_views.py $(foreach corner,$(VIEWS_CORNERS),$(call views_lib,$(corner)) $(call views_timing,$(corner)))
views_runs = $(foreach corner,$(VIEWS_CORNERS),$(call views_corner,$(corner)) $(call views_lib,$(corner)) $(call views_timing,$(corner)))

.PHONY: check-views check-views-case

$(VIEWS_CHECK)/port_timing_%.tsv: $(VIEWS_LEVEL)/8_final.odb scripts/views_timing.tcl constraints/qos_channel/flow.sdc | $(VIEWS_CHECK)/
	test -e $(VIEWS_LEVEL)/8_final.spef
	$(call logged,CORNER=$(call views_corner,$*) DB=$(VIEWS_LEVEL)/8_final.odb SPEF=$(VIEWS_LEVEL)/8_final.spef \
	  SDC=constraints/qos_channel/flow.sdc OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_VIEW) scripts/views_timing.tcl,$(VIEWS_CHECK)/port_timing_$*.log)

check-views: $(views_inputs)
	python3 scripts/check_views.py $(VIEWS_OPTIMISM) $(VIEWS_PESSIMISM) $(VIEWS_CHECK)/summary.txt $(views_runs)

check-views-case: $(views_inputs) $(VIEWS_CASE) | $(VIEWS_CHECK)/case/
	rm -f $(VIEWS_CHECK)/case/summary.txt
	python3 $(VIEWS_CASE) $(call views_lib,ss) $(VIEWS_CHECK)/case/qos_channel_ss.lib
	! python3 scripts/check_views.py $(VIEWS_OPTIMISM) $(VIEWS_PESSIMISM) $(VIEWS_CHECK)/case/summary.txt \
	  SS $(VIEWS_CHECK)/case/qos_channel_ss.lib $(call views_timing,ss) > $(VIEWS_CHECK)/case/check.log 2>&1
	grep '^FAIL' $(VIEWS_CHECK)/case/summary.txt
	test "$$(grep -c '^FAIL SS: early .* of cmd_valid .* optimistic$$' $(VIEWS_CHECK)/case/summary.txt)" -eq 4
	test "$$(grep -c '^FAIL SS: hold .* of req_valid .* optimistic$$' $(VIEWS_CHECK)/case/summary.txt)" -eq 2
	test "$$(grep -c '^FAIL SS: setup .* of cpl_valid .* pessimistic$$' $(VIEWS_CHECK)/case/summary.txt)" -eq 2
	test "$$(grep -c '^FAIL SS' $(VIEWS_CHECK)/case/summary.txt)" -eq 8
	echo "PASS: the check fails on the view with three arcs shifted past its bounds"
