source flow/common/libraries.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
source flow/top/clock.tcl
source $::env(LAYOUT_HOOKS)
constrain_tree

proc timing_figures {stage} {
    set figures {}
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            lappend figures [format "%s_%s_wns_%s_ps %.1f" $stage $name $corner [sta::worst_slack -corner $corner -$side]]
            lappend figures [format "%s_%s_tns_%s_ps %.1f" $stage $name $corner \
                [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    join $figures \n
}

# The router's rule check, counted from its report.
proc drc_count {file_name} {
    drt::check_drc -output_file $file_name
    set report [open $file_name]
    set count [regexp -all -line {^violation type} [read $report]]
    close $report
    return $count
}

proc report_paths {stage} {
    global out_dir
    report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
        > $out_dir/${stage}_setup_paths.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $out_dir/${stage}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_electrical.rpt
}
set summary [open $out_dir/route_summary.rpt w]

# LAYERS
# Signals and clocks stay on M2 to M7, and M8 and M9 carry power alone. Over the slices the top has
# the M6 tracks that each slice leaves free and all of M7, which the slice's view already states.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# GLOBAL ROUTE
global_route -guide_file $out_dir/route.guide -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_paths global_route
puts $summary [timing_figures global_route]

# REPAIR ON GLOBAL ROUTES
# The clock trees come out faster on their routes than the placement's estimate, clk more than the
# short axi_clk, so the chain in front of axi_clk is balanced again first.
global_route -start_incremental
balance_axi_clock {estimate_parasitics -global_routing} [[ord::get_db_block] getDbUnitsPerMicron]
constrain_tree
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts $summary [timing_figures global_repair]

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check runs and must find nothing. The
# slice's view has no antenna values either.
set antennas [check_antennas -report_file $out_dir/antenna_global.rpt]
puts $summary "antenna_global $antennas"

# DETAILED ROUTE
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
puts $summary "router_violations [drc_count $out_dir/drc.rpt]"
puts $summary "antenna [check_antennas -report_file $out_dir/antenna.rpt]"
puts $summary "wiring_faults [count_wiring_faults]"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/scu_top.odb
write_def $out_dir/scu_top.def

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/scu_top.spef
read_spef $out_dir/scu_top.spef
report_paths route
puts $summary [timing_figures route]
write_clock_report $out_dir/clocks.rpt
close $summary
