# DESIGN
source flow/common/libraries.tcl
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design $::env(DESIGN)

# TIMING VIEW
# The top's own cells drive the slice's inputs, so the view is timed from a
# copy of the constraints without set_driving_cell, whose driver would
# otherwise be counted into every arc.
set source [open $::env(SDC_FILE)]
set view_sdc [open $::env(STAGE_DIR)/$design.view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $::env(STAGE_DIR)/$design.view.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
write_timing_model -library_name ${design}_slow $::env(STAGE_DIR)/${design}_slow.lib

# The top balances its own tree to the slice's insertion delay.
set latency [open $::env(STAGE_DIR)/${design}_slow.latency w]
puts $latency [format "clock_insertion_ps %.1f" [mean_clock_arrival clk]]
close $latency

# LAYOUT VIEW
# The slice routes M1 to M5 over its whole area and two M6 tracks in three.
# The third track is free for the top, and so are the supply pins on M6, which
# the top reaches from M7. The layout tool's abstract writer merges the M6 shapes into
# one block, so the view is written here.
proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

set lef [open $::env(STAGE_DIR)/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

# SUPPLY FEEDS
# The slice's current enters each M6 supply strap at its V5 cuts, where the M5
# straps meet it, and nowhere else. A drop analysis at the top draws a block's
# current from the centre of each pin rectangle, so each M6 supply pin is
# written as abutting rectangles, one around each V5 cut from the midpoint to
# the previous cut to the midpoint to the next: the union is the strap, and the
# current is drawn where the slice's grid draws it. Without this, the top read
# each strap's whole current at the slice's middle, 5 um of one-track M6 away
# from the nearest M7 strap (top-signoff-5).
set feeds [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M6"} {
                continue
            }
            set xy [$sbox getViaXY]
            dict lappend feeds [$net getName] $xy
        }
    }
}

# $box_pieces: the x ranges of a supply pin box, cut between its V5 feeds.
proc box_pieces {box points} {
    set xs {}
    foreach point $points {
        lassign $point x y
        if {$y >= [$box yMin] && $y <= [$box yMax] && $x >= [$box xMin] && $x <= [$box xMax]} {
            lappend xs $x
        }
    }
    set xs [lsort -integer -unique $xs]
    set pieces {}
    set low [$box xMin]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set cut [expr {([lindex $xs [expr {$i - 1}]] + [lindex $xs $i]) / 2}]
        lappend pieces [list $low $cut]
        set low $cut
    }
    lappend pieces [list $low [$box xMax]]
    return $pieces
}

# PINS
set supply_rows {}
set supply_pieces 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE [$bterm getSigType] ;"
    foreach pin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            puts $lef "      LAYER $layer ;"
            if {$supply && $layer eq "M6" && [dict exists $feeds [[$bterm getNet] getName]]} {
                set pieces [box_pieces $box [dict get $feeds [[$bterm getNet] getName]]]
            } else {
                set pieces [list [list [$box xMin] [$box xMax]]]
            }
            foreach piece $pieces {
                puts $lef "        RECT [um [lindex $piece 0]] [um [$box yMin]] [um [lindex $piece 1]] [um [$box yMax]] ;"
            }
            if {$supply} {
                lappend supply_rows [list [$box yMin] [$box yMax]]
                incr supply_pieces [llength $pieces]
            }
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}
puts "supply pin rectangles: $supply_pieces"

# OBSTRUCTIONS
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0 0 [um [$die dx]] [um [$die dy]] ;"
}
set m6 [$tech findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
set track_ys [[$block findTrackGrid $m6] getGridY]
puts $lef "    LAYER M6 ;"
set index 0
set stripe {}
foreach y $track_ys {
    set low [expr {$y - $half_width}]
    set high [expr {$y + $half_width}]
    set supply 0
    foreach row $supply_rows {
        if {$low < [lindex $row 1] && $high > [lindex $row 0]} {
            set supply 1
        }
    }
    # A stripe runs over the slice's neighbouring tracks and stops at the
    # top's track and at each supply pin.
    if {$index % 3 == 0 || $supply} {
        if {$stripe ne ""} {
            puts $lef "      RECT 0 [um [lindex $stripe 0]] [um [$die dx]] [um [lindex $stripe 1]] ;"
            set stripe {}
        }
    } elseif {$stripe eq ""} {
        set stripe [list $low $high]
    } else {
        lset stripe 1 $high
    }
    incr index
}
if {$stripe ne ""} {
    puts $lef "      RECT 0 [um [lindex $stripe 0]] [um [$die dx]] [um [lindex $stripe 1]] ;"
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
