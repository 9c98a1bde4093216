# Channel partition in scan capture, for hold repair and flat timing

# The flops capture their functional inputs with the clock gates held open.
set_case_analysis 0 [get_ports scan_en]

source constraints/qos_channel/scan.sdc
