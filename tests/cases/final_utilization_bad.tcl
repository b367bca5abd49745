# Deliberate test bug: the final database gains four spare 32x256 SRAMs, which lifts utilization over 60%
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
if {$master eq "NULL"} { error "no 32x256 SRAM master in the database" }
for {set index 0} {$index < 4} {incr index} {
    set inst [odb::dbInst_create $block $master spare_sram_$index]
    $inst setLocation 0 0
    $inst setPlacementStatus PLACED
}
write_db $::env(BAD_ODB)
