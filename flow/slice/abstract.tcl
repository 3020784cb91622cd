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

# PINS
set supply_rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE [$bterm getSigType] ;"
    foreach pin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$pin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_rows [list [$box yMin] [$box yMax]]
            }
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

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
