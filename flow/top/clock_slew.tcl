# CLOCK-PIN SLEW
# The worst slew at the clock pins of the top's registers, SRAMs and slices, on the ECO's database
# with its extracted parasitics, at each of the flow's corners. Sign-off's clocks check bounds
# clock-pin slew at the typical corner by 60 ps for ASAP7; the slow corner's slews are the largest of
# the three, so a pin within 60 ps there is within it at typical. make clock-slew-top writes the
# report and the flow gate judges it.
source flow/common/libraries.tcl
set out_file $::env(REPORT)
set limit 60.0

read_db $::env(INPUT_DB)
source flow/top/clock.tcl
source $::env(LAYOUT_HOOKS)
constrain_tree
read_spef $::env(INPUT_SPEF)

# Register clock pins, and the input pins of every block instance (SRAM or slice) that a clock reaches.
set pins [all_registers -clock_pins]
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr blocks
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} { lappend pins $pin }
    }
}
if {!$blocks} { error "no SRAM or slice instance found" }

set report [open $out_file w]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach clock {clk axi_clk} {
        set count 0
        set over 0
        set worst 0.0
        set worst_pin ""
        foreach pin $pins {
            if {[lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] $clock] < 0} continue
            set slew ""
            with_output_to_variable text [list report_slews -scene $corner $pin]
            # "PIN ^ early:late v early:late" in ps
            if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
                error "no slew read at [get_full_name $pin] in $corner: $text"
            }
            set slew [expr {max($rise, $fall)}]
            incr count
            if {$slew > $limit} { incr over }
            if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        }
        puts $report [format "%-8s %-5s clock pins %6d worst slew %5.1f ps, %d over %.0f ps (%s)" \
            $clock $corner $count $worst $over $limit $worst_pin]
    }
}
close $report
