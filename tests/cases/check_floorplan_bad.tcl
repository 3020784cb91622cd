# Usage: TECH_LEF=.. LEF_FILES=.. DEF_FILE=placed.def BAD_DEF=out.def openroad -exit tests/cases/check_floorplan_bad.tcl
# Writes a copy of a placed slice with three faults that check_floorplan must find.

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]

# MIRRORED MACRO TURNED BACK
# Its pins then face its partner instead of a channel.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        break
    }
}

# PORT ON THE NORTH EDGE
set bterm [$block findBTerm in_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus PLACED

# M6 TRACKS OF THE TOP OPEN
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

write_def $::env(BAD_DEF)
