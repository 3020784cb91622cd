# CLOCKS
create_clock -name clk -period 689.655 [get_ports clk]
# axi_clk is clk divided by two outside the block, with rising edges aligned at the pins, so both
# clocks start at time 0 and their crossings are timed as synchronous paths (no clock groups).
create_clock -name axi_clk -period 1379.31 -waveform {0 689.655} [get_ports axi_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The address tables and descriptor queues have a typical view only, so they get 10% instead of 5%,
# and their setup checks 10% more.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram7_64x28 */fakeregfile_32x46}]

# MODE
# Functional mode: every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set memory_inputs [get_ports {mem_rd_valid mem_rd_data[*] mem_rd_mask[*] mem_rd_last mem_wr_ready[*]}]
set memory_outputs [get_ports {mem_rd_ready mem_wr_valid[*] mem_wr_data[*] mem_wr_addr[*] mem_wr_mask[*] mem_wr_last[*]}]
set bus_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# MEMORY SIDE (clk)
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 280 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 280 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# REGISTER BUS (axi_clk)
set bus_outside [at_mean_arrival axi_clk]
set_input_delay {*}$bus_outside -max 620 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 620 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# SCAN PORTS (clk)
# Scan data is ignored while scan_en is 0, but the slices' views still time scan_in, so the ports
# keep a short outside delay here. The shift mode holds them to the shift clock.
set_input_delay {*}$core_outside -max 100 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 100 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
# The wires between the south scan ports and the north slices' scan pins cross the whole die, about
# 570 um, and a slice's clock pin comes its own insertion delay ahead of the mean arrival that the
# ports count from, so these paths cannot meet a core cycle. In this mode they are false for setup,
# and the shift mode times them at the shift clock. The proof of the top against its RTL (make
# prove-top) holds scan_en at 0, where the RTL leaves scan_in unread, so scan_in reaches no other
# output. scan_out has no function while scan_en is 0.
set_false_path -setup -from $scan_inputs -to [get_pins -filter "direction == input" u_slice_*/scan_in[*]]
set_false_path -setup -through [get_pins -filter "direction == output" u_slice_*/scan_out[*]] -to $scan_outputs

# RESETS
# rst_n and axi_rst_n are asserted asynchronously and released through a two-flop synchronizer of
# their own domain, so only the wire to the synchronizer's clear pins is bounded (to a third of a core
# period, which keeps the synchronizer at the port) and the removal check is dropped.
set core_reset_pins [all_registers -clock clk -async_pins]
set_max_delay 230 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_pins
set_false_path -hold -from [get_ports rst_n]
set bus_reset_pins [all_registers -clock axi_clk -async_pins]
set_max_delay 230 -ignore_clock_latency -from [get_ports axi_rst_n] -to $bus_reset_pins
set_false_path -hold -from [get_ports axi_rst_n]
