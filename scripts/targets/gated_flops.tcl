read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set design [$block getName]
set limit $::env(MIN_GATED_PCT)

proc is_flop {master} {
    regexp {^(DFF|SDF)} [$master getName]
}

proc is_clock_gate {master} {
    regexp {^ICG} [$master getName]
}

# Buffers and inverters of the clock tree, the port buffers and hold buffers.
proc is_repeater {master} {
    regexp {^(BUF|INV|CKINV|CKBUF|HB[0-9])} [$master getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# CLOCK TRACE
# Each clock net is walked from its port through repeaters. A clock gate's
# output starts a gated branch, and every flop clock pin on the way takes the
# state of its branch.
set gated [dict create]
set queue {}
foreach port $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL $design: clock port $port not found in $::env(INPUT_DB)"
        exit 1
    }
    lappend queue [list [$bterm getNet] 0]
}
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net behind_gate
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $master] && $pin eq "CLK"} {
            dict set gated [$inst getName] $behind_gate
        } elseif {[is_clock_gate $master] && $pin eq "CLK"} {
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend queue [list $next 1] }
        } elseif {[is_repeater $master]} {
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend queue [list $next $behind_gate] }
        }
    }
}

# COUNT
set flops 0
set behind 0
set unreached {}
set ungated {}
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} continue
    incr flops
    set name [$inst getName]
    if {![dict exists $gated $name]} {
        lappend unreached $name
    } elseif {[dict get $gated $name]} {
        incr behind
    } else {
        lappend ungated $name
    }
}
if {$flops == 0} {
    puts "FAIL $design: no flops in $::env(INPUT_DB)"
    exit 1
}

# Ungated flops grouped by the first level of their instance path.
set groups [dict create]
foreach name $ungated {
    dict incr groups [lindex [split [string map {\\ {}} $name] /.] 0]
}
set largest [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 11]
puts "$design: $flops flops, $behind behind a clock gate, [llength $ungated] on an ungated clock,\
      [llength $unreached] not reached from $::env(CLOCK_PORTS)"
puts "ungated flops by unit: $largest"
if {[llength $unreached]} {
    puts "not reached: [lrange $unreached 0 9]"
}

set share [expr {100.0 * $behind / $flops}]
set verdict [expr {$share >= $limit ? "PASS" : "FAIL"}]
puts [format "%s %s flops behind a clock gate %.2f %% (%d of %d), at least %s %%" \
    $verdict $design $share $behind $flops $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
