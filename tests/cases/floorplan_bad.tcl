# Deliberate test bug: a floorplan with a flipped posted macro, a system bus pin on the west edge
# and the lower macro row 40 um higher
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match "*posted_data_lo*" [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach name {byte_enables outbound_data_lo outbound_data_hi} {
        if {[string match "*${name}*" [$inst getName]]} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y + 40000}]
        }
    }
}
set pin [lindex [[$block findBTerm sb_mreq] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 100000 $height [expr {100000 + $width}]
write_db $::env(BAD_ODB)
