# DESIGN
source flow/common/libraries.tcl
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)

# TIMING VIEW
# One corner is loaded in this session, because with several loaded the fast
# view takes the slow clock-to-output. The view is timed from the copy of the
# constraints without set_driving_cell that the abstract stage writes, since
# the top's own cells drive the slice's inputs.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
write_timing_model -library_name ${design}_${corner} $::env(STAGE_DIR)/${design}_${corner}.lib

set latency [open $::env(STAGE_DIR)/${design}_${corner}.latency w]
puts $latency [format "clock_insertion_ps %.1f" [mean_clock_arrival clk]]
close $latency
