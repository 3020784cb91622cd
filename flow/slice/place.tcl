# DESIGN
source flow/common/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYOUT_HOOKS)

set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
buffer_ports

# ROUTING CAPACITY
# One M6 track in three is the top's and the supply straps take more, which
# the global router's own count of M6 tracks leaves in. The placer's
# routability model and the route stage both count M6 at the share that the
# detailed router can use.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PINS
# A first placement without timing shows where each port's cells go, and the
# pins are then placed along the south edge to meet them.
global_placement -skip_io -density 0.6
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2 \
    -exclude top:* -exclude left:* -exclude right:*

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# TIE CELLS
# Each tie net (the SI pins until the chains are stitched, the macros' write
# masks) gets one tie cell per 6 um square of its loads, about 30 pins, and
# is kept from repair, which would give every pin a tie cell or buffer of its
# own (some 30,000 cells here). Tie outputs have no load limit.
set db [ord::get_db]
set square [expr {round(6.0 * $dbu)}]
set tie_nets {}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_nets [$iterm getNet]
            }
        }
    }
}
set ties 0
foreach tie_net $tie_nets {
    set groups {}
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old_tie [$iterm getInst]
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend groups [list [expr {$x / $square}] [expr {$y / $square}]] [list $iterm $x $y]
    }
    set master [$old_tie getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set output [$mterm getName]
        }
    }
    set base [$tie_net getName]
    odb::dbInst_destroy $old_tie
    odb::dbNet_destroy $tie_net
    set index 0
    dict for {place loads} $groups {
        # A tie cell and its net never share a name, because a Verilog
        # netlist keeps instances and nets in one name space.
        set net [odb::dbNet_create $block ${base}_tie$index]
        set tie [odb::dbInst_create $block $master ${base}_tiecell$index]
        [$tie findITerm $output] connect $net
        lassign [lindex $loads 0] iterm x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
        incr index
        incr ties
    }
}
puts "ties: [llength $tie_nets] nets, $ties tie cells"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Only this step may take SLVT cells, so they land on the paths that miss.
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold_paths.rpt
write_failing_paths $stage_dir/failing_paths.tsv

# MISSES BY UNIT
# Failing registers grouped by the units at both ends of their worst path.
set tsv [open $stage_dir/failing_paths.tsv]
set header [split [gets $tsv] \t]
set end_column [lsearch $header register]
set start_column [lsearch $header start_register]
set slack_column [lsearch $header slack]
set ends_column [lsearch $header ends]
set units {}
while {[gets $tsv line] >= 0} {
    set fields [split $line \t]
    set start [lindex [split [lindex $fields $start_column] /] 0]
    set end [lindex [split [lindex $fields $end_column] /] 0]
    set slack [lindex $fields $slack_column]
    set ends [lindex $fields $ends_column]
    if {[dict exists $units "$start -> $end"]} {
        lassign [dict get $units "$start -> $end"] worst count
        set slack [expr {min($slack, $worst)}]
        set ends [expr {$ends + $count}]
    }
    dict set units "$start -> $end" [list $slack $ends]
}
close $tsv
set by_unit [open $stage_dir/units.rpt w]
foreach row [lsort -real -index 1 [lmap {key value} $units {list $key {*}$value}]] {
    puts $by_unit [format "%-48s worst %8.1f ps  ends %6d" {*}$row]
}
close $by_unit

# FIGURES
set cells 0
set flops 0
set gates 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob [$master getName] {
        SDF* - DFF* { incr flops }
        ICG* { incr gates }
        *_SL { incr slvt }
    }
}
set summary [open $stage_dir/place.rpt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary [format "slvt_cells %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $summary
report_design_area
report_wns
report_tns

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
