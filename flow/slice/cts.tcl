# DESIGN
source flow/common/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYOUT_HOOKS)

set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# Clock wires are estimated as M5, whose resistance is well below the
# platform's clock estimate. The route keeps the trunks on M4 to M6.
set_wire_rc -clock -layer M5

proc count_cells {block} {
    set counts {cells 0 buffers 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        dict incr counts cells
        if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
            dict incr counts buffers
        }
    }
    return $counts
}
set before [count_cells $block]

# MACRO CLOCKS
# The row buffer macros are clocked ahead of the registers. Their inputs
# need 50 ps of hold, about five buffers on each of some 2,500 pins, while
# the paths into them have about 500 ps of setup slack and the paths out of
# them gain what the macros lose. The tree builds the requested latency as
# skew and then drops it from the constraints.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
set macro_clock_pins {}
foreach master [dict keys $macro_masters] {
    lappend macro_clock_pins {*}[get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "is_clock"]
}
puts "macro clock pins: [llength $macro_clock_pins], [llength [dict keys $macro_masters]] macro masters"
set_clock_latency -$::env(MACRO_CLOCK_EARLY) $macro_clock_pins

# CLOCK TREE
# The bound on skew keeps the tree builder from spending skew on timing, and
# the port registers within the sign-off window around the mean arrival.
build_clock_tree $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW) built

set after_tree [count_cells $block]
report_cts -out_file $stage_dir/cts.rpt

source flow/common/timing_setup.tcl
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1 > $stage_dir/latency_before_repair.rpt

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one, in one
# session that holds both.
repair_design
repair_setup $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_paths $stage_dir cts
report_clock_skew -digits 1 > $stage_dir/skew.rpt
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 > $stage_dir/latency_$corner.rpt
}

set after [count_cells $block]
set summary [open $stage_dir/cts_summary.rpt w]
puts $summary "cells [dict get $after cells]"
puts $summary "tree_buffers [expr {[dict get $after_tree buffers] - [dict get $before buffers]}]"
puts $summary "repair_cells [expr {[dict get $after cells] - [dict get $after_tree cells]}]"
foreach corner {slow fast} {
    puts $summary [format "mean_arrival_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
puts $summary [join [timing_figures cts] \n]
close $summary
report_design_area

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
