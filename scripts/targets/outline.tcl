read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

if {![llength [$block getRows]] || [$core dx] == 0} {
    puts "FAIL $design: no rows in $::env(DEF_FILE)"
    exit 1
}

# AREAS
# Standard cells count without fill, decap, taps and end caps, as the outline
# was sized from the logic alone. The taps are reported on their own.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ni {ENDCAP ENDCAP_PRE ENDCAP_POST}
              && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "%s: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2), rows %.1f um2" $design \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $core_area $row_area]
puts [format "%s: %d cells %.1f um2, %d macros %.1f um2, taps %.1f um2" $design $cells $cell_area $macros \
    $macro_area $tap_area]
if {$cells == 0 || $macros != $::env(MACROS)} {
    puts "FAIL $design: $cells cells and $macros macros in $::env(DEF_FILE), expected $::env(MACROS) macros"
    exit 1
}
set failures 0

# UTILIZATION
# The outline is sized to hold the logic and macros at the planned share of
# the core, and a layout at a lower share has a larger outline than planned.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
set verdict [expr {$utilization >= $::env(UTILIZATION_PCT) ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%s %s utilization %.2f %% (%.2f %% with taps), at least %s %%" $verdict $design $utilization \
    $with_taps $::env(UTILIZATION_PCT)]

# ASPECT
set aspect [expr {double([$die dy]) / [$die dx]}]
set core_aspect [expr {double([$core dy]) / [$core dx]}]
set tolerance $::env(ASPECT_TOLERANCE)
set verdict [expr {abs($aspect - $::env(ASPECT)) <= $tolerance ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%s %s outline width:height 1:%.4f (core 1:%.4f), target 1:%s within %s" $verdict $design $aspect \
    $core_aspect $::env(ASPECT) $tolerance]
exit [expr {$failures ? 1 : 0}]
