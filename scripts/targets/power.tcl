# DESIGN
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set design [$block getName]

# PARASITICS
# The flow's SPEF when it has one, else an extraction of the routed wires. A
# placement estimate is taken only when asked for, on databases that have no
# wires yet.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef $::env(SPEF_FILE)
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} elseif {[file exists $spef]} {
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {$routed} {
    set spef $::env(WORK_DIR)/$design.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set parasitics "extracted with [file tail $::env(RCX_RULES)]"
} else {
    puts "FAIL $design: no SPEF at $spef and no routed wires in $::env(INPUT_DB)"
    exit 1
}
puts "power $design: parasitics from $parasitics"

# POWER PER RUN AND INSTANCE
# Each activity file sets the same pins, so one run's values replace the
# last run's before the report.
set results [open $::env(RESULT_FILE) w]
puts $results "run\tinstance\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tparasitics"
foreach entry $::env(ACTIVITY_FILES) {
    lassign [split $entry :] run instance activity_file
    source $activity_file
    puts "power $design $run $instance:"
    report_activity_annotation
    set report $::env(WORK_DIR)/$design.$run.$instance.rpt
    report_power -digits 6 > $report
    set handle [open $report]
    set groups {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
            dict set groups $group [dict create internal $internal switching $switching leakage $leakage total $total]
        }
    }
    close $handle
    foreach group {Sequential Combinational Clock Macro} {
        if {![dict exists $groups $group]} {
            puts "FAIL $design $run $instance: no $group line in $report"
            exit 1
        }
    }
    set sums {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
    foreach group {Sequential Combinational Clock} {
        foreach kind {internal switching leakage total} {
            dict set sums $kind [expr {[dict get $sums $kind] + [dict get $groups $group $kind]}]
        }
    }
    puts [format "power %s %s %s: standard cells %.4f mW (macro group %.4f mW left out)" $design $run $instance \
        [expr {1e3 * [dict get $sums total]}] [expr {1e3 * [dict get $groups Macro total]}]]
    puts $results [join [list $run $instance {*}[dict values $sums] $parasitics] \t]
}
close $results
