read_db $::env(INPUT_DB)

set block [ord::get_db_block]

proc rtl_name {inst_name} {
    set name [string map {\\ {} / .} $inst_name]
    regsub {\$_[A-Za-z0-9_]+$} $name {} name
    return $name
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# PINS WITH A NAME IN THE RTL
# Register outputs take the register's bit, and the outputs of clock gates,
# memories and hardened blocks take the same pin of the RTL instance. The
# remaining pins get their activity by propagation.
set out [open $::env(PINS_FILE) w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set flop [regexp {^(DFF|SDF)} $cell]
    if {!$flop && ![regexp {^ICG} $cell] && ![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set path "[$inst getName]/[escaped $pin]"
        if {$flop} {
            puts $out "$path\t[rtl_name [$inst getName]]\t[expr {$pin eq "QN"}]\tflop"
        } else {
            puts $out "$path\t[rtl_name [$inst getName]].$pin\t0\t[expr {[$master isBlock] ? "block" : "gate"}]"
        }
        incr count
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    puts $out "[escaped [$bterm getName]]\t[$bterm getName]\t0\tport"
    incr count
}
close $out
puts "power_pins: $count pins of [$block getName] with a name in the RTL"
