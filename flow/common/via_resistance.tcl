# VIA RESISTANCE FOR EXTRACTION
# The technology LEF gives the cut layers no resistance, so the extractor
# takes every via at 0 ohm, while the platform's wire estimate (setRC.tcl)
# and sign-off's extraction count them. The cut layers get the resistance
# of the platform's set_layer_rc -via lines, which are in kilohms.
set via_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set via_layers 0
foreach line [split [read $via_rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via_layer kilohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $via_layer]
        if {$tech_layer eq "NULL"} {
            error "via_resistance: setRC.tcl names $via_layer, which the technology lacks"
        }
        $tech_layer setResistance [expr {1000.0 * $kilohms}]
        incr via_layers
    }
}
close $via_rc
if {$via_layers == 0} {
    error "via_resistance: no set_layer_rc -via line in setRC.tcl"
}
puts "via_resistance: $via_layers cut layers from setRC.tcl"
