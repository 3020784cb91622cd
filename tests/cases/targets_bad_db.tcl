read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db [ord::get_db]

# SLVT SWAP
# Every LVT cell with an SLVT twin of the same footprint takes the twin, but
# for the tie cells that the layout keeps untouched.
if {$::env(FAULT) eq "slvt"} {
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
    puts "targets_bad_db: $swapped cells swapped to SLVT"
}

# GATES BYPASSED
# The loads of every clock gate move to the gate's own clock input.
if {$::env(FAULT) eq "ungated"} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        set gated [[$inst findITerm GCLK] getNet]
        if {$clock eq "NULL" || $gated eq "NULL"} continue
        foreach iterm [$gated getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $clock
            incr moved
        }
    }
    puts "targets_bad_db: $moved clock pins moved ahead of their gates"
}

write_db $::env(BAD_DB)
