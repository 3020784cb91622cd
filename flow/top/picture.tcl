read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cell density over the die, with the slices and spine macros named and the wiring hidden.
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list Nets/Power false] -display_option [list Nets/Ground false]
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 700 {*}$options $::env(IMAGE)
