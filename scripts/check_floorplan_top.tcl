read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {ok text} {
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
    expr {$value / double($dbu)}
}

# SLICES
# North slices in R0 and south slices mirrored about x (FS in DEF), each in its own corner.
set slices {u_slice_0 {R0 north west} u_slice_1 {R0 north east} u_slice_2 {MX south west} u_slice_3 {MX south east}}
set boxes {}
dict for {name placement} $slices {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        verdict 0 "$name is missing"
        continue
    }
    lassign $placement orient vertical horizontal
    set box [$inst getBBox]
    dict set boxes $name $box
    verdict [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient], expected $orient"
    set at_edge [expr {($vertical eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin])
        && ($horizontal eq "west" ? [$box xMin] - [$die xMin] < $dbu : [$die xMax] - [$box xMax] < $dbu)}]
    verdict $at_edge "$name in the $vertical-$horizontal corner"
}
if {[dict size $boxes] != 4} {
    puts "FAIL floorplan check stopped: slices missing"
    exit 1
}

# CHANNELS
set max_channel $::env(MAX_CHANNEL)
foreach {west east} {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    set gap [um [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
    verdict [expr {$gap > 0 && $gap <= $max_channel}] [format "channel %s-%s %.3f um, at most %s" $west $east $gap $max_channel]
}
set spine_bottom [expr {max([[dict get $boxes u_slice_2] yMax], [[dict get $boxes u_slice_3] yMax])}]
set spine_top [expr {min([[dict get $boxes u_slice_0] yMin], [[dict get $boxes u_slice_1] yMin])}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set channel_low [[dict get $boxes u_slice_0] xMax]
set channel_high [[dict get $boxes u_slice_1] xMin]
puts [format "INFO spine %.3f to %.3f um, channel %.3f to %.3f um" [um $spine_bottom] [um $spine_top] \
    [um $channel_low] [um $channel_high]]

# SPINE MACROS
# Every other block lies in the spine; the first descriptor pair by name against the north slices.
set spine_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "scu_slice"} {
        lappend spine_macros [$inst getName]
    }
}
verdict [expr {[llength $spine_macros] == 4}] "[llength $spine_macros] spine macros, expected 4"
foreach master {fakeram7_64x28 fakeregfile_32x46} {
    set names {}
    foreach name $spine_macros {
        if {[[[$block findInst $name] getMaster] getName] eq $master} { lappend names $name }
    }
    foreach name [lsort $names] half {north south} {
        if {$name eq ""} continue
        set box [[$block findInst $name] getBBox]
        set inside [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
        set side [expr {$half eq "north" ? [$box yMin] > $spine_middle : [$box yMax] < $spine_middle}]
        verdict [expr {$inside && $side}] "$name in the $half half of the spine"
    }
}

# PINS
# Memory side, core clock and reset on the west edge within the spine; clock and reset at the spine
# centre; register bus through the north channel; scan through the south channel.
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        incr pin_count
        if {[regexp {^(mem_|clk$|rst_n$)} $name]} {
            set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
            if {$ok && $name in {clk rst_n}} {
                set ok [expr {abs(([$box yMin] + [$box yMax]) / 2 - $spine_middle) <= 2 * $dbu}]
            }
        } elseif {[regexp {^(s_axi_|axi_clk$|axi_rst_n$)} $name]} {
            set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $channel_low && [$box xMax] <= $channel_high}]
        } elseif {[regexp {^scan_} $name]} {
            set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $channel_low && [$box xMax] <= $channel_high}]
        } else {
            set ok 0
        }
        if {!$ok} { lappend misplaced $name }
    }
}
verdict [expr {$pin_count > 0 && ![llength $misplaced]}] \
    "$pin_count signal pins on their edges; misplaced: [lrange $misplaced 0 9]"

# LAYERS
# Signals stay at or below the top signal layer, and M8 and M9 carry the supplies alone.
set top_signal [lindex [split $::env(SIGNAL_LAYERS) -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set high_signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_signals [$bterm getName] }
        }
    }
}
# Routed signal wires, read from the DEF's NETS section, and special wires of signal nets.
set handle [open $::env(DEF_FILE) r]
set text [read $handle]
close $handle
set nets_start [string first "\nNETS " $text]
if {$nets_start >= 0} {
    set nets_text [string range $text $nets_start [string first "\nEND NETS" $text $nets_start]]
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $nets_text] {
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} { lappend high_signals "wire on $layer" }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_signals [$net getName] }
        }
    }
}
verdict [expr {![llength $high_signals]}] "signals at or below $top_signal; above: [lrange [lsort -unique $high_signals] 0 9]"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
    "supply straps on M8 and M9: [lsort [dict keys $supply_layers]]"

# The top keeps its own M1 to M6 supply wires off the slices.
set over_slices 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] > 6} continue
            dict for {name slice} $boxes {
                if {[$box xMin] < [$slice xMax] && [$box xMax] > [$slice xMin]
                    && [$box yMin] < [$slice yMax] && [$box yMax] > [$slice yMin]} { incr over_slices }
            }
        }
    }
}
verdict [expr {$over_slices == 0}] "$over_slices supply wires of the top on M1 to M6 over the slices"

if {$failures} {
    puts "check_floorplan_top: $failures failed"
    exit 1
}
puts "check_floorplan_top: all passed"
