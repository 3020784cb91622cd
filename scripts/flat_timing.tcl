set out_dir $::env(STAGE_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set slices $::env(SLICE_INSTANCES)
set flat [expr {$::env(SLICE_NETLIST) ne ""}]
set started [clock milliseconds]
set laps {}

proc lap {step} {
    lappend ::laps $step [expr {([clock milliseconds] - $::started) / 1000.0}]
}

foreach name {TOP_NETLIST TOP_SPEF SDC_FILE SLICE_NETLIST SLICE_SPEF} {
    foreach path $::env($name) {
        if {![file isfile $path]} { error "$name: no file $path" }
    }
}
if {$flat && $::env(SLICE_SPEF) eq ""} { error "SLICE_SPEF must be given with SLICE_NETLIST" }

# LIBRARIES
# One corner per session, because with several loaded a generated clock and the macro views mix them.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# NETLISTS
# The slice's module is read before the top, so that every u_slice_N links to its gates and not to
# its timing view. Without LEF the design is linked from Liberty alone; tap cells become empty boxes.
if {$flat} {
    read_verilog $::env(SLICE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier scu_top
lap link

# A slice that links to neither its module nor its view would become an empty box.
if {!$flat && ![llength [get_lib_cells -quiet */scu_slice]]} { error "no Liberty view of scu_slice was read" }
foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {[llength $cell] != 1} { error "the top netlist has no instance $slice" }
    set reference [get_property $cell ref_name]
    if {$reference ne "scu_slice"} { error "$slice is a $reference, not a scu_slice" }
    if {[get_property $cell is_hierarchical] != $flat} {
        error "$slice is linked to the slice's [expr {$flat ? "view" : "netlist"}]"
    }
}
set found [lsort [lmap cell [get_cells -filter "ref_name == scu_slice" *] { get_full_name $cell }]]
if {$found ne [lsort $slices]} { error "the top holds the slices {$found}, expected {$slices}" }

# PARASITICS
# Every slice copy takes the slice's own SPEF under its instance path.
read_spef $::env(TOP_SPEF)
if {$flat} {
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
}
lap parasitics

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at its own registers, as in the top's
# own sessions, so the slices' flops and the macros' clock pins are kept out of that mean. The SDC is
# read from a copy without its source line, because sourcing the sign-off procs again would drop the filter.
source $::env(SIGNOFF_DIR)/sdc.tcl
if {[info commands ::clock_arrival::sinks] eq ""} { error "the sign-off SDC procs have no ::clock_arrival::sinks" }
rename ::clock_arrival::sinks ::clock_arrival::all_sinks
set ::flat_macro_cells [concat scu_slice $::env(MACRO_CELLS)]
set ::flat_slices $slices

proc region_of {name} {
    foreach slice $::flat_slices {
        if {[string match $slice/* $name]} { return $slice }
    }
    return top
}

proc top_register {pin} {
    if {[region_of [get_full_name $pin]] ne "top"} { return 0 }
    expr {[get_property [$pin instance] ref_name] ni $::flat_macro_cells}
}

proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {scene pins} [::clock_arrival::all_sinks $clock] {
        dict for {pin time} $pins {
            if {[top_register $pin]} { dict set found $scene $pin $time }
        }
    }
    return $found
}

set source [open $::env(SDC_FILE)]
set sdc_copy $out_dir/$mode.sdc
set copy [open $sdc_copy w]
set dropped 0
set through 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        incr dropped
        continue
    }

    # An exception that ends on a slice's input pins ends on a module pin here, which is no endpoint
    # and would leave the exception unused, so it passes through those pins instead.
    if {$flat && [regsub {^(set_false_path .*)-to (\[get_pins [^]]*u_slice_\*/\S+\])$} $line {\1-through \2} line]} {
        incr through
    }
    puts $copy $line
}
close $source
close $copy
if {$dropped != 1} { error "$::env(SDC_FILE) sources the sign-off procs $dropped times, expected once" }
if {$flat} { puts "flat_timing: $through exceptions to slice pins pass through them" }

set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
lap constraints

# The row buffers inside the slices have a typical view only. The slice's own constraints derate
# them by 10%, the top's do not name them, so that derate is set here.
if {$flat} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# The SDC's set_load comes after the top's SPEF, and a load set after the SPEF is timed wrongly
# until the file is read again.
read_spef $::env(TOP_SPEF)

# ANNOTATION
# A slice copy whose SPEF went elsewhere shows as thousands of drivers without parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        continue
    }
    set pin [string trim $line]
    if {$section eq "" || $pin eq ""} continue
    dict incr missing "$section [region_of $pin]"
}
set summary [open $out_dir/summary.rpt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "slices [expr {$flat ? "netlist" : "view"}]"
foreach region [concat top $slices] {
    foreach section {none partial} {
        set count [expr {[dict exists $missing "$section $region"] ? [dict get $missing "$section $region"] : 0}]
        puts $summary "unannotated_${section}_$region $count"
    }
}
set limit $::env(UNANNOTATED_LIMIT)
dict for {key count} $missing {
    if {$count > $limit} {
        close $summary
        error "$count drivers in [lindex $key 1] have [expr {[lindex $key 0] eq "none" ? "no" : "partial"}] parasitics (limit $limit)"
    }
}

lap annotation

# CLOCK ARRIVALS
# Mean arrival of each clock at the top's registers, at each slice's flops and at its clock pin.
proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
}

proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

foreach clock {clk axi_clk} {
    set groups {}
    dict for {scene pins} [::clock_arrival::all_sinks $clock] {
        dict for {pin time} $pins {
            set region [region_of [get_full_name $pin]]
            if {$region eq "top" && ![top_register $pin]} continue
            dict lappend groups $region $time
        }
    }
    dict for {region times} $groups {
        puts $summary [format "arrival_%s_%s_ps %.1f registers %d" $clock $region [mean $times] [llength $times]]
    }
}
foreach slice $slices {
    if {![catch {rise_arrival [get_pins $slice/clk] clk} at] && $at ne ""} {
        puts $summary [format "arrival_clk_pin_%s_ps %.1f" $slice $at]
    }
}

lap arrivals

# PATH ENDS
# Each endpoint's worst path, sorted by where it starts and ends: the top, into or out of a slice
# through its pins, or inside one slice.
proc kind_of {start end} {
    set from [region_of $start]
    set to [region_of $end]
    if {$from eq "top" && $to eq "top"} { return top }
    if {$from eq "top"} { return "into $to" }
    if {$to eq "top"} { return "out_of $from" }
    if {$from eq $to} { return "inside $to" }
    return "across $from $to"
}

set worst_ends {}
foreach {side check} {max setup min hold} {
    set stats {}
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        set stop [get_full_name [$end pin]]
        set start [get_full_name [$end startpoint]]
        set kind [kind_of $start $stop]
        foreach key [list "group [$end path_group_name]" "kind $kind" total] {
            if {![dict exists $stats $key]} {
                dict set stats $key [list $slack 0.0 0 0]
                dict set worst_ends $check $key [list $start $stop]
            }
            lassign [dict get $stats $key] wns tns violations count
            if {$slack < $wns} {
                set wns $slack
                dict set worst_ends $check $key [list $start $stop]
            }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr violations
            }
            incr count
            dict set stats $key [list $wns $tns $violations $count]
        }
    }
    foreach key [lsort [dict keys $stats]] {
        lassign [dict get $stats $key] wns tns violations count
        puts $summary [format "%s %s wns_ps %.1f tns_ps %.1f violations %d endpoints %d" \
            $check [join $key _] $wns $tns $violations $count]
    }
}

lap endpoints

# PINS
# The worst path through each port bus of every slice, the same query in flat and view sessions.
foreach slice $slices {
    set buses {}
    foreach pin [get_pins $slice/*] {
        regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] {} bus
        if {$bus ne "clk"} { dict lappend buses $bus $pin }
    }
    dict for {bus pins} $buses {
        set line [format "pin %s %s %s" $slice $bus [get_property [lindex $pins 0] direction]]
        foreach {side check} {max setup min hold} {
            set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            foreach end $ends {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            append line [expr {$worst eq "" ? " $check -" : [format " %s %.1f" $check $worst]}]
        }
        puts $summary $line
    }
}
lap pins
foreach {step at} $laps {
    puts $summary [format "elapsed_%s_s %.1f" $step $at]
}
close $summary

# REPORTS
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/hold_paths.rpt

set crossing [open $out_dir/crossing_paths.rpt w]
foreach slice $slices {
    set inputs [get_pins $slice/* -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $slice/clk]]
    set outputs [get_pins $slice/* -filter "direction == output"]
    foreach {label pins} [list "into $slice" $inputs "out of $slice" $outputs] {
        foreach side {max min} {
            puts $crossing "==== $label, path delay $side"
            with_output_to_variable text {
                report_checks -path_delay $side -through $pins -group_path_count 1 -fields {slew capacitance fanout} \
                    -digits 1
            }
            puts $crossing $text
        }
    }
}
close $crossing

set inside [open $out_dir/inside_paths.rpt w]
foreach {check side} {setup max hold min} {
    if {![dict exists $worst_ends $check]} continue
    dict for {key ends} [dict get $worst_ends $check] {
        if {![string match "kind inside *" $key] && ![string match "kind across *" $key]} continue
        lassign $ends start stop
        puts $inside "==== $check, [lrange $key 1 end]"
        with_output_to_variable text {
            report_checks -path_delay $side -from [get_pins $start] -to [get_pins $stop] \
                -fields {slew capacitance fanout} -digits 1
        }
        puts $inside $text
    }
}
close $inside
