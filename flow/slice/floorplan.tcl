# DESIGN
source flow/common/libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(STAGE_DIR)/floorplan.rpt w]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 32} {
    error "floorplan: [llength $macros] macros, the slice has 32"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# OUTLINE
# The core holds cells and macros at 56% and the outline is 1.2 times as high
# as it is wide. A margin of four rows keeps pins and rails apart at the edge.
# Width steps by 0.432 um (8 sites, 9 M5 tracks) and height by 0.064 um (one
# M6 track), so the outline stays on the grids of both levels when mirrored.
set utilization 0.56
set aspect 1.2
set margin 1.08
set row_height 0.27
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width_target [expr {sqrt($core_target / $aspect)}]
set die_width [expr {round(($core_width_target + 2 * $margin) / 0.432) * 0.432}]
set die_height [expr {round($aspect * $die_width / 0.064) * 0.064}]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$die_width - $margin}]
set core_ury [expr {$margin + floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts $report [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.4f" $die_width $die_height \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] [expr {$die_height / $die_width}]]
puts $report [format "utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# MACRO COLUMNS
# A macro has all its pins on its west edge. Two columns stand back to back,
# the west one as placed (pins west) and the east one mirrored (pins east), so
# every pin edge faces a channel. Four such pairs leave five channels: the two
# at the core edges serve one column and the three inside serve two, so they
# are twice as wide. Each column holds four macros, two banks of two, and
# stands against the north edge of the core, which leaves the band along the
# south (spine) edge to the ports and the input pipeline.
#
# The macros block M1 to M4, so over a pair of columns only M6 runs east-west,
# and two thirds of that is the slice's. In slice-route-8 the global route
# found some 1,150 nets over each central pair on M6, against about 1,000 free
# tracks, and overflowed there, up to 151%. A gap of 4.32 um (16 rows) between
# the macros of a column, kept free of rows by the macros' halos, gives each
# pair three east-west passages on M2 and M4: at placement the global route of
# the run with gaps had no gcell short of free tracks, where the one without
# them had 32% of the die over what detailed routing can fill.
set pair_width [expr {2 * $macro_width}]
set channel [expr {(($core_urx - $core_llx) - 4 * $pair_width) / 8.0}]
set gap 4.32
set column_height [expr {4 * $macro_height + 3 * $gap}]
set column_lly [expr {floor(($core_ury - $column_height) / 0.048) * 0.048}]
set band_height [expr {$column_lly - $core_lly}]
if {$channel < 6.0 || $band_height < 20.0} {
    error [format "floorplan: channel %.2f um and south band %.2f um are too small" $channel $band_height]
}
puts $report [format "channels %.2f um at the edges, %.2f um inside; south band %.2f um" \
    $channel [expr {2 * $channel}] $band_height]

# Macros sort by the numbers in their names, bank first, then buffer u.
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
set macros [lsort -command compare_keys $macros]

# Pin side halo for buffers and wires at the pins. The row halo of half a gap
# takes the rows out of the gaps and leaves half a gap at the column ends.
# Each pair's west edge sits 0.270 um past a step of 0.432 um (8 sites, 9 M5
# and 12 M3 tracks), where the M3 and M5 tracks pass clear of the macro pins
# on both pin edges. At other offsets the router's pin wires met the macros'
# M4 supply bars, with shorts and spacing faults along whole columns.
set halo_x 2.16
set halo_y [expr {$gap / 2}]
set index 0
foreach inst $macros {
    set bank [expr {$index / 2}]
    set buffer [expr {$index % 2}]
    set column [expr {$bank / 2}]
    set pair [expr {$column / 2}]
    set row [expr {2 * ($bank % 2) + $buffer}]
    set pair_llx [expr {$core_llx + $channel + $pair * ($pair_width + 2 * $channel)}]
    set pair_llx [expr {round(($pair_llx - 0.270) / 0.432) * 0.432 + 0.270}]
    if {$column % 2 == 0} {
        set x $pair_llx
        set orientation R0
    } else {
        set x [expr {$pair_llx + $macro_width}]
        set orientation MY
    }
    set y [expr {$column_lly + $row * ($macro_height + $gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
    puts $report [format "bank %2d u%d column %d %-3s at %8.3f %8.3f  %s" $bank $buffer $column \
        $orientation $x $y [$inst getName]]
    incr index
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ROUTING LAYERS
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# PORTS
# Every port lies on the south edge, next to the spine. The clock enters at
# the middle of the edge, the rest are spread by the pin placer.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2 \
    -exclude top:* -exclude left:* -exclude right:*

close $report
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
