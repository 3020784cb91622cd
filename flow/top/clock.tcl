# CONSTRAINTS ON A BUILT TREE
# The port budgets count from the mean arrival of the built tree. Scan enable is left free, so that
# shift paths from QN to SI get hold repair, and its own paths are left out, since each mode holds it
# constant.
proc constrain_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# ARRIVALS
proc arrival_stats {times} {
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Early and late arrival of the rising clock edge at a pin, midway, in ps.
proc pin_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# A slice's insertion delay in a Liberty file, in ps: the middle of its clock pin's shortest and
# longest clock tree path, at the smallest input slew of their tables; 0 where the model has none.
proc slice_insertion {lib_file} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set start [string first {pin("clk")} $text]
    if {$start < 0} { set start [string first {pin (clk)} $text] }
    if {$start < 0} { error "no clock pin in $lib_file" }
    set paths {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first $kind $text $start]
        if {$at < 0} { return 0.0 }
        regexp -start $at {values\("([-0-9.]+)} $text -> value
        lappend paths $value
    }
    expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}
}

# {clock {corner {register clock pin ps}}} of the rising-edge registers, as the port budgets count them.
proc clock_arrivals {} {
    set arrivals {}
    foreach clock {clk axi_clk} {
        dict for {corner times} [::clock_arrival::sinks $clock] {
            dict for {pin time} $times { dict set arrivals $clock $corner [get_full_name $pin] $time }
        }
    }
    return $arrivals
}

# The clock pins of the registers that the given pins belong to.
proc register_clock_pins {pins} {
    set names {}
    foreach pin $pins {
        regsub {/[^/]+$} [get_full_name $pin] {} cell
        dict set names $cell/CLK 1
    }
    dict keys $names
}

# {clock {register clock pins}} of the registers that exchange data with the other clock.
proc crossing_registers {} {
    set crossing {clk {} axi_clk {}}
    foreach {from to} {clk axi_clk axi_clk clk} {
        set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
            -endpoint_path_count 1]
        dict lappend crossing $to {*}[register_clock_pins [lmap end $path_ends { $end pin }]]
        dict lappend crossing $from {*}[register_clock_pins [lmap end $path_ends { $end startpoint }]]
    }
    dict map {clock pins} $crossing { lsort -unique $pins }
}

# Mean arrival of a clock at its crossing registers.
proc crossing_mean {arrivals crossing clock corner} {
    set times {}
    foreach name [dict get $crossing $clock] {
        if {[dict exists $arrivals $clock $corner $name]} { dict set times $name [dict get $arrivals $clock $corner $name] }
    }
    if {![dict size $times]} { error "no crossing registers of $clock" }
    lrange [arrival_stats $times] 0 1
}

proc write_clock_report {file_name} {
    set clock_report [open $file_name w]
    set corners [lmap scene [sta::scenes] { $scene name }]
    set arrivals [clock_arrivals]
    foreach clock {clk axi_clk} {
        foreach corner $corners {
            lassign [arrival_stats [dict get $arrivals $clock $corner]] count mean low high
            puts $clock_report [format "%-8s %-5s registers %6d mean %6.1f min %6.1f max %6.1f skew %5.1f ps" \
                $clock $corner $count $mean $low $high [expr {$high - $low}]]
        }
    }

    # Port registers against the mean of their clock.
    foreach {clock pattern} {clk mem_* axi_clk s_axi_*} {
        set inputs [get_ports -quiet $pattern -filter "direction == input"]
        set outputs [get_ports -quiet $pattern -filter "direction == output"]
        set registers [register_clock_pins [concat [get_fanout -from $inputs -endpoints_only] \
            [get_fanin -to $outputs -startpoints_only]]]
        foreach corner $corners {
            set times [dict get $arrivals $clock $corner]
            set mean [lindex [arrival_stats $times] 1]
            set worst 0.0
            set over 0
            set found 0
            foreach name $registers {
                if {![dict exists $times $name]} continue
                incr found
                set off [expr {abs([dict get $times $name] - $mean)}]
                if {$off > $worst} { set worst $off }
                if {$off > 30.0} { incr over }
            }
            puts $clock_report [format "%-8s %-5s %-8s port registers %5d worst off mean %5.1f ps, %d over 30 ps" \
                $clock $corner $pattern $found $worst $over]
        }
    }

    # Slices: the arrival at the pin plus the slice's own insertion delay against the top's mean.
    set slice_libs [dict create slow $::env(SLICE_SLOW_LIB) fast $::env(SLICE_FAST_LIB)]
    foreach corner $corners {
        set insertion [slice_insertion [dict get $slice_libs $corner]]
        set mean [lindex [arrival_stats [dict get $arrivals clk $corner]] 1]
        foreach slice [lsort [lmap cell [get_cells -filter "ref_name == scu_slice" *] { get_full_name $cell }]] {
            set at [pin_arrival [get_pins $slice/clk] $corner clk]
            puts $clock_report [format "%-8s %-5s %s pin %6.1f internal %6.1f total %6.1f against top mean %+6.1f ps" \
                clk $corner $slice $at $insertion [expr {$at + $insertion}] [expr {$at + $insertion - $mean}]]
        }
    }

    set crossing [crossing_registers]
    foreach corner $corners {
        lassign [crossing_mean $arrivals $crossing clk $corner] clk_count clk_mean
        lassign [crossing_mean $arrivals $crossing axi_clk $corner] axi_count axi_mean
        puts $clock_report [format "crossing %-5s clk %d registers mean %6.1f, axi_clk %d registers mean %6.1f, axi_clk %+6.1f ps" \
            $corner $clk_count $clk_mean $axi_count $axi_mean [expr {$axi_mean - $clk_mean}]]
    }
    close $clock_report
}

# AXI CLOCK BALANCE
# axi_clk has a few hundred registers and so a far shorter tree than clk. A chain of buffers after
# its port delays it to the mean arrival of clk at the registers that cross between the two, at the
# slow corner, to within half a buffer. The routed trees come out faster than the estimates of the
# placement, so the route and ECO stages take buffers out of the chain or add more.
proc crossing_gap {crossing} {
    set means {}
    foreach clock {clk axi_clk} {
        set times {}
        foreach name [dict get $crossing $clock] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set at [pin_arrival $pin slow $clock]
            if {$at ne ""} { lappend times $at }
        }
        dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    expr {[dict get $means clk] - [dict get $means axi_clk]}
}

# The chain buffer that the port drives, if any.
proc axi_chain_head {} {
    set net [[[ord::get_db_block] findBTerm axi_clk] getNet]
    foreach iterm [$net getITerms] {
        if {[string match axi_clk_delay* [[$iterm getInst] getName]]} { return [$iterm getInst] }
    }
    return NULL
}

proc balance_axi_clock {estimate dbu} {
    set block [ord::get_db_block]
    set crossing [crossing_registers]
    set gap [crossing_gap $crossing]
    puts [format "axi_clk arrives %.1f ps before clk at the crossing registers" $gap]
    set port [$block findBTerm axi_clk]
    set port_box [$port getBBox]
    set chain_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set chain_y [expr {[$port_box yMin] / double($dbu) - 3.0}]
    set step 0.0
    set added 0
    set removed 0
    while {$added < 60 && $gap > max(5.0, $step / 2)} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(AXI_DELAY_CELL) \
            -buffer_name axi_clk_delay -net_name axi_clk_delay -location [list $chain_x $chain_y]
        incr added
        eval $estimate
        set next [crossing_gap $crossing]
        set step [expr {$gap - $next}]
        set gap $next
    }
    while {-$gap > max(5.0, $step / 2) && [axi_chain_head] ne "NULL"} {
        remove_buffers [list [[axi_chain_head] getName]]
        incr removed
        eval $estimate
        set next [crossing_gap $crossing]
        set step [expr {$next - $gap}]
        set gap $next
    }
    puts [format "axi_clk chain: %d buffers added, %d removed, %.1f ps from clk at the crossing registers" \
        $added $removed $gap]
}
