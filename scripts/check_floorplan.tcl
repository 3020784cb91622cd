# Usage: TECH_LEF=.. LEF_FILES=.. DEF_FILE=.. STAGE=floorplan|placed SIGNAL_LAYERS=M2-M6
#        openroad -exit scripts/check_floorplan.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set stage $::env(STAGE)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

puts "check_floorplan: $stage, $::env(DEF_FILE)"

# OUTLINE
set aspect [expr {double([$die dy]) / [$die dx]}]
check [expr {abs($aspect - 1.2) <= 0.006}] [format "aspect height/width %.4f, target 1.2" $aspect]

# UTILIZATION
# Logic cells and macros over the core, without taps and end caps, which come
# after the outline is sized.
set logic_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set logic_area [expr {$logic_area + $area}]
    } elseif {![string match *WELLTAP* [$master getType]] && ![string match ENDCAP* [$master getType]]} {
        lappend cells $inst
        set logic_area [expr {$logic_area + $area}]
    }
}
set utilization [expr {100 * $logic_area / ([um [$core dx]] * [um [$core dy]])}]
if {$stage eq "floorplan"} {
    check [expr {abs($utilization - 56) <= 2}] [format "utilization %.1f %%, target 56 +/- 2" $utilization]
} else {
    puts [format "INFO utilization %.1f %% after placement and repair" $utilization]
}

# MACRO COLUMNS
# 32 macros in eight columns of four. Columns pair back to back: the west one
# unmirrored with its pins on its west edge, the east one mirrored with its
# pins on its east edge, and each pin edge faces a channel of logic.
check [expr {[llength $macros] == 32}] "[llength $macros] macros, target 32"
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
}
set column_xs [lsort -integer [dict keys $columns]]
check [expr {[llength $column_xs] == 8}] "[llength $column_xs] macro columns, target 8"
set column_ok 1
set facing_ok 1
set channel_ok 1
set pin_edges {}
foreach x $column_xs {
    set column [dict get $columns $x]
    if {[llength $column] != 4} {
        set column_ok 0
    }
    set orientations [lsort -unique [lmap inst $column {$inst getOrient}]]
    if {[llength $orientations] != 1} {
        set column_ok 0
    }
    # The pin edge is the side of the column nearest to the macro's pins.
    set inst [lindex $column 0]
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend pin_x [[$iterm getBBox] xMin]
        }
    }
    set pin_x [tcl::mathfunc::min {*}$pin_x]
    set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? "west" : "east"}]
    lappend pin_edges $side
}
check $column_ok "every column holds four macros in one orientation"
for {set pair 0} {$pair < [llength $column_xs] / 2} {incr pair} {
    set west_x [lindex $column_xs [expr {2 * $pair}]]
    set east_x [lindex $column_xs [expr {2 * $pair + 1}]]
    set west [lindex [dict get $columns $west_x] 0]
    set east [lindex [dict get $columns $east_x] 0]
    if {[[$west getBBox] xMax] != $east_x} {
        set facing_ok 0
    }
    if {[lindex $pin_edges [expr {2 * $pair}]] ne "west" || [lindex $pin_edges [expr {2 * $pair + 1}]] ne "east"} {
        set facing_ok 0
    }
    if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY"} {
        set facing_ok 0
    }
}
check $facing_ok "columns stand back to back in pairs (R0 west, MY east) with pin edges outward"

# Channel widths between pin edges, in um, from west to east.
set edges [list [$core xMin]]
for {set pair 0} {$pair < [llength $column_xs] / 2} {incr pair} {
    set west [lindex [dict get $columns [lindex $column_xs [expr {2 * $pair}]]] 0]
    set east [lindex [dict get $columns [lindex $column_xs [expr {2 * $pair + 1}]]] 0]
    lappend edges [[$west getBBox] xMin] [[$east getBBox] xMax]
}
lappend edges [$core xMax]
set channels {}
foreach {left right} $edges {
    lappend channels [format %.2f [um [expr {$right - $left}]]]
}
set narrowest [tcl::mathfunc::min {*}$channels]
check [expr {$narrowest >= 6.0}] "channels at the pin edges $channels um, none under 6"

# Banks: macros sorted by the numbers in their names pair up as u0 and u1 of
# one bank, and both sit in one column.
proc name_key {inst} {
    regexp -all -inline {[0-9]+} [$inst getName]
}
proc compare_keys {a b} {
    foreach x [name_key $a] y [name_key $b] {
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return 0
}
set bank_ok 1
set sorted [lsort -command compare_keys $macros]
foreach {u0 u1} $sorted {
    if {[[$u0 getBBox] xMin] != [[$u1 getBBox] xMin]} {
        set bank_ok 0
    }
}
check $bank_ok "each bank's two macros share a column"

# KEEP-OUTS
# Each macro has a halo, no row runs into it, and after placement no cell
# sits in it.
set halo_ok 1
set keepouts {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
        set halo_ok 0
        continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
check $halo_ok "every macro has a halo on all four sides"
set row_hits 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout $keepouts {
        if {[overlaps $row_box $keepout]} {
            incr row_hits
        }
    }
}
check [expr {$row_hits == 0}] "$row_hits rows reach into a macro halo"
if {$stage eq "placed"} {
    set cell_hits 0
    foreach inst $cells {
        set box [$inst getBBox]
        set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach keepout $keepouts {
            if {[overlaps $cell_box $keepout]} {
                incr cell_hits
            }
        }
    }
    check [expr {$cell_hits == 0}] "$cell_hits cells sit in a macro halo"
}

# PORTS
# Every signal port lies on the south edge, on the vertical pin layers.
set off_edge {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ni {M3 M5}} {
                lappend off_edge [$bterm getName]
            }
        }
    }
}
check [expr {$signal_ports > 0 && [llength $off_edge] == 0}] \
    "$signal_ports signal ports, [llength $off_edge] off the south edge or off M3/M5 [lrange $off_edge 0 4]"

# ROUTING LAYERS
# The signal layers of the flow end at M6, and nothing in the layout lies above.
set m6_level [[$tech findLayer M6] getRoutingLevel]
set top_signal [lindex [split $::env(SIGNAL_LAYERS) -] end]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
check [expr {$top_level > 0 && $top_level <= $m6_level}] "signal layers $::env(SIGNAL_LAYERS) end at or below M6"
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $m6_level} {
                incr high_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $m6_level} {
                incr high_shapes
            }
        }
    }
}
check [expr {$high_shapes == 0}] "$high_shapes supply or pin shapes above M6"

if {$stage eq "placed"} {
    # M6 TRACKS OF THE TOP
    # Every third M6 track, from the first, is blocked for the slice over the
    # whole outline, and no supply strap lies on one of them.
    set m6 [$tech findLayer M6]
    set half_width [expr {[$m6 getWidth] / 2}]
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
        }
    }
    set track_ys [[$block findTrackGrid $m6] getGridY]
    set top_tracks 0
    set missing 0
    set index 0
    foreach y $track_ys {
        if {$index % 3 == 0} {
            incr top_tracks
            if {![dict exists $blocked $y]} {
                incr missing
            }
        }
        incr index
    }
    check [expr {$top_tracks > 0 && $missing == 0}] \
        "$top_tracks of [llength $track_ys] M6 tracks left to the top, $missing of them without a blockage"
    set strap_hits 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m6} {
                    continue
                }
                foreach y [dict keys $blocked] {
                    if {[$box yMin] < $y + $half_width && [$box yMax] > $y - $half_width} {
                        incr strap_hits
                    }
                }
            }
        }
    }
    check [expr {$strap_hits == 0}] "$strap_hits M6 supply shapes on a track of the top"

    # SCAN
    # Every flop is a scan flop, and every scan flop and clock gate takes its
    # test enable from scan_en, through buffers, never from a tie cell.
    set plain 0
    set scan 0
    set tied_enables 0
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[string match DFF* $name]} {
            incr plain
        }
        if {[string match SDF* $name] || [string match ICG* $name]} {
            if {[string match SDF* $name]} {
                incr scan
            }
            set net [[$inst findITerm SE] getNet]
            if {$net eq "NULL"} {
                incr tied_enables
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    incr tied_enables
                }
            }
        }
    }
    check [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain flops without scan"
    check [expr {$tied_enables == 0}] "$tied_enables scan flops or clock gates with a tied test enable"
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
