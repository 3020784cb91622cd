# DESIGN
source flow/common/libraries.tcl
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/timing_setup.tcl
read_spef $::env(INPUT_SPEF)

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN)
set block [ord::get_db_block]
set summary [open $stage_dir/eco_summary.rpt w]
puts $summary [join [timing_figures before] \n]

# VIOLATIONS
# The stage always runs. It changes the database only where setup, hold,
# slew, capacitance or fanout fail on the extracted parasitics.
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
incr electrical [sta::max_fanout_violation_count]
set setup_fails [expr {[sta::worst_slack -max] < 0}]
set hold_fails [expr {[sta::worst_slack -min] < 0}]
puts $summary "electrical_violations_before $electrical"

# Each net is remembered by its pins and their places, so that the nets that
# a repair touches can be found afterwards.
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

if {$setup_fails || $hold_fails || $electrical > 0} {
    set before [net_signatures $block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # REPAIR
    global_route -start_incremental
    if {$electrical > 0} {
        repair_design
    }
    # Setup is repaired by threshold swaps alone, which keep every cell's
    # size and pins and so every routed wire. Buffering and resizing on the
    # routed slice touched some 18,000 nets and left the router six times the
    # violations that it had started from.
    if {$setup_fails} {
        repair_setup $::env(SETUP_MARGIN) -sequence vt_swap
    }
    repair_hold $::env(ECO_HOLD_MARGIN)

    # LEGALIZATION
    # Cells that the repair left as they were are locked, so that only new
    # and resized cells move and the fewest routed nets are touched.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # TOUCHED NETS
    # A net whose pins changed or moved loses its old wires, and the router
    # routes it again around the wires that stay.
    set after [net_signatures $block]
    set touched 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts $summary "touched_nets $touched"
    global_route -end_incremental

    # DETAILED ROUTE
    detailed_route -output_drc $stage_dir/drc.rpt \
        -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
        -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -verbose 1
    set drc [open $stage_dir/drc.rpt]
    set violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
    puts $summary "router_violations $violations"

    write_db $stage_dir/$design.odb
    write_def $stage_dir/$design.def
    set faults {}
    if {$violations > 0} {
        set faults -allow_connection_faults
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$faults
    write_spef $stage_dir/$design.spef
    read_spef $stage_dir/$design.spef
} else {
    puts $summary "touched_nets 0"
    write_db $stage_dir/$design.odb
    write_def $stage_dir/$design.def
    file copy -force $::env(INPUT_SPEF) $stage_dir/$design.spef
    file copy -force $::env(INPUT_DRC) $stage_dir/drc.rpt
}

# REPORTS
report_paths $stage_dir eco
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
incr electrical [sta::max_fanout_violation_count]
puts $summary "electrical_violations_after $electrical"
puts $summary [join [timing_figures after] \n]
close $summary
