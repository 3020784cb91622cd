read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set design [$block getName]
set limit $::env(MAX_SLVT_PCT)

# CELL COUNT
# Fill, decap, tap and end-cap cells carry no logic and are left out, and so
# are macros and hardened blocks.
set counts [dict create SL 0 L 0 R 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown $name
    }
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
puts "$design: [dict get $counts SL] SLVT, [dict get $counts L] LVT, [dict get $counts R] RVT cells\
      (no fill, decap, tap or macros)"

if {[llength $unknown]} {
    puts "FAIL $design: [llength $unknown] cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 9]"
    exit 1
}
if {$total == 0} {
    puts "FAIL $design: no standard cells in $::env(INPUT_DB)"
    exit 1
}

# SHARE
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s %s SLVT share %.2f %% of %d cells, at most %s %%" $verdict $design $share $total $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
