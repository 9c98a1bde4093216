# Trencin-QOS top in scan capture, for hold repair and flat timing. Both
# clocks run in phase here, so ctrl_clk registers clock earlier than in
# traffic and short crossing paths lose hold margin.

# The flops capture their functional inputs with the clock gates held open.
set_case_analysis 0 [get_ports scan_en]

source constraints/trencin_qos/scan.sdc
