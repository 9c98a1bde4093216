# Channel partition in traffic

# no scan shift
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables and the macros run. The collar select is
# an internal signal, functional outside BIST.
set_case_analysis 0 [get_ports test_mode]

source constraints/qos_channel/flow.sdc
