# Power grid of phb_buffer: met1 rails, met4 and met5 straps, macro rings joined from met5
source flow/settings.tcl
set_thread_count $thread_count
read_db $out_dir/1_scan.odb

# Supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern {.*\.sram$} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*\.sram$} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Strap sizes
# The block is fed only at the met5 strap ends on its east and west edges. A strap fed
# from both ends under an even load drops I R L / (8 W), so with 1.6 um straps every
# 108.8 um (16 a net, 25.6 um in all) and 45 mA a rail (seven macros at 6 mW and about
# 30 mW of cells, at 1.6 V) met5 drops about 14 mV of the 48 mV allowed. met4 runs only
# between neighbouring met5 straps and the rails between met4 straps, which adds a few mV.
set strap_width 1.6
set met4_pitch 54.4
set met5_pitch 108.8
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDefUnits]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# The macros obstruct met1 to met4, so the core's met5 straps cross them and drop onto
# the vccd1 and vssd1 rings on met4.
define_pdn_grid -name sram -macro -cells $sram_masters -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Supply pins at the met5 strap ends only
# pdngen makes each met5 strap a pin along its whole length, besides a square at each end on
# the die edge. A block fed at its edges has pins only where the feed joins it, so the
# full-length shapes go and the squares on the east and west edges stay.
set die [[ord::get_db_block] getDieArea]
foreach name {VPWR VGND} {
    set net [[ord::get_db_block] findNet $name]
    set ends {west 0 east 0}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set keep {}
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] ne "met5"} { error "$name: a supply pin off met5" }
                if {[$box getDX] > 4 * $strap_width * $dbu} continue
                lappend keep [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
            foreach shape $keep {
                lassign $shape layer x0 y0 x1 y1
                set end_pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $end_pin $layer $x0 $y0 $x1 $y1
                $end_pin setPlacementStatus FIRM
                if {$x0 == [$die xMin]} { dict incr ends west }
                if {$x1 == [$die xMax]} { dict incr ends east }
            }
        }
    }
    if {[dict get $ends west] == 0 || [dict get $ends east] != [dict get $ends west]} {
        error "$name: supply pins at strap ends west [dict get $ends west], east [dict get $ends east]"
    }
    puts "$name: [dict get $ends west] pins on the west edge, [dict get $ends east] on the east edge"
}

# Every SRAM must reach both nets of the grid
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {vccd1 vssd1} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    }
}
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $out_dir/2_pdn.odb
