# Deliberate test bug: spares removed, floated, scattered, moved away, moved into a macro row,
# resized and used unspliced
read_db $::env(SPARE_GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc spare {name} {
    set inst [[ord::get_db_block] findInst spare_$name]
    if {$inst eq "NULL"} { error "no instance spare_$name" }
    $inst setDoNotTouch 0
    return $inst
}

proc shift {inst dx {dy 0.0}} {
    global dbu
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
}

if {$::env(SPARE_BAD_CASE) eq "placed"} {
    # a missing gate and a floating input
    foreach name {snoop registers} {
        [$block findNet spare_${name}_tie_lo] setDoNotTouch 0
    }
    odb::dbInst_destroy [spare snoop_xor2_0]
    [[spare registers_nand2_0] findITerm A] disconnect

    # one spare 150 um out of its cluster, and a whole cluster 400 um from its logic
    shift [spare posted_inv_0] 150.0
    foreach inst [$block getInsts] {
        if {[string match spare_drain_* [$inst getName]]} { shift $inst -400.0 }
    }

    # the registers cluster 200 um down, into the open stretch of the lower macro row
    source flow/spare_kit.tcl
    lassign [lindex [spare_macro_rows $block] 0] row_y0 row_y1
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    foreach inst [$block getInsts] {
        if {![string match spare_registers_* [$inst getName]]} continue
        shift $inst 0.0 -200.0
        set box [$inst getBBox]
        if {[$box yMin] < $row_y0 * $dbu || [$box yMax] > $row_y1 * $dbu} { error "[$inst getName] is not inside the lower macro row" }
        foreach macro $macros {
            if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
                error "[$inst getName] landed on a macro"
            }
        }
    }
} else {
    # a resized spare; the used flop of this case is only named in the used list
    [spare delayed_nand2_1] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_4]
}
write_db $::env(BAD_ODB)
