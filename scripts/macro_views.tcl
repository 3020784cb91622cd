# Usage: tclsh scripts/macro_views.tcl KIT_LIB OUT_LIB
# Internal power and leakage are taken out, because the specification's macro
# power figure is meant as the whole power of each macro in sign-off.

lassign $argv source_path target_path
if {$source_path eq "" || $target_path eq ""} {
    puts stderr "usage: macro_views.tcl KIT_LIB OUT_LIB"
    exit 2
}

set handle [open $source_path r]
set text [read $handle]
close $handle

# STRIP INTERNAL POWER GROUPS
set output ""
set removed 0
set position 0
while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
    lassign $match group_start brace_end
    append output [string range $text $position [expr {$group_start - 1}]]
    set depth 1
    set index [expr {$brace_end + 1}]
    set length [string length $text]
    while {$depth > 0 && $index < $length} {
        set character [string index $text $index]
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}"} {
            incr depth -1
        }
        incr index
    }
    if {$depth != 0} {
        puts stderr "macro_views: unbalanced internal_power group in $source_path"
        exit 1
    }
    incr removed
    set position $index
}
append output [string range $text $position end]

# ZERO THE LEAKAGE
set leakage_lines [regsub -all {cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $output {cell_leakage_power : 0.0;} output]

if {$removed == 0} {
    puts stderr "macro_views: no internal_power group found in $source_path"
    exit 1
}
if {[regexp {internal_power} $output]} {
    puts stderr "macro_views: internal_power left in $target_path"
    exit 1
}

file mkdir [file dirname $target_path]
set handle [open $target_path w]
puts -nonewline $handle $output
close $handle
puts "macro_views: $target_path ($removed internal_power groups removed, $leakage_lines leakage lines zeroed)"
