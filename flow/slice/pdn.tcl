# DESIGN
source flow/common/libraries.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set core [$block getCoreArea]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M5 STRAPS
# M5 straps step by 4.32 um, so each 8.36 um macro has at least one VDD and
# one VSS strap over its full height of M4 supply bars.
define_pdn_grid -name slice -voltage_domains CORE
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# MACROS
# The macros' supply bars run east-west on M4 under the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.16 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M6 STRAPS AND PINS
# M6 straps are one wire wide and sit on the second of each group of three
# tracks, where the first is the top's. VDD and VSS alternate every 18 tracks
# (1.152 um), since V5 cuts on neighbouring tracks would be too close. pdngen
# builds no V5 via onto a one-track M6 strap (its rule asks for enclosure
# across the wire), so the straps, one VIA56 cut at each crossing with an M5
# strap of the same net, and the supply pins are made here.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set core_urx [$core xMax]
set core_ury [$core yMax]
set m6_pitch [$m6 getPitch]
set m6_half_width [expr {[$m6 getWidth] / 2}]
set m6_strap [expr {[lindex [[$block findTrackGrid $m6] getGridY] 0] + $m6_pitch}]
while {$m6_strap - $m6_half_width < [$core yMin]} {
    set m6_strap [expr {$m6_strap + 3 * $m6_pitch}]
}
set strap_counts {}
foreach net_name {VDD VSS} offset {0 18} sig_type {POWER GROUND} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set m5_straps {}
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
            lappend m5_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType $sig_type
    $bterm setSpecial
    set straps 0
    set cuts 0
    for {set y [expr {$m6_strap + $offset * $m6_pitch}]} {$y + $m6_half_width <= $core_ury} \
        {set y [expr {$y + 36 * $m6_pitch}]} {
        set y1 [expr {$y - $m6_half_width}]
        set y2 [expr {$y + $m6_half_width}]
        set crossings {}
        foreach strap $m5_straps {
            lassign $strap x strap_y1 strap_y2
            if {$y1 >= $strap_y1 && $y2 <= $strap_y2} {
                lappend crossings $x
            }
        }
        # A strap beyond the ends of the M5 straps would float.
        if {[llength $crossings] == 0} {
            continue
        }
        odb::dbSBox_create $swire $m6 [$core xMin] $y1 $core_urx $y2 STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m6 [$core xMin] $y1 $core_urx $y2
        $pin setPlacementStatus FIRM
        foreach x $crossings {
            odb::dbSBox_create $swire $via56 $x $y STRIPE
            incr cuts
        }
        incr straps
    }
    lappend strap_counts "$net_name $straps M6 straps, $cuts V5 cuts"
}
puts [join $strap_counts "; "]

# CONNECTIVITY
# Every cell rail, macro and strap must reach the supply pins.
check_power_grid -net VDD
check_power_grid -net VSS

# M6 TRACKS OF THE TOP
# The top crosses the slice on every third M6 track. Each of these carries a
# routing obstruction of one wire width over the whole outline, so the slice's
# own M6 wires keep to the other two tracks.
set m6_grid [$block findTrackGrid $m6]
set die_width [expr {[[$block getDieArea] xMax]}]
set top_tracks 0
set track_index 0
foreach track_y [$m6_grid getGridY] {
    if {$track_index % 3 == 0} {
        odb::dbObstruction_create $block $m6 0 [expr {$track_y - $m6_half_width}] \
            $die_width [expr {$track_y + $m6_half_width}]
        incr top_tracks
    }
    incr track_index
}
puts "M6 tracks: $track_index, of which $top_tracks are left to the top"

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
