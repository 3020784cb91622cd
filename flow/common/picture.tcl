# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# VIEW
# The supply grid and the M6 obstructions are hidden, so that cells, macros
# and pins stay readable. Below about 800 pixels across a slice the viewer
# drops the standard cells, which are then under a pixel high. A routed
# layout also hides the layers named in HIDE_LAYERS, whose wires would
# cover the cells.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M6 false} -display_option {Misc/Instances/Names false}]
if {[info exists ::env(HIDE_LAYERS)]} {
    foreach layer $::env(HIDE_LAYERS) {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -width 800 {*}$options $::env(IMAGE)
