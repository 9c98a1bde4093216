# Top level placement

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/common/scan.tcl
source flow/trencin_qos/settings.tcl
set_thread_count $::env(THREADS)

load_stage 3_scan SS $macros
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Timing-driven placement weights nets by slack, but keeps none of the
# buffers and sizes of its own repair passes: on the half-spread placement
# those passes added 6.4% to the top's cell area (run area-1), more than the
# repairs below need once the cells stand. Unlike the partition, the top
# gives no slack away for area, since its crossings and the partitions'
# port budgets need it.
global_placement -timing_driven -density $placement_density -keep_resize_below_overflow 0

# Scan chains
# Stitched by location once the cells have found their places, so that the
# repairs below see the chains' wires.
estimate_parasitics -placement
report_worst_slack -max -digits 1
set lockups [stitch_scan_chains $scan_chains $scan_chain_limit {{ctrl_clk rise} {clk rise}} DLLx1_ASAP7_75t_R $::env(BUILD)/scan_chains.txt]
global_connect
puts "Stitched $scan_chains chains with $lockups lockup latches"

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
report_scan_enable $scan_enable

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_threshold_shares

save_stage 4_place
