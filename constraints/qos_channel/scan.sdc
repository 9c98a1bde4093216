# Channel partition under the scan clock, shared by shift and capture

# Every clock gate is open through its test enable and every macro is blocked.
set_case_analysis 1 [get_ports test_mode]

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The payload macros have only a typical view, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every port has half the period on each side, counted from the mean clock
# arrival at the registers. On the early side an input may change 10 ps
# before that arrival and an output holds 20 ps after it, since the top's
# port registers are clocked up to about 30 ps away from a partition's mean.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$core -min -10 [all_inputs -no_clocks]
set_output_delay {*}$core -max 2500 [all_outputs]
set_output_delay {*}$core -min -20 [all_outputs]

# Scan ports
# The top passes scan_in and scan_out straight between its west pins and the
# partitions, with no register of its own, so the outside's half period and
# the top's wires come before the partition. The partition keeps a quarter of
# the period on these ports, which its first and last chain flops need only a
# buffer of.
set_input_delay {*}$core -max 3750 [get_ports scan_in*]
set_output_delay {*}$core -max 3750 [get_ports scan_out*]
