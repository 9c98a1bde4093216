# Trencin-QOS top during memory BIST

# no scan shift
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables and the macros run. The BIST controller
# drives the collar select, which is internal.
set_case_analysis 0 [get_ports test_mode]

source constraints/trencin_qos/flow.sdc
