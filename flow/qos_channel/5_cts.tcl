# Channel partition clock tree

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/common/scan.tcl
source flow/common/closure.tcl
source flow/qos_channel/settings.tcl
set_thread_count $::env(THREADS)

read_both_corners $macros
read_db $::env(BUILD)/4_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Port buffers
# Sign-off wants a buffer between every switching port and the logic, and
# placement leaves out the ports that synthesis joined to logic directly.
buffer_ports

# Tree
set detached [detach_macro_clock_pins $macros $macro_clock_pins]
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew \
  -no_inverters
attach_macro_clock_pins $detached
global_connect

# Port budgets from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}[tool_hook hold_repair_options]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_stage_timing
report_threshold_shares

save_stage 5_cts
