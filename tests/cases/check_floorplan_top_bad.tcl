read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# SLICE TURNED
set slice [$block findInst u_slice_2]
$slice setPlacementStatus PLACED
$slice setOrient R0

# MEMORY PIN ON THE EAST EDGE
set bpin [lindex [[$block findBTerm {mem_rd_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set bottom [$box yMin]
set top [$box yMax]
set depth [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] $bottom [$die xMax] $top

# SPINE MACRO ON A SLICE
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
        $inst setPlacementStatus PLACED
        $inst setLocation 20000 [expr {[$die yMax] - 20000}]
        break
    }
}

# SIGNAL PIN ON M8
set bpin [lindex [[$block findBTerm {scan_in[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set x0 [$box xMin]
set y0 [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [$tech findLayer M8] $x0 $y0 [expr {$x0 + 80}] [expr {$y0 + 160}]

write_def $::env(BAD_DEF)
