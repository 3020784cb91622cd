# FILL
# Decap cells take the wide gaps and fillers the rest, which keeps the count of fill cells to a
# tenth of what fillers alone need. A decap carries M1 of its own, which can sit too close to a
# routed wire, so every decap that a router marker touches gives way to fillers and the check runs
# again. $out_dir and $block come from the calling stage.
proc marker_boxes {file_name dbu} {
    set boxes {}
    set report [open $file_name]
    foreach line [split [read $report] \n] {
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        }
    }
    close $report
    return $boxes
}

set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set margin [expr {round(0.1 * $dbu)}]
filler_placement $::env(FILL_CELLS)

set removed_decaps 0
for {set round 1} {$round <= 3} {incr round} {
    drt::check_drc -output_file $out_dir/fill_drc_$round.rpt
    set boxes [marker_boxes $out_dir/fill_drc_$round.rpt $dbu]
    puts "fill round $round: [llength $boxes] router markers"
    if {[llength $boxes] == 0} break

    # Decaps by 5 um bins of their lower left corner, since no decap is wider than a bin.
    set bins {}
    foreach inst [$block getInsts] {
        if {![string match DECAP* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] $inst
    }
    set doomed {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {($x0 - $margin) / $bin - 1}]} {$bx <= ($x1 + $margin) / $bin} {incr bx} {
            for {set by [expr {($y0 - $margin) / $bin - 1}]} {$by <= ($y1 + $margin) / $bin} {incr by} {
                if {![dict exists $bins $bx,$by]} continue
                foreach inst [dict get $bins $bx,$by] {
                    set cell [$inst getBBox]
                    if {[$cell xMin] <= $x1 + $margin && [$cell xMax] >= $x0 - $margin
                        && [$cell yMin] <= $y1 + $margin && [$cell yMax] >= $y0 - $margin} {
                        dict set doomed [$inst getName] $inst
                    }
                }
            }
        }
    }
    puts "fill round $round: [dict size $doomed] decaps give way"
    if {[dict size $doomed] == 0} break
    dict for {name inst} $doomed {
        odb::dbInst_destroy $inst
    }
    incr removed_decaps [dict size $doomed]
    filler_placement $::env(GAP_FILL_CELLS)
}
