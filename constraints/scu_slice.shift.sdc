# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The row buffer macros have one Liberty view for every corner, so their
# delays take 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode holds the scan enable high: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The chains run from scan_in to scan_out through the slice, and the top's
# chain registers sit on the other side of each port as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set slice_inputs [all_inputs -no_clocks]

# scan_in and every other input
set_input_delay {*}$outside -max 400 $slice_inputs
set_input_delay {*}$outside -min 30 $slice_inputs

# scan_out and every other output
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
