source flow/common/libraries.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
source flow/top/clock.tcl
source $::env(LAYOUT_HOOKS)
constrain_tree
read_spef $::env(INPUT_SPEF)

# VIOLATIONS
# Setup at the slow corner, hold at both, and the slew, capacitance and fanout limits, all on the
# extracted parasitics of the routed database.
proc violations {} {
    set counts {}
    foreach corner {slow fast} {
        dict set counts setup_$corner [llength [find_timing_paths -path_delay max -scenes $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]]
        dict set counts hold_$corner [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]]
    }
    dict set counts slew [sta::max_slew_violation_count]
    dict set counts capacitance [sta::max_capacitance_violation_count]
    dict set counts fanout [sta::max_fanout_violation_count]
    return $counts
}

proc figures {stage} {
    set lines {}
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            lappend lines [format "%s_%s_wns_%s_ps %.1f" $stage $name $corner [sta::worst_slack -corner $corner -$side]]
            lappend lines [format "%s_%s_tns_%s_ps %.1f" $stage $name $corner \
                [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    dict for {kind count} [violations] { lappend lines "${stage}_violations_$kind $count" }
    join $lines \n
}

set summary [open $out_dir/eco_summary.rpt w]
set before [violations]
puts $summary [figures before]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set changed 0

# AXI CLOCK
# The routed trees differ from the global routes that balanced the chain in front of axi_clk, so the
# chain is set again on the extracted parasitics: the buffers that the gap calls for, at the delay of
# one stage of the chain, go or come in one step, and their nets are routed.
set crossing [crossing_registers]
set gap [crossing_gap $crossing]
set head [axi_chain_head]
set stage 0.0
if {$head ne "NULL"} {
    set head_out [get_pins [$head getName]/Y]
    set next [lindex [get_pins -of_objects [get_nets -of_objects $head_out] -filter "direction == input"] 0]
    set stage [expr {[pin_arrival $next slow axi_clk] - [pin_arrival [get_pins [$head getName]/A] slow axi_clk]}]
}
set change [expr {$stage > 0 ? int(round($gap / $stage)) : 0}]
puts $summary [format "axi_clk_gap_before_ps %.1f" $gap]
puts $summary "axi_clk_chain_change $change"
if {$change != 0} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    global_route -start_incremental
    if {$change < 0} {
        for {set k 0} {$k < -$change && [axi_chain_head] ne "NULL"} {incr k} {
            remove_buffers [list [[axi_chain_head] getName]]
        }
    } else {
        set port [[ord::get_db_block] findBTerm axi_clk]
        set box [$port getBBox]
        for {set k 0} {$k < $change} {incr k} {
            insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(AXI_DELAY_CELL) \
                -buffer_name axi_clk_delay -net_name axi_clk_delay \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 3.0}]]
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/axi.spef
    read_spef $out_dir/axi.spef
    constrain_tree
    read_spef $out_dir/axi.spef
    set changed 1
}
puts $summary [format "axi_clk_gap_after_ps %.1f" [crossing_gap $crossing]]

# REPAIR
# The routed database is repaired only where something fails or setup at the slow corner lies
# within its margin. Each round changes cells, reroutes the nets that they touch and extracts again,
# and a round that makes things worse is taken back. With nothing changed the stage passes the
# database on as it is.
set failing [tcl::mathop::+ {*}[dict values [violations]]]
set setup_margin $::env(ECO_SETUP_MARGIN)
if {$failing > 0 || [sta::worst_slack -corner slow -max] < $setup_margin} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_extracted_timing $::env(ECO_ROUNDS) $setup_margin $::env(ECO_HOLD_MARGIN) [list -ext_model_file $rules] \
        [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
    set_dont_use $::env(HOLD_CELLS)
    set changed 1
}

if {$changed} {
    drt::check_drc -output_file $out_dir/drc.rpt
    set report [open $out_dir/drc.rpt]
    puts $summary "router_violations [regexp -all -line {^violation type} [read $report]]"
    close $report
    puts $summary "wiring_faults [count_wiring_faults]"

    # The database and DEF are written before extraction, which drops the router's patches.
    write_db $out_dir/scu_top.odb
    write_def $out_dir/scu_top.def
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/scu_top.spef
    read_spef $out_dir/scu_top.spef
    puts $summary [figures after]
} else {
    # Nothing fails, so the database goes on unchanged and its figures stand as the stage's own.
    puts $summary "eco_changed 0"
    puts $summary [figures after]
    write_db $out_dir/scu_top.odb
    write_def $out_dir/scu_top.def
    file copy -force $::env(INPUT_SPEF) $out_dir/scu_top.spef
}

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
write_clock_report $out_dir/clocks.rpt
close $summary
