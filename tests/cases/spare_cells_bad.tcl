# Deliberate test bug: one spare gate removed and one spare input left floating
read_db $::env(SPARE_GOOD_ODB)
set block [ord::get_db_block]
foreach name {snoop_xor2_0 registers_nand2_0} {
    set inst [$block findInst spare_$name]
    if {$inst eq "NULL"} { error "no instance spare_$name" }
    $inst setDoNotTouch 0
}
foreach name {snoop registers} {
    [$block findNet spare_${name}_tie_lo] setDoNotTouch 0
}
odb::dbInst_destroy [$block findInst spare_snoop_xor2_0]
[[$block findInst spare_registers_nand2_0] findITerm A] disconnect
write_db $::env(BAD_ODB)
