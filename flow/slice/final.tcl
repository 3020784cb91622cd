# DESIGN
source flow/common/libraries.tcl
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/timing_setup.tcl
read_spef $::env(INPUT_SPEF)

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN)
set block [ord::get_db_block]
set summary [open $stage_dir/final.rpt w]

# FILL
# Every gap in the rows gets a decap or filler cell, the largest that fits.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -report_file_name $stage_dir/placement.rpt

# SUPPLIES
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ROUTING CHECK
# The fill cells carry only supply shapes, so the check after fill must find
# exactly what the router left, which is nothing.
drt::check_drc -output_file $stage_dir/drc.rpt
set drc [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts $summary "router_violations $violations"

# FIGURES
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set slvt 0
set fill 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
        incr fill
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    switch -glob [$master getName] {
        BUF* - INV* { incr buffers }
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary "cells $cells"
puts $summary "buffers_inverters $buffers"
puts $summary [format "slvt_cells %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary "fill_cells $fill"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [join [timing_figures final] \n]
foreach corner {slow fast} {
    puts $summary [format "mean_arrival_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $summary
report_paths $stage_dir final

# OUTPUTS
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$design.v
file copy -force $::env(INPUT_SPEF) $stage_dir/$design.spef

if {$violations > 0 && $::env(REQUIRE_CLEAN)} {
    error "$violations router violations after fill, see $stage_dir/drc.rpt"
}
