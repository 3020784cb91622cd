source flow/common/libraries.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYOUT_HOOKS)

# Clock wires run on M4 to M7, whose resistance is far below the platform's clock estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/top/clock.tcl

proc cell_counts {} {
    set counts {cells 0 buffers 0 delays 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        dict incr counts cells
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} { dict incr counts buffers }
        if {[regexp {^HB} [$master getName]]} { dict incr counts delays }
    }
    return $counts
}
set before [cell_counts]

# MACRO CLOCK PINS
# The tree builder would put the spine macros on a tree of their own, clocked well before the
# registers around them. Their clock pins are taken off before the tree is built and hung on the
# register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_64x28 fakeregfile_32x46}} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "took [llength $sram_pins] SRAM clock pins off their nets"

# CLOCK TREES
# The skew bound keeps every port register within the sign-off window around the mean arrival. The
# slices stay on the clock net, and the tree builder balances their pins against the clock tree
# paths that their models state, so that the top's registers wait for the slices' own trees.
build_clock_tree $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW)
set after_tree [cell_counts]
report_cts -out_file $out_dir/cts.rpt

# The driver of a clock net through buffers and inverters, up to the net that a gate or port drives.
proc tree_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} { return $net }
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq "NULL"} { return $net }
        set net $input
    }
    return $net
}

# The clock net of the register nearest a pin that the given clock net feeds through buffers alone.
proc nearest_register_net {iterm net_name} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        if {[[tree_root [$clock_pin getNet]] getName] ne $net_name} continue
        set best [list $distance [$clock_pin getNet] [$inst getName]]
    }
    if {$best eq ""} { error "no register on $net_name near [[$iterm getInst] getName]" }
    return $best
}

# CONSTRAINTS ON THE TREE
constrain_tree
estimate_parasitics -placement
report_clock_latency -digits 1 > $out_dir/latency_tree.rpt

# SRAM CLOCKS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc parent_of {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} { return NULL }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc iterm_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set top_mean [lindex [arrival_stats [dict get [clock_arrivals] clk slow]] 1]

# An SRAM is due at the top's mean arrival. It gets a clock buffer of its own at its pins, which
# keeps their load off the tree, tapped from the branch of the register tree that serves the
# registers next to it: from their leaf net up, the first net that brings the clock to the pins in
# time. Delay buffers in front of the tap make up the rest.
set macros {}
set macro_nets {}
foreach entry $sram_pins {
    lassign $entry iterm net_name
    dict lappend macros [[$iterm getInst] getName] $iterm
    dict set macro_nets [[$iterm getInst] getName] $net_name
}
dict for {macro iterms} $macros {
    set net_name [dict get $macro_nets $macro]
    set target $top_mean
    set net [lindex [nearest_register_net [lindex $iterms 0] $net_name] 1]
    foreach iterm $iterms { $iterm connect $net }
    set pins [lmap iterm $iterms { iterm_pin $iterm }]
    set name [regsub -all {[^A-Za-z0-9_]} $macro _]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    insert_buffer -load_pins $pins -buffer_cell $::env(MACRO_CLOCK_CELL) -buffer_name ${name}_clock -net_name ${name}_clock \
        -location [list [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]]
    set tap [[driver_of [[lindex $iterms 0] getNet]] getInst]
    set tap_input [$tap findITerm A]
    estimate_parasitics -placement
    set at [pin_arrival [lindex $pins 0] slow clk]
    while {$at > $target + 2.0 && [parent_of $net] ne "NULL"} {
        set net [parent_of $net]
        $tap_input disconnect
        $tap_input connect $net
        estimate_parasitics -placement
        set at [pin_arrival [lindex $pins 0] slow clk]
    }
    lassign [$tap getLocation] tap_x tap_y
    set step 0.0
    set delays 0
    while {$delays < 30 && $target - $at > max(5.0, $step / 2)} {
        insert_buffer -load_pins [list [iterm_pin $tap_input]] -buffer_cell $::env(AXI_DELAY_CELL) \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay \
            -location [list [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}]]
        set tap_input [[[driver_of [$tap_input getNet]] getInst] findITerm A]
        incr delays
        estimate_parasitics -placement
        set next [pin_arrival [lindex $pins 0] slow clk]
        set step [expr {$next - $at}]
        set at $next
    }
    puts [format "%s clock from %s, %d delay buffers, pin %.1f ps against %.1f due, top mean %.1f" \
        $macro [$net getName] $delays $at $target $top_mean]
}

# AXI CLOCK
balance_axi_clock {estimate_parasitics -placement} $dbu

detailed_placement
constrain_tree
estimate_parasitics -placement

report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/tree_hold_paths.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/tree_setup_paths.rpt

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one, in one session that holds both.
# The hold margin is small, because most scan hops come within 10 ps of the hold uncertainty, and a
# margin of 10 ps cost 11,000 more cells on their SI pins. Every input port needs hold padding: its
# budget counts from the clock at a reference register, taken early, against the late clock at the
# port register, and the two share no common path, so 5% on each way of the tree costs a tenth of
# its latency. Hold repair may take the kit's delay cells, which the cell choice bars with the other
# weak cells, to pad each port with a few cells rather than many buffers.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
write_clock_report $out_dir/clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $out_dir/hold_paths.rpt
report_clock_skew -digits 1 > $out_dir/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set after [cell_counts]
set summary [open $out_dir/cts_summary.rpt w]
puts $summary "cells [dict get $after cells]"
puts $summary "tree_buffers [expr {[dict get $after_tree buffers] - [dict get $before buffers]}]"
puts $summary "repair_cells [expr {[dict get $after cells] - [dict get $after_tree cells]}]"
puts $summary "delay_cells [dict get $after delays]"
foreach corner {slow fast} {
    puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -min]]
    puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
    puts $summary [format "hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -corner $corner -min]]
}
close $summary
report_design_area

write_db $out_dir/scu_top.odb
write_def $out_dir/scu_top.def
