# PLACEMENT REPORTS
# One TSV line per failing register with the columns register,
# start_register, slack (ps) and ends (failing bits).
proc write_failing_paths {file_name} {
    report_failing_paths -format tsv -file $file_name
}

# CLOCK TREE
# With pin_latency set to built, a latency set on a register clock pin is
# built into the tree as skew, not timed as ideal.
proc build_clock_tree {max_skew max_slew {pin_latency ideal}} {
    set options {}
    if {$pin_latency eq "built"} {
        lappend options -latency_as_skew
    }
    clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew {*}$options
}

# REPAIR
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Rounds of repair on extracted parasitics, each routed and extracted again.
# A round that leaves timing or the route worse is taken back.
# With gains set to any, a round is routed for any gain, and a narrow miss
# at the end may move the clocks of late registers.
proc repair_extracted_timing {rounds setup_margin hold_margin extract_options route_options {gains needed}} {
    set options {}
    if {$gains eq "any"} {
        lappend options -all_gains
    }
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_options -route_args $route_options {*}$options
}

# ROUTING
# A further detailed_route call on a routed design goes on from the
# violations left only with a time limit.
proc continue_detailed_route {report_file bottom_layer top_layer seconds} {
    detailed_route -output_drc $report_file -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -droute_time_limit $seconds -verbose 1
}

proc count_wiring_faults {} {
    check_wiring
}

# EXTRACTION
# The extractor stops on opens and shorts unless told to keep the result.
proc extract_despite_faults {rules_file} {
    extract_parasitics -ext_model_file $rules_file -allow_connection_faults
}
