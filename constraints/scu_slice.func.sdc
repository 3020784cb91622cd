# CLOCK
create_clock -name clk -period 689.655 [get_ports clk]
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
# Functional mode holds the scan shift enable low, so the scan flops take D
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every slice port is registered on both sides, and the wire from the top's
# register to the slice pin is part of the 400 ps outside the slice.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set slice_inputs [all_inputs -no_clocks]

# stream, credit, configuration and scan inputs
set_input_delay {*}$outside -max 400 $slice_inputs
set_input_delay {*}$outside -min 30 $slice_inputs

# stream, event, status and scan outputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
