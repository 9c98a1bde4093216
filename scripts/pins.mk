# Pin list of the top for the hand-off

# The paths are written out rather than taken from HANDOFF, so that the
# include can stand with the others at the head of the Makefile.
PIN_LIST := build/handoff/trencin_qos/pin_list.csv
PIN_LIST_DEF := build/trencin_qos/final.def
PIN_LIST_CASE := build/trencin_qos/pin-list

.PHONY: pin-list pin-list-case

pin-list: $(PIN_LIST)

$(PIN_LIST): scripts/pin_list.py $(PIN_LIST_DEF) | build/handoff/trencin_qos/
	python3 scripts/pin_list.py $(PIN_LIST_DEF) $@

# The list must fail on a copy of the DEF whose req_valid has lost its
# placement. The copy is removed once the case passes, since it is as large
# as the DEF.
pin-list-case: scripts/pin_list.py $(PIN_LIST_DEF) | $(PIN_LIST_CASE)/
	rm -f $(PIN_LIST_CASE)/unplaced.csv
	sed '/^ *- req_valid + NET/,/;/s/ *+ FIXED ( -*[0-9]* -*[0-9]* ) [A-Z]* ;/ ;/' $(PIN_LIST_DEF) > $(PIN_LIST_CASE)/unplaced.def
	! cmp -s $(PIN_LIST_DEF) $(PIN_LIST_CASE)/unplaced.def
	! python3 scripts/pin_list.py $(PIN_LIST_CASE)/unplaced.def $(PIN_LIST_CASE)/unplaced.csv > $(PIN_LIST_CASE)/case.log 2>&1
	cat $(PIN_LIST_CASE)/case.log
	grep -q 'pin req_valid has no placement' $(PIN_LIST_CASE)/case.log
	test ! -e $(PIN_LIST_CASE)/unplaced.csv
	rm -f $(PIN_LIST_CASE)/unplaced.def
	echo "PASS: the pin list fails on the DEF with req_valid unplaced"
