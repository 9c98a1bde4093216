# Trencin-QOS top at speed, as synthesis and layout time it. scan_en and
# test_mode stay free here so that shift paths and gated registers get repaired.

create_clock -name clk -period 833 [get_ports clk]

# ctrl_clk is clk divided by two outside the block, rising on every second
# rising edge of clk. We assume, as the integration notes do, that the
# divider's clock-to-output puts ctrl_clk 0 to 60 ps behind clk at the pins.
create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 2 [get_ports ctrl_clk]

# The divider's 60 ps go to the crossings as uncertainty between the two
# clocks, on hold into ctrl_clk and on setup out of it, where a late ctrl_clk
# hurts. A source latency on ctrl_clk would replace the latency that sign-off
# measures, and would charge paths within ctrl_clk for a delay that their
# launch and capture share.
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 25 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 68 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 85 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 8 -from [get_clocks ctrl_clk] -to [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The FIFO and statistics macros have only a typical view, so their delays
# take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at the registers. Ports that
# the specification gives no budget have half of their clock's period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# requests
set_input_delay {*}$core -max 330 [get_ports {req_valid req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data*}]

# completions
set_input_delay {*}$core -max 300 [get_ports cpl*]
set_input_delay {*}$core -min 0 [get_ports cpl*]

# responses
set_output_delay {*}$core -max 375 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$core -min 0 [get_ports {rsp_valid rsp_data*}]

# DRAM commands
set_output_delay {*}$core -max 415 [get_ports cmd*]
set_output_delay {*}$core -min 0 [get_ports cmd*]

# AXI4-Lite
set_input_delay {*}$control -max 750 [get_ports axil_* -filter "direction == input"]
set_input_delay {*}$control -min 0 [get_ports axil_* -filter "direction == input"]
set_output_delay {*}$control -max 750 [get_ports axil_* -filter "direction == output"]
set_output_delay {*}$control -min 0 [get_ports axil_* -filter "direction == output"]

# ready, resets and test
set_input_delay {*}$core -max 416.5 [get_ports {rsp_ready rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rsp_ready rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 416.5 [get_ports {req_ready scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {req_ready scan_out*}]
set_input_delay {*}$control -max 833 [get_ports ctrl_rst_n]
set_input_delay {*}$control -min 0 [get_ports ctrl_rst_n]

# Test pins, layout only
# scan_en and test_mode change only while the scan clock runs at 5 ns, and
# every sign-off mode holds them by case analysis, so no mode times a path
# from these ports. Timed at 833 ps across the die they only made the flow
# buffer the strip for paths that never switch at speed. The scan inputs and
# outputs carry data only in shift, where sign-off times them at 5 ns, and the
# outputs pass an AND with scan_en. Hold repair and the shift paths through
# the scan muxes are kept, since this cuts only the setup of paths that start
# or end at these ports. The bench holds scan_en and test_mode at 0.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
  set_false_path -setup -to [get_ports scan_out*]
}
