# Trencin-QOS top in traffic

# no scan shift
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables and the macros run. The collar select is
# an internal signal, functional outside BIST.
set_case_analysis 0 [get_ports test_mode]

source constraints/trencin_qos/flow.sdc

# Scan inputs
# With scan_en held at 0 every scan flop and every partition takes its D
# input, so a scan input cannot change any register here. The kit's scan
# flops and the partition's timing views keep their SI setup arcs whatever
# SE is, which would time a path from the west edge across the die that
# only shift uses. The shift mode times these ports at 5 ns.
set_false_path -from [get_ports scan_in*]
