source flow/common/libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set out_dir $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# OUTLINE
# The slices sit two by two at the corners, and the spine between them holds the top's own logic.
# Its height is set by routing, not by cells. Every memory-side signal crosses the spine's west end
# on M2, M4 or M6: 4,163 read-stream and 4,324 write-stream ports, 8,487 in all with the masks.
# The three layers give 22.2, 20.8 and 15.6 tracks per um once the M2 rail track is left out, and
# the spine's narrow M6 straps take about 5% of M6, so the west end offers about 58 tracks per um,
# or 43 after the quarter that global routing keeps back for detailed routing. At 240 um that is
# 35.4 signals per um before the west-edge registers' own wiring, so SPINE_HEIGHT follows from the
# overflow of the first global route.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster scu_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set channel $::env(CHANNEL_WIDTH)
set spine $::env(SPINE_HEIGHT)

# The die is rounded up to whole sites and row pairs, since the slices must lie inside the rows' area.
set site_width 0.054
set row_pair 0.54
set die_width [expr {ceil((2 * $slice_width + $channel) / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil((2 * $slice_height + $spine) / $row_pair - 1e-6) * $row_pair}]
set spine_bottom $slice_height
set spine_top [expr {$die_height - $slice_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The channels' pins stand on the north and south die edges, so the rows keep 1.08 um clear of
# both edges, or the rails there could not reach a strap past the pins.
set edge_clearance [expr {round(1.08 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $edge_clearance || [$box yMax] > [[$block getDieArea] yMax] - $edge_clearance} {
        odb::dbRow_destroy $row
    }
}

# SLICES
# North slices in R0 and south slices mirrored about x, so that every slice port faces the spine.
set east_x [expr {$die_width - $slice_width}]
place_macro -macro_name u_slice_0 -location [list 0 $spine_top] -orientation R0
place_macro -macro_name u_slice_1 -location [list $east_x $spine_top] -orientation R0
place_macro -macro_name u_slice_2 -location [list 0 0] -orientation MX
place_macro -macro_name u_slice_3 -location [list $east_x 0] -orientation MX

# SPINE MACROS
# Each descriptor pair keeps its address table and queue against its own slices, pins facing west
# towards the drain retime. The pair stands 40 um west of the channel, where the descriptor logic
# gathers the row events of both slices, because an event reads a table word and writes it back
# within one cycle. Names sort by pair, so the first of each kind serves the north slices. The macros
# stand under the slices' stream pins, whose wires pass between them and the slice edge on their way
# west, so MACRO_GAP leaves that passage room for them.
proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort $names]
}
set tables [macros_of fakeram7_64x28]
set queues [macros_of fakeregfile_32x46]
set table_master [[ord::get_db] findMaster fakeram7_64x28]
set queue_master [[ord::get_db] findMaster fakeregfile_32x46]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set macro_spacing 8.0
set macro_gap $::env(MACRO_GAP)
set macro_x [expr {$slice_width - 40.0 - $table_width - $macro_spacing - $queue_width}]
set queue_x [expr {$macro_x + $table_width + $macro_spacing}]
place_macro -macro_name [lindex $tables 0] -orientation R0 \
    -location [list $macro_x [expr {$spine_top - $macro_gap - $table_height}]]
place_macro -macro_name [lindex $queues 0] -orientation R0 \
    -location [list $queue_x [expr {$spine_top - $macro_gap - $queue_height}]]
place_macro -macro_name [lindex $tables 1] -orientation MX \
    -location [list $macro_x [expr {$spine_bottom + $macro_gap}]]
place_macro -macro_name [lindex $queues 1] -orientation MX \
    -location [list $queue_x [expr {$spine_bottom + $macro_gap}]]

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 2 -halo_width_y 2

# PINS
proc bits {name low high} {
    set names {}
    for {set i $low} {$i <= $high} {incr i} { lappend names [format {%s[%d]} $name $i] }
    return $names
}

# Tracks of the given layers within a stretch of one edge, as {position layer}, in database units.
proc edge_slots {layers direction low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slots {}
    foreach name $layers {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
        foreach position [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
            if {$position >= $low * $dbu && $position <= $high * $dbu} { lappend slots [list $position $name] }
        }
    }
    return [lsort -integer -index 0 $slots]
}

# Spreads the pins evenly over the slots, in order, each pin touching the edge. The global router
# overflows where a stretch of the edge fills every track, so pins are never packed tighter than
# their share of the edge.
proc spread_pins {pins slots edge} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set depth {M2 0.038 M3 0.038 M4 0.084 M5 0.084 M6 0.070 M7 0.070}
    set width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
    set count [llength $pins]
    set slot_count [llength $slots]
    if {$slot_count < $count} { error "$count pins for $slot_count tracks on the $edge edge" }
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $slots [expr {int(($k + 0.5) * $slot_count / $count)}]] position layer
        set along [expr {$position / double($dbu)}]
        set half [expr {[dict get $depth $layer] / 2}]
        switch $edge {
            left   { set location [list $half $along]; set size [list [dict get $depth $layer] [dict get $width $layer]] }
            top    { set location [list $along [expr {[$die yMax] / double($dbu) - $half}]]
                     set size [list [dict get $width $layer] [dict get $depth $layer]] }
            bottom { set location [list $along $half]; set size [list [dict get $width $layer] [dict get $depth $layer]] }
        }
        place_pin -pin_name [lindex $pins $k] -layer $layer -location $location -pin_size $size
    }
}

# West edge, north to south: slices 0 and 1, the core clock, reset and read handshake at the spine
# centre, then slices 3 and 2. Each stretch is as long as its share of the pins, and read and write
# bits of one lane sit side by side.
proc slice_ports {slice} {
    set pins {}
    foreach read [bits mem_rd_data [expr {1024 * $slice}] [expr {1024 * $slice + 1023}]] \
            write [bits mem_wr_data [expr {1024 * $slice}] [expr {1024 * $slice + 1023}]] {
        lappend pins $read $write
    }
    lappend pins {*}[bits mem_rd_mask [expr {16 * $slice}] [expr {16 * $slice + 15}]]
    lappend pins {*}[bits mem_wr_mask [expr {16 * $slice}] [expr {16 * $slice + 15}]]
    lappend pins {*}[bits mem_wr_addr [expr {38 * $slice}] [expr {38 * $slice + 37}]]
    lappend pins [format {mem_wr_valid[%d]} $slice] [format {mem_wr_ready[%d]} $slice] [format {mem_wr_last[%d]} $slice]
    return $pins
}
set west_pins [concat [slice_ports 0] [slice_ports 1] {mem_rd_valid mem_rd_ready rst_n clk mem_rd_last} \
    [slice_ports 3] [slice_ports 2]]
spread_pins $west_pins [lreverse [edge_slots {M2 M4 M6} y [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]]] left

# North edge, in the channel between the north slices: the register bus, its clock and reset.
set channel_low [expr {[[[$block findInst u_slice_0] getBBox] xMax] / double($dbu) + 0.5}]
set channel_high [expr {[[[$block findInst u_slice_1] getBBox] xMin] / double($dbu) - 0.5}]
set bus_pins [concat {s_axi_awvalid s_axi_awready} [bits s_axi_awaddr 0 11] {s_axi_wvalid s_axi_wready} \
    [bits s_axi_wdata 0 31] [bits s_axi_wstrb 0 3] {s_axi_bvalid s_axi_bready} [bits s_axi_bresp 0 1] \
    {axi_rst_n axi_clk} {s_axi_arvalid s_axi_arready} [bits s_axi_araddr 0 11] {s_axi_rvalid s_axi_rready} \
    [bits s_axi_rdata 0 31] [bits s_axi_rresp 0 1]]
spread_pins $bus_pins [edge_slots {M3 M5 M7} x $channel_low $channel_high] top

# South edge, in the channel between the south slices: scan.
set scan_pins {scan_en}
foreach scan_input [bits scan_in 0 159] scan_output [bits scan_out 0 159] {
    lappend scan_pins $scan_input $scan_output
}
spread_pins $scan_pins [edge_slots {M3 M5 M7} x $channel_low $channel_high] bottom

# REPORT
set report [open $out_dir/floorplan.rpt w]
set gap [expr {([[[$block findInst u_slice_1] getBBox] xMin] - [[[$block findInst u_slice_0] getBBox] xMax]) / double($dbu)}]
puts $report [format "die %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um, spine %.3f um" \
    $die_width $die_height $slice_width $slice_height $gap [expr {$spine_top - $spine_bottom}]]
foreach inst [lsort [concat u_slice_0 u_slice_1 u_slice_2 u_slice_3 $tables $queues]] {
    set box [[$block findInst $inst] getBBox]
    puts $report [format "%-40s %-4s %9.3f %9.3f %9.3f %9.3f" $inst [[$block findInst $inst] getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

write_db $out_dir/scu_top.odb
write_def $out_dir/scu_top.def
