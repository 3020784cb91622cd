# DESIGN
source flow/common/libraries.tcl
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

# SCAN INPUT TIE
# Every SI pin waits on one tie-low net until the chains are stitched after
# placement.
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster $::env(TIE_LOW_CELL)] scan_tie_low]
[$tie findITerm L] connect $tie_net

# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold under the same
# instance name. Both have only QN, so no polarity changes.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive threshold]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        error "scan_swap: $master_name has no SDFH twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties SE of the gates that it infers. All gates take scan_en, and
# a tie cell that is left without loads goes.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
            set driver [[lindex [$old_net getITerms] 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
            }
        }
    }
    incr gates
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan_swap: $swapped flops swapped, $gates clock gates on scan_en, $plain plain flops left"
if {$plain > 0} {
    error "scan_swap: $plain flops have no scan twin"
}

# SUPPLIES OF THE NEW CELLS
global_connect

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
