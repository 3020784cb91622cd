source flow/common/libraries.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

source flow/top/fill.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
# Each count that must be zero is written to the summary, and the stage fails on any of them.
set summary [open $out_dir/final_summary.rpt w]
check_placement -verbose -report_file_name $out_dir/placement.rpt
set checks {}
drt::check_drc -output_file $out_dir/drc.rpt
set report [open $out_dir/drc.rpt]
dict set checks router_violations [regexp -all -line {^violation type} [read $report]]
close $report
dict set checks wiring_faults [count_wiring_faults]
dict set checks antenna [check_antennas -report_file $out_dir/antenna.rpt]
set unplaced 0
set unconnected 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
dict set checks unplaced_instances $unplaced
dict set checks unconnected_supply_pins $unconnected
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $message
        dict set checks grid_$net 1
    } else {
        dict set checks grid_$net 0
    }
}
dict for {name count} $checks { puts $summary "$name $count" }

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
puts $summary "fillers $fillers"
close $summary

# OUTPUTS
write_db $out_dir/scu_top.odb
write_def $out_dir/scu_top.def
write_verilog -remove_cells $::env(FILL_CELLS) $out_dir/scu_top.v

set failed [dict filter $checks value {[1-9]*}]
if {[dict size $failed]} { error "final checks failed: $failed" }
