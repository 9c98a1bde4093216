# Channel partition fill and final database

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/common/closure.tcl
source flow/qos_channel/settings.tcl
set_thread_count $::env(THREADS)

load_built_stage 7_eco $macros
file mkdir $::env(BUILD)/reports

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Checks on the final wires
check_antennas
set drc_report $::env(BUILD)/reports/8_final_drc.rpt
drt::check_drc -output_file $drc_report
puts "Router markers: [count_router_markers $drc_report]"
puts "Unrouted nets: [count_unrouted_nets]"

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
save_stage 8_final

extract_stage 8_final
report_design_area
report_stage_timing
report_threshold_shares
