source flow/common/libraries.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the spine and the channels, and are cut away over the slices, which
# own M1 to M6 there. M6 straps are narrow because the memory-side streams leave the spine's west
# end on M6 too. M5 repeats every 5.4 um so that every spine macro gets a pair of straps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 0.096 -pitch 10.8 -offset 1.0

# M7 crosses the slices and meets their M6 supply pins, and the spine's M6 straps. It runs to the
# die's edges: a strap that ended on the slices' outermost supply pin left the pads of the narrower
# vias there (where a pin's rectangles meet under the strap) jutting past its end, and the router's
# checker found six M7 shapes that were not rectangles.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 -extend_to_boundary

# M8 and M9 carry power alone, from the bumps over the whole die. M8 alternates the rails every
# 2.5 um, because it spreads each bump column's current over the 100 um to the next column of its
# rail. Straps that run the width of the die need 1 um between them, so they are 1.5 um wide.
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0 -starts_with POWER

# The bumps stand on one 50 um grid, centred on the die in x (x = 17.95 + 50n, y = 25 + 50m), and
# the rail alternates by column, VDD in the even ones. A column then holds one rail, so its M9
# straps run unbroken under it. M9 is at most 2 um wide, so five straps at a 4 um pitch fill each
# 20 um bump.
set strap_width 1.6
foreach {net column} {VDD 17.95 VSS 67.95} {
    foreach shift {-8.0 -4.0 0.0 4.0 8.0} {
        add_pdn_stripe -grid top -layer M9 -nets $net -width $strap_width -pitch 100.0 \
            -offset [expr {$column + $shift}]
    }
}

# Vias between M6 and M7 are spread to a 78 nm cut pitch, and between M8 and M9 to 114 nm, because
# the generator's default cut spacing on those layers breaks the kit's via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# A slice's supply pins are its M6 straps across its whole area, joined from the top's M7.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells scu_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# SPINE MACROS
# The address tables and descriptor queues bring M4 supply bars, which the core M5 straps cross.
define_pdn_grid -name spine_macro -voltage_domains CORE -macro -cells {fakeram7_64x28 fakeregfile_32x46} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid spine_macro -layers {M4 M5}

# The pins on the die edges are placed already. Blockages over their shapes keep rails and straps
# away from them while the grid is built, and are removed afterwards.
set block [ord::get_db_block]
set keepouts {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend keepouts [odb::dbObstruction_create $block [$box getTechLayer] \
                [expr {[$box xMin] - 100}] [expr {[$box yMin] - 100}] [expr {[$box xMax] + 100}] [expr {[$box yMax] + 100}]]
        }
    }
}

# The memory-side port registers in the spine's first 42 um draw as much current per area as a
# slice. Their rails get every pair of M5 straps, as the rest of the spine does. With only every
# second pair there (top-route-10's grid), sign-off's drop reached 17.4 mV on VSS there against the
# top's 13.3 mV, and the global route overflowed more (2,130 tracks against 1,290 with every pair).
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/scu_top.odb
write_def $out_dir/scu_top.def
