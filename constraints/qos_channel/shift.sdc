# Channel partition in scan shift

# the scan chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/qos_channel/scan.sdc
