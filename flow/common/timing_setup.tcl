# CONSTRAINTS ON A BUILT TREE
# The port budgets count from the mean arrival of the built tree. Scan
# enable is left free, so that shift paths from QN to SI are timed and get
# hold repair. Its own paths are not timed, because each mode holds it
# constant.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Setup at the slow corner and hold at the fast one, written as figures for
# the stage summary.
proc timing_figures {tag} {
    set figures {}
    lappend figures [format "%s_setup_wns_ps %.1f" $tag [sta::worst_slack -max]]
    lappend figures [format "%s_setup_tns_ps %.1f" $tag [sta::total_negative_slack -max]]
    lappend figures [format "%s_hold_wns_ps %.1f" $tag [sta::worst_slack -min]]
    lappend figures [format "%s_hold_tns_ps %.1f" $tag [sta::total_negative_slack -min]]
    return $figures
}

proc report_paths {stage_dir tag} {
    report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
        -digits 1 > $stage_dir/${tag}_setup_paths.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 \
        > $stage_dir/${tag}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${tag}_electrical.rpt
}

# Setup repair alone may take SLVT cells. The other bars of the cell choice
# (weak drives, scan and latch cells) still hold for the SLVT library.
proc repair_setup {margin args} {
    set slvt *_ASAP7_75t_SL
    unset_dont_use $slvt
    set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) $slvt]
    repair_timing -setup -setup_margin $margin {*}$args
    set_dont_use $slvt
}

# Hold repair may take the library's delay cells, which the cell choice bars
# with the other weak drives. One of them does the work of two or three
# buffers on the shift paths from QN to SI and in front of the macros. With
# ends set to missed, the ends that meet the margin are left as they are.
proc repair_hold {margin {ends all}} {
    set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
    unset_dont_use $delay_cells
    if {$ends eq "missed"} {
        repair_hold_misses $margin
    } else {
        repair_timing -hold -hold_margin $margin
    }
    set_dont_use $delay_cells
}
