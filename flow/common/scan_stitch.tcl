# DESIGN
source flow/common/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set stage_dir $::env(STAGE_DIR)
set started [clock seconds]
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_stitch: no scan_en net"
}

# TIMING BEFORE
estimate_parasitics -placement
set setup_before [sta::worst_slack -max]
set setup_tns_before [sta::total_negative_slack -max]
set hold_before [sta::worst_slack -min]
set cells_before [llength [$block getInsts]]

# NETLIST QUERIES
proc is_buffer {master} {
    regexp {^(BUF|HB|CKBUF)} [$master getName]
}

proc is_inverter {master} {
    regexp {^(INV|CKINV)} [$master getName]
}

proc is_scan_flop {master} {
    expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Tie cells whose nets lost every load go, with their nets.
proc drop_unloaded_ties {nets} {
    set dropped 0
    foreach net [lsort -unique $nets] {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set tie [driver $net]
        if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
            continue
        }
        [$tie getInst] setDoNotTouch 0
        odb::dbInst_destroy [$tie getInst]
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        incr dropped
    }
    return $dropped
}

# FLOP SWAP
# A level without a scan stage ahead of placement (the top) gets its SDFH
# flops here, in place. They are 0.27 um wider, so the legalization below
# moves their neighbours a little.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive threshold]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        error "scan_stitch: $master_name has no SDFH twin"
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus PLACED
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATE TEST ENABLES
set loose_ties {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} {
        continue
    }
    if {$old_net ne "NULL"} {
        $old_net setDoNotTouch 0
        lappend loose_ties $old_net
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
}
set gate_ties [drop_unloaded_ties $loose_ties]
set loose_ties {}

# CLOCK DOMAINS
# Each flop's clock is traced back through buffers, inverters and clock gates
# to its clock port. Nets already traced are remembered.
array set clock_of {}
proc clock_source {net} {
    global clock_of
    set path {}
    set source none
    while {$net ne "NULL"} {
        if {[info exists clock_of($net)]} {
            set source $clock_of($net)
            break
        }
        lappend path $net
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set source $port
            break
        }
        set output [driver $net]
        if {$output eq "NULL"} {
            break
        }
        set inst [$output getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $master] || [is_inverter $master]} {
            set net [input_net $inst]
        } else {
            break
        }
    }
    foreach traced $path {
        set clock_of($traced) $source
    }
    return $source
}

set flops_by_domain {}
set scan_flops 0
set other_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
        continue
    }
    if {![is_scan_flop $master]} {
        lappend other_flops $inst
        continue
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain eq "none"} {
        error "scan_stitch: the clock of [$inst getName] reaches no clock port"
    }
    lassign [inst_center $inst] x y
    dict lappend flops_by_domain $domain [list $inst $x $y]
    incr scan_flops
}

# SYNCHRONIZERS
# Flops with an asynchronous clear have no scan twin and stay off the chains.
# A synchronizer's first stage is one whose data does not come from another
# such flop.
set first_stages {}
foreach inst $other_flops {
    if {[$inst findITerm RESETN] eq "NULL" && [$inst findITerm SETN] eq "NULL"} {
        error "scan_stitch: [$inst getName] ([[$inst getMaster] getName]) is neither a scan flop nor a synchronizer"
    }
    set net [[$inst findITerm D] getNet]
    set source NULL
    while {$net ne "NULL"} {
        set output [driver $net]
        if {$output eq "NULL"} {
            break
        }
        set master [[$output getInst] getMaster]
        if {[is_buffer $master] || [is_inverter $master]} {
            set net [input_net [$output getInst]]
        } else {
            set source [$output getInst]
            break
        }
    }
    if {$source eq "NULL" || [lsearch -exact $other_flops $source] < 0} {
        lappend first_stages [$inst getName]
    }
}

# CHAINS PER DOMAIN
# Each domain starts with one chain, and the rest go one at a time to the
# domain whose chains are then longest.
set chain_count $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)
set domains [lsort [dict keys $flops_by_domain]]
if {[llength $domains] > $chain_count} {
    error "scan_stitch: [llength $domains] clock domains for $chain_count chains"
}
set chains_of {}
foreach domain $domains {
    dict set chains_of $domain 1
}
for {set spare [expr {$chain_count - [llength $domains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    foreach domain $domains {
        set length [expr {int(ceil(double([llength [dict get $flops_by_domain $domain]]) / [dict get $chains_of $domain]))}]
        if {$longest eq "" || $length > [lindex $longest 1]} {
            set longest [list $domain $length]
        }
    }
    dict incr chains_of [lindex $longest 0]
}

# CHAIN ORDER
# A domain is cut into stripes of equal flop count by x. Each chain climbs
# the west half of its stripe and comes back down the east half, row by row
# in a serpentine, so that both of its ends lie at the south edge where the
# scan ports are.
proc serpentine {flops upward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [lindex $flop 2] $flop
    }
    set heights [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set heights [lreverse $heights]
    }
    set order {}
    set eastward 1
    foreach height $heights {
        set row [lsort -integer -index 1 [dict get $rows $height]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

set chains {}
foreach domain $domains {
    set flops [lsort -integer -index 1 [dict get $flops_by_domain $domain]]
    set count [llength $flops]
    set stripes [dict get $chains_of $domain]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * $count / $stripes}]
        set last [expr {($stripe + 1) * $count / $stripes - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
                          [serpentine [lrange $members $half end] 0]]
        set ends_x [expr {([lindex $order 0 1] + [lindex $order end 1]) / 2}]
        lappend chains [list $ends_x $domain [lmap flop $order {lindex $flop 0}]]
    }
}

# PORTS
# Chains go to the scan ports in the order of their ends along the south
# edge, and each runs in the direction that gives the shorter port wires.
set first_bit $::env(SCAN_FIRST_BIT)
set ports {}
for {set bit $first_bit} {$bit < $first_bit + $chain_count} {incr bit} {
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no scan_in or scan_out port for chain $bit"
    }
    set middle [expr {([lindex [pin_center $scan_in] 0] + [lindex [pin_center $scan_out] 0]) / 2}]
    lappend ports [list $middle $bit $scan_in $scan_out]
}
set ports [lsort -integer -index 0 $ports]
set chains [lsort -integer -index 0 $chains]

set plan {}
foreach port $ports chain $chains {
    lassign $port -> bit scan_in scan_out
    lassign $chain -> domain flops
    set in_xy [pin_center $scan_in]
    set out_xy [pin_center $scan_out]
    set head [inst_center [lindex $flops 0]]
    set tail [inst_center [lindex $flops end]]
    if {[distance $in_xy $tail] + [distance $out_xy $head] < [distance $in_xy $head] + [distance $out_xy $tail]} {
        set flops [lreverse $flops]
    }
    dict set plan $bit [list $domain $flops]
}

# STITCHING
# SI leaves its tie net for the previous flop's QN. The RTL's tie of each
# scan_out goes: the port buffer that synthesis left takes the last QN, or a
# new one is added where the tie drove the port itself.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set added_buffers 0
dict for {bit entry} $plan {
    lassign $entry domain flops
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
        $scan_in connect $previous
    }
    foreach flop $flops {
        set serial_in [$flop findITerm SI]
        set old_net [$serial_in getNet]
        if {$old_net ne "NULL"} {
            $old_net setDoNotTouch 0
            lappend loose_ties $old_net
            $serial_in disconnect
        }
        $serial_in connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            $output connect $previous
        }
    }

    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set port_net [$scan_out getNet]
    set output [driver $port_net]
    if {$output eq "NULL"} {
        error "scan_stitch: scan_out\[$bit\] has no driver"
    }
    set inst [$output getInst]
    set master [$inst getMaster]
    if {[is_buffer $master] && [set tie_output [driver [input_net $inst]]] ne "NULL" \
            && [string match TIE* [[[$tie_output getInst] getMaster] getName]]} {
        set tie_net [input_net $inst]
        $tie_net setDoNotTouch 0
        lappend loose_ties $tie_net
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $previous
            }
        }
    } elseif {[string match TIE* [$master getName]]} {
        $output disconnect
        lappend loose_ties $port_net
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$bit"]
        lassign [pin_center $scan_out] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        incr added_buffers
    } else {
        error "scan_stitch: scan_out\[$bit\] is driven by [$inst getName], not by a tie"
    }
}
set dropped_ties [expr {$gate_ties + [drop_unloaded_ties $loose_ties]}]
puts "scan_stitch: $swapped flops swapped, $gates clock gates, $scan_flops scan flops on [dict size $plan] chains,\
      [llength $other_flops] synchronizer flops left out, $dropped_ties tie cells removed"

# LEGALIZATION AND REPAIR
# scan_en is left free while the new nets are repaired, so that its tree and
# the chain wires are sized as in shift.
global_connect
detailed_placement
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# A chain wire that crosses a macro column hangs tens of um on a QN, some of
# them at the start of critical paths. Setup repair takes those loads off
# with the level's own cells, and keeps the buffers that repair_design has
# just put on the chain wires and the scan_en tree.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set setup_stitched [sta::worst_slack -max]
set setup_tns_stitched [sta::total_negative_slack -max]
repair_timing -setup -skip_buffer_removal
detailed_placement
check_placement
global_connect

# CHAIN CHECK
# Every chain is traced again on the repaired netlist, from its scan_in port
# through buffers and inverters, and must meet the plan flop for flop.
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $master]} {
                lappend found [list flop $inst $inversions]
            } elseif {[is_buffer $master]} {
                lappend nets [list [output_net $inst] $inversions]
            } elseif {[is_inverter $master]} {
                lappend nets [list [output_net $inst] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

set errors {}
set on_chain {}
set chain_report {}
dict for {bit entry} $plan {
    lassign $entry domain flops
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set traced {}
    set inversions 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend errors "chain $bit: [llength $loads] scan loads after [llength $traced] flops"
            break
        }
        lassign [lindex $loads 0] kind object extra
        incr inversions $extra
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$bit\]"} {
                lappend errors "chain $bit ends at [$object getName]"
            }
            break
        }
        if {[dict exists $on_chain $object]} {
            lappend errors "chain $bit: [$object getName] is already on chain [dict get $on_chain $object]"
            break
        }
        dict set on_chain $object $bit
        lappend traced $object
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
    if {$traced ne $flops} {
        lappend errors "chain $bit: traced [llength $traced] flops against [llength $flops] planned, or in another order"
    }
    foreach flop $traced {
        set flop_domain [clock_source [[$flop findITerm CLK] getNet]]
        if {$flop_domain ne $domain} {
            lappend errors "chain $bit ($domain) holds [$flop getName] of $flop_domain"
        }
    }
    if {[llength $traced] > $max_length} {
        lappend errors "chain $bit holds [llength $traced] flops, over $max_length"
    }
    if {[llength $traced] && [lsearch -exact $first_stages [[lindex $traced end] getName]] >= 0} {
        lappend errors "chain $bit ends on the synchronizer stage [[lindex $traced end] getName]"
    }
    if {$inversions % 2 != [llength $traced] % 2} {
        lappend errors "chain $bit: $inversions inversions on [llength $traced] flops, an odd number of inverters"
    }
    lappend chain_report [list $bit $domain [llength $traced] $inversions]
}

set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
        incr scan_flop_count
        if {![dict exists $on_chain $inst]} {
            lappend errors "[$inst getName] is on no chain"
        }
    }
}

# Every scan flop and clock gate must see scan_en through buffers or an even
# number of inverters.
set tree_buffers 0
set widest_fanout 0
set enabled {}
set nets [list [list $scan_enable 0]]
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    set widest_fanout [expr {max($widest_fanout, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock]} {
            continue
        }
        if {[is_buffer $master] || [is_inverter $master]} {
            incr tree_buffers
            lappend nets [list [output_net $inst] [expr {$inversions + [is_inverter $master]}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            if {$inversions % 2} {
                lappend errors "[$inst getName] sees scan_en inverted"
            }
            dict set enabled $inst 1
        }
    }
}
set gate_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $master] || [string match ICG* [$master getName]]} {
        incr gate_count
        if {![dict exists $enabled $inst]} {
            lappend errors "SE of [$inst getName] is not on scan_en"
        }
    }
}

# TIMING AFTER
estimate_parasitics -placement
set setup_after [sta::worst_slack -max]
set setup_tns_after [sta::total_negative_slack -max]
set hold_after [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -digits 1 > $stage_dir/setup_paths.rpt

# CHAIN LIST
# JSON, one chain an entry, flops in shift order from scan_in, named as in
# the written netlist (without the database's escapes).
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set list_file [open $stage_dir/chains.json w]
puts $list_file "\{\"design\": [json_string $::env(DESIGN)], \"chains\": \["
set entries {}
dict for {bit entry} $plan {
    lassign $entry domain flops
    set names [join [lmap flop $flops {json_string [string map {\\ ""} [$flop getName]]}] ",\n    "]
    lappend entries "  \{\"bit\": $bit, \"domain\": [json_string $domain], \"length\": [llength $flops],\
        \"inverting\": [expr {[llength $flops] % 2 ? "true" : "false"}],\n   \"flops\": \[\n    $names\]\}"
}
puts $list_file [join $entries ",\n"]
puts $list_file "\]\}"
close $list_file

# REPORT
set report [open $stage_dir/stitch.rpt w]
puts $report "flops swapped $swapped"
puts $report "scan flops $scan_flop_count"
puts $report "synchronizer flops off the chains [llength $other_flops] ([llength $first_stages] first stages)"
foreach domain $domains {
    set lengths {}
    foreach line $chain_report {
        if {[lindex $line 1] eq $domain} {
            lappend lengths [lindex $line 2]
        }
    }
    puts $report [format "domain %s: %d flops, %d chains, lengths %d to %d" $domain \
        [llength [dict get $flops_by_domain $domain]] [llength $lengths] \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
foreach line [lsort -integer -index 0 $chain_report] {
    puts $report [format "chain %3d  %-8s length %5d  inversions %5d" {*}$line]
}
puts $report "clock gates and scan flops on scan_en $gate_count, through $tree_buffers buffers and inverters, widest net $widest_fanout pins"
puts $report "tie cells removed $dropped_ties, port buffers added $added_buffers"
puts $report "cells [llength [$block getInsts]] (before $cells_before)"
puts $report [format "setup_wns_ps %.1f -> %.1f stitched -> %.1f repaired" $setup_before $setup_stitched $setup_after]
puts $report [format "setup_tns_ps %.1f -> %.1f stitched -> %.1f repaired" $setup_tns_before $setup_tns_stitched $setup_tns_after]
puts $report [format "hold_wns_ps %.1f -> %.1f" $hold_before $hold_after]
puts $report "run time [expr {[clock seconds] - $started}] s"
puts $report "errors [llength $errors]"
foreach message $errors {
    puts $report "ERROR $message"
}
close $report
set report [open $stage_dir/stitch.rpt]
puts [read $report]
close $report

if {[llength $errors]} {
    foreach message [lrange $errors 0 19] {
        puts "scan_stitch: $message"
    }
    error "scan_stitch: [llength $errors] chain check errors"
}

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
