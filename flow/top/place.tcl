source flow/common/libraries.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The flops take their SDFH twins before placement, so that placement sees their width and pins.
# Swapped after placement, where the chains are stitched, they overflowed the crowded west end of
# the spine. SE joins scan_en once the cells are placed, and SI stays open until stitching, since a
# shared tie or the unbuffered scan_en would only mislead placement. The reset synchronizers keep
# their flops with a clear, which have no twin.
set db [ord::get_db]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive threshold]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    lappend scan_flops $scan_flop
}
global_connect
puts "swapped [llength $scan_flops] flops for their scan twins"

# PORT BUFFERS
# Each switching port meets one buffer, as sign-off's electrical check wants. Without them, 28 ports
# that needed no hold cell reached logic straight (rst_n, axi_rst_n, some mem_rd_mask and s_axi
# address bits). The clock ports are left to the tree.
buffer_ports -inputs -outputs

# Timing repair after the tree took two of the input buffers out again in top-route-4, which left
# s_axi_awvalid and s_axi_wvalid reaching logic straight (top-signoff-2). The buffer behind each
# input port is kept with dont_touch from here on. The output buffers stay free, since the repair
# must size them for the ports' loads: held at BUFx2 they left 239 mem_wr_data paths up to 21.4
# ps short at SS (top-route-5).
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$bterm getIoType] ne "INPUT"} { continue }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "port buffers held: $port_buffers"

# REGISTER PLACEMENT
# The memory-side port registers are packed against the west edge next to their pins, and the
# mid-spine stage is packed in the middle of the spine level with the registers that feed it.
# Both are held while the rest is placed around them, then legalized with everything else.
proc is_register {inst} {
    regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# The register that a port reaches through buffers, or the one that drives it.
proc port_register {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
            if {[is_register $inst]} { return $inst }
            if {[llength [$inst getITerms]] <= 4} {
                if {[$bterm getIoType] eq "INPUT"} {
                    set next [output_net $inst]
                } else {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet] }
                    }
                }
            }
        }
        set net $next
    }
    return NULL
}

proc pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# Rows of the spine by height, with their orientation.
set spine_rows {}
foreach row [$block getRows] {
    dict set spine_rows [[$row getBBox] yMin] [$row getOrient]
}
set row_heights [lsort -integer [dict keys $spine_rows]]
set row_step [expr {[lindex $row_heights 1] - [lindex $row_heights 0]}]

# Packs {instance y} pairs row by row from x_start eastwards, each in the least filled row within
# three rows of its target, and marks them FIRM. Each register takes its width over the fill share,
# which leaves room for the wires that turn at the edge.
proc pack_registers {targets x_start fill_share} {
    upvar #0 spine_rows rows row_step step row_heights heights
    set fill {}
    foreach target [lsort -integer -index 1 $targets] {
        lassign $target inst y
        set home [expr {[lindex $heights 0] + round(double($y - [lindex $heights 0]) / $step - 0.5) * $step}]
        set best ""
        foreach offset {0 -1 1 -2 2 -3 3} {
            set row_y [expr {$home + $offset * $step}]
            if {![dict exists $rows $row_y]} continue
            set x [expr {[dict exists $fill $row_y] ? [dict get $fill $row_y] : $x_start}]
            if {$best eq "" || $x < [lindex $best 1]} { set best [list $row_y $x] }
        }
        if {$best eq ""} continue
        lassign $best row_y x
        $inst setOrient [dict get $rows $row_y]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict set fill $row_y [expr {$x + round([[$inst getMaster] getWidth] / $fill_share)}]
    }
}

set edge_targets {}
set memory_ports 0
foreach bterm [$block getBTerms] {
    if {![regexp {^mem_(rd|wr)_(data|mask|addr)} [$bterm getName]]} continue
    incr memory_ports
    set register [port_register $bterm]
    if {$register ne "NULL"} { lappend edge_targets [list $register [pin_y $bterm]] }
}
# Every register that a port net reaches through buffers and inverters.
proc port_loads {bterm} {
    set registers {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    lappend registers $inst
                } elseif {[llength [$inst getITerms]] <= 4 && [output_net $inst] ne "NULL"} {
                    lappend next [output_net $inst]
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $registers]
}

# The reset synchronizers stand at their reset pins, since only the wire from the pin to their
# clear inputs is bounded.
set core_reset [$block findBTerm rst_n]
foreach register [port_loads $core_reset] {
    lappend edge_targets [list $register [pin_y $core_reset]]
}
set edge_targets [lsort -unique -index 0 $edge_targets]
pack_registers $edge_targets [expr {round(1.0 * $dbu)}] $::env(EDGE_FILL)
puts "placed [llength $edge_targets] port registers for $memory_ports memory-side data ports and rst_n at the west edge"

set bus_reset [$block findBTerm axi_rst_n]
set bus_reset_box [[lindex [$bus_reset getBPins] 0] getBBox]
set bus_targets {}
foreach register [port_loads $bus_reset] {
    lappend bus_targets [list $register [expr {[$bus_reset_box yMin] - round(2.0 * $dbu)}]]
}
pack_registers $bus_targets [expr {[$bus_reset_box xMin] - round(1.0 * $dbu)}] 1.0
puts "placed [llength $bus_targets] axi_rst_n synchronizer registers at the north edge"

# The register that drives a net, through buffers and inverters.
proc source_register {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} { return $inst }
            if {[llength [$inst getITerms]] <= 4} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet] }
                }
            }
        }
        set net $next
    }
    return NULL
}

set edge_y {}
foreach target $edge_targets { dict set edge_y [[lindex $target 0] getName] [lindex $target 1] }
set spine_targets {}
foreach inst [$block getInsts] {
    if {![string match $::env(SPINE_STAGE) [$inst getName]] || ![is_register $inst]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set source [source_register [$data getNet]]
    if {$source ne "NULL" && [dict exists $edge_y [$source getName]]} {
        lappend spine_targets [list $inst [dict get $edge_y [$source getName]]]
    }
}
set spine_targets [lsort -unique -index 0 $spine_targets]
set die_width [[$block getDieArea] xMax]
pack_registers $spine_targets [expr {$die_width / 2 - round(4.0 * $dbu)}] $::env(EDGE_FILL)
puts "placed [llength $spine_targets] mid-spine registers"

# The input split's credit and ready registers take each slice's in_credit, whose pins stand at the
# four inner corners of the slices, up to 370 um apart, and in_credit leaves a slice late in the
# cycle. They are packed at the centre of those pins. Left to the placer in top-route-13, they drifted
# 100 um north of it, and the south slices' credits missed setup by 175 ps.
set credit_x 0
set credit_y 0
set credit_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm in_credit]
    if {$pin eq "NULL"} continue
    lassign [$pin getAvgXY] found x y
    incr credit_x $x
    incr credit_y $y
    incr credit_pins
}
if {$credit_pins != 4} { error "found $credit_pins slice in_credit pins, expected 4" }
set credit_targets {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    foreach pattern $::env(CREDIT_STAGE) {
        if {[string match $pattern [$inst getName]]} { lappend credit_targets [list $inst [expr {$credit_y / 4}]] }
    }
}
if {![llength $credit_targets]} { error "no register matches $::env(CREDIT_STAGE)" }
pack_registers $credit_targets [expr {$credit_x / 4}] $::env(EDGE_FILL)
puts [format "placed %d credit registers at (%.1f, %.1f) um" [llength $credit_targets] \
    [expr {$credit_x / 4.0 / $dbu}] [expr {$credit_y / 4.0 / $dbu}]]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
foreach target [concat $edge_targets $bus_targets $spine_targets $credit_targets] {
    [lindex $target 0] setPlacementStatus PLACED
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
set scan_enable [$block findNet scan_en]
foreach scan_flop $scan_flops {
    [$scan_flop findITerm SE] connect $scan_enable
}

# SIZE
# Utilization counts the top's own cells, taps included, over the rows of the spine and channels.
set cell_count 0
set register_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE"} { incr cell_count }
    if {[is_register $inst]} { incr register_count }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set die [$block getDieArea]
set report [open $out_dir/place.rpt w]
puts $report [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "cells %d (taps and end caps excluded), registers %d" $cell_count $register_count]
puts $report [format "cell area %.1f um2 over %.1f um2 of rows, utilization %.1f %%" \
    $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
close $report

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_design_area

# Worst setup slack between units, named by the instance at the top of each end's hierarchy. The
# worst path of every pair of units goes to setup_units_paths.rpt.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[^/.]+)[/.]} $name -> unit]} { return $unit }
    if {[string first / $name] < 0} { return "(port)" }
    return "(top)"
}
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set key "[unit_of [$path_end startpoint]] -> [unit_of [$path_end pin]]"
    set slack [$path_end slack]
    if {![dict exists $worst $key]} {
        dict set worst $key [list $slack 1 $path_end]
    } else {
        lassign [dict get $worst $key] worst_slack count worst_end
        if {$slack < $worst_slack} { set worst_slack $slack; set worst_end $path_end }
        dict set worst $key [list $worst_slack [incr count] $worst_end]
    }
}
set entries [lsort -real -index 1 [lmap {key value} $worst {list $key [lindex $value 0] {*}[lrange $value 1 end]}]]
set report [open $out_dir/setup_units.rpt w]
puts $report [format "%-50s %10s %10s" "start unit -> end unit" "worst ps" "failing"]
foreach entry $entries {
    lassign $entry key slack count
    puts $report [format "%-50s %10.1f %10d" $key [sta::time_sta_ui $slack] $count]
}
close $report
with_output_to_variable paths {
    foreach entry $entries {
        sta::report_path_end [lindex $entry 3]
    }
}
set report [open $out_dir/setup_units_paths.rpt w]
puts $report $paths
close $report

write_db $out_dir/scu_top.odb
write_def $out_dir/scu_top.def

# CONGESTION
# One global route, only to read the overflow that sets the spine height. scan_en is left out, since
# it gets its buffer tree when the chains are stitched.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt -skip_large_fanout_nets 1000
