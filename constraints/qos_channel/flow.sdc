# Channel partition at speed, as synthesis and layout time it. scan_en and
# test_mode stay free here so that shift paths and gated registers get repaired.

create_clock -name clk -period 833 [get_ports clk]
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
set_input_delay {*}$core -max 416.5 [all_inputs -no_clocks]
set_input_delay {*}$core -min -10 [all_inputs -no_clocks]
set_output_delay {*}$core -max 416.5 [all_outputs]
set_output_delay {*}$core -min -20 [all_outputs]

# Test pins, layout only
# scan_en and test_mode change only while the scan clock runs at 5 ns, and
# every sign-off mode holds them by case analysis. The scan outputs pass an
# AND with scan_en, so the path from scan_en through that gate to scan_out
# would otherwise be timed at 833 ps from pin to pin. Hold repair and the
# shift paths through the scan muxes are kept, since this cuts only the setup
# of paths that start at these two ports.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
