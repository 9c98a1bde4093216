# Trencin-QOS top under the scan clock, shared by shift and capture

# Every clock gate is open through its test enable and every macro is blocked.
set_case_analysis 1 [get_ports test_mode]

# The outside clock unit drives both clock ports from the scan clock, in
# phase, so ctrl_clk is no divided clock here.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ctrl_clk -period 5000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Every port has half the period on each side, counted from the mean clock
# arrival at the registers of its clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# core ports
set_input_delay {*}$core -max 2500 [get_ports {req_valid req_data* cpl* rsp_ready rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data* cpl* rsp_ready rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 2500 [get_ports {req_ready rsp_valid rsp_data* cmd* scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {req_ready rsp_valid rsp_data* cmd* scan_out*}]

# AXI4-Lite and its reset
set_input_delay {*}$control -max 2500 [get_ports {axil_* ctrl_rst_n} -filter "direction == input"]
set_input_delay {*}$control -min 0 [get_ports {axil_* ctrl_rst_n} -filter "direction == input"]
set_output_delay {*}$control -max 2500 [get_ports axil_* -filter "direction == output"]
set_output_delay {*}$control -min 0 [get_ports axil_* -filter "direction == output"]
