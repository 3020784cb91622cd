set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first file sets the units (ps, fF), so the macro views come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SOURCES
set rtl_options {}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
    lappend rtl_options -parameter $parameter
}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
    lappend rtl_options -blackbox $box
}
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)

# STRUCTURE
# Units above the size floor stay modules, so that cells and paths can be told
# apart by unit, while logic still moves across their borders.
if {[info exists ::env(SYNTH_KEEP_MIN_SIZE)]} {
    set_keep_hierarchy -all -across -min_size $::env(SYNTH_KEEP_MIN_SIZE)
}

# REGISTERS
# Registers keep the names and polarity of the RTL, also where two are equal
# or constant from reset, so that sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LAYOUT MARGIN
# Synthesis aims at a share of the period, which leaves room for what
# placement adds beyond its estimate (detours, port buffers, scan flops). At
# the full period it built the 32-bit range compares as ripple chains.
if {[info exists ::env(SYNTH_AIM)]} {
    set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}

# CLOCK GATES
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# BUILD
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out_dir/stages

# REPORTS AND NETLIST
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$design.v
