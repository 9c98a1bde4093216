# Trencin-QOS top in scan shift

# the scan chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/trencin_qos/scan.sdc
