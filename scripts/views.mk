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

# Arcs of every port in the views of both levels
# Each input but a clock needs setup and hold, each output a clock-to-output
# arc. The integration notes (Partition timing views) list the ports that may
# have fewer. The case removes the setup arcs of one top scan input from a
# copy of the top's slow view, and passes only if the check then fails on
# exactly that port.
ARCS_CHECK := build/trencin_qos/view-arcs
ARCS_CASE := tests/cases/view_setup_removed.py
arcs_views_qos_channel := $(foreach corner,ss tt ff,$(VIEWS_LEVEL)/abstract/qos_channel_$(corner).lib)
arcs_views_trencin_qos := $(foreach corner,ss tt ff,build/trencin_qos/abstract/trencin_qos_$(corner).lib)
arcs_qos_channel := --no-setup scan_en,test_mode --no-arcs 'cfg_data[15:6],cmd_data[47:31]'
arcs_trencin_qos := --no-arcs 'axil_araddr[1:0],axil_awaddr[1:0],req_data[79:76],axil_wstrb[3:0],rsp_data[39:34],cmd0_data[47:31],cmd1_data[47:31],cmd2_data[47:31],cmd3_data[47:31]'

.PHONY: check-view-arcs check-view-arcs-case

check-view-arcs: scripts/check_view_arcs.py $(arcs_views_qos_channel) $(arcs_views_trencin_qos) | $(ARCS_CHECK)/
	python3 scripts/check_view_arcs.py $(ARCS_CHECK)/qos_channel.txt $(arcs_views_qos_channel) $(arcs_qos_channel)
	python3 scripts/check_view_arcs.py $(ARCS_CHECK)/trencin_qos.txt $(arcs_views_trencin_qos) $(arcs_trencin_qos)

check-view-arcs-case: scripts/check_view_arcs.py $(ARCS_CASE) build/trencin_qos/abstract/trencin_qos_ss.lib | $(ARCS_CHECK)/case/
	python3 $(ARCS_CASE) build/trencin_qos/abstract/trencin_qos_ss.lib $(ARCS_CHECK)/case/trencin_qos_ss.lib 'scan_in[5]'
	! python3 scripts/check_view_arcs.py $(ARCS_CHECK)/case/summary.txt $(ARCS_CHECK)/case/trencin_qos_ss.lib \
	  $(arcs_trencin_qos) > $(ARCS_CHECK)/case/check.log 2>&1
	grep '^FAIL' $(ARCS_CHECK)/case/summary.txt
	test "$$(grep -c '^FAIL .*: scan_in\[5\] should have setup and hold, has hold_rising$$' $(ARCS_CHECK)/case/summary.txt)" -eq 1
	test "$$(grep -c '^FAIL .*: ' $(ARCS_CHECK)/case/summary.txt)" -eq 1
	echo "PASS: the check fails on the view with one scan input's setup arcs removed"
