read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(MAX_CHANNEL_UM)

# SLICES
set boxes {}
foreach name $::env(SLICES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        puts "FAIL $design: no placed block $name in $::env(DEF_FILE)"
        exit 1
    }
    dict set boxes $name [$inst getBBox]
}

# CHANNELS
# A channel runs between a west slice and the east slice of its row. Its width
# is the gap between their facing edges, and the two must face each other
# over their whole height.
set failures 0
foreach {west east} $::env(SLICES) {
    set a [dict get $boxes $west]
    set b [dict get $boxes $east]
    set width [expr {double([$b xMin] - [$a xMax]) / $dbu}]
    set overlap [expr {double(min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])) / $dbu}]
    set height [expr {double(max([$a dy], [$b dy])) / $dbu}]
    set ok [expr {$width > 0 && $width <= $limit && abs($overlap - $height) < 1e-3}]
    if {!$ok} { incr failures }
    puts [format "%s %s channel %s to %s %.3f um wide, facing over %.3f of %.3f um, at most %s um" \
        [expr {$ok ? "PASS" : "FAIL"}] $design $west $east $width $overlap $height $limit]
}

# SPINE
# The spine band between the north and south rows holds no channel, and its
# height is reported only.
set north [lrange $::env(SLICES) 0 1]
set south [lrange $::env(SLICES) 2 3]
set spine_low [tcl::mathfunc::max {*}[lmap name $south {[dict get $boxes $name] yMax}]]
set spine_high [tcl::mathfunc::min {*}[lmap name $north {[dict get $boxes $name] yMin}]]
puts [format "%s: spine %.3f um between the slice rows" $design [expr {double($spine_high - $spine_low) / $dbu}]]
exit [expr {$failures ? 1 : 0}]
