read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# OUTLINE WIDENED
# The die grows by 30% to the east, and every row is continued into the new
# part, so the core grows with it.
if {$::env(FAULT) eq "outline"} {
    set width [expr {round(1.3 * [$die dx])}]
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
    set count 0
    foreach row [$block getRows] {
        set site [$row getSite]
        set box [$row getBBox]
        set sites [expr {round(0.3 * [$die dx]) / [$site getWidth]}]
        odb::dbRow_create $block extra_row_$count $site [$box xMax] [$box yMin] [$row getOrient] HORIZONTAL \
            $sites [$site getWidth]
        incr count
    }
    puts "targets_bad_def: die widened to [expr {double($width) / $dbu}] um, $count rows added"
}

# SLICES MOVED APART
# The east slices move 20 um further east, and the die with them.
if {$::env(FAULT) eq "channel"} {
    set shift [expr {20 * $dbu}]
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]]
    foreach name {u_slice_1 u_slice_3} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
    }
    puts "targets_bad_def: u_slice_1 and u_slice_3 moved 20 um east"
}

write_def $::env(BAD_DEF)
