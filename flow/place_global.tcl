# Global placement of phb_buffer with the port buffers fixed at their pins
source flow/settings.tcl
set_thread_count $thread_count
read_db $out_dir/2_pdn.odb

# Corners
define_corners ss ff
foreach corner {ss ff} {
    read_liberty -corner $corner $cell_liberty($corner)
    foreach lib $sram_libs {
        read_liberty -corner $corner $lib
    }
    set_layer_rc_from_rules $corner $rc_rules($corner)
}
set_routing_layers -signal met1-met5 -clock met3-met5
set_dont_use $dont_use_cells

# Port buffers
# buffer_ports skips inputs under case analysis, so the buffers go in before the SDC is read.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
read_sdc constraints/phb_buffer_func.sdc

# scan_en is left free here, although the functional SDC holds it low, because repair skips
# a constant net and its tree to every SCE pin must be built and timed for shift.
unset_case_analysis [get_ports scan_en]

# SRAM pin drivers
source flow/sram_pin_drivers.tcl

# Port buffers beside their pins
# Left to the placer, the buffers of sb_mack and sb_mretry went to their loads in the middle
# band, about 830 um from their pins, and the port nets crossed the upper macro row on the
# external driver alone (run full_pass_channels). Each buffer is found from its pin, put on
# the nearest free site and fixed, so the placer pulls the port logic toward the edge.
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
    set buffer [port_buffer $bterm]
    if {$buffer ne "NULL"} { lappend port_buffers $bterm $buffer }
}
set buffer_names [dict create]
foreach {bterm buffer} $port_buffers {
    dict set buffer_names [$buffer getName] 1
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [dict exists $buffer_names [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set farthest 0.0
foreach {bterm buffer} $port_buffers {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set farthest [expr {max($farthest, [place_near $buffer $x $y])}]
}
puts [format "port buffers: %d beside their pins, farthest %.1f um" [expr {[llength $port_buffers] / 2}] $farthest]

# Port registers beside their buffers
# The sb_maddr registers that take sb_mack's outcome were placed in the middle band, about
# 700 um from their pins and 0.42 ns early on the clock, and missed setup by 1.18 ns at ss
# (run full_pass_hub). Every register that drives an output's buffer, or whose D an input's
# buffer drives, is fixed on the nearest free site to that buffer, so the placer pulls the
# port logic to the edge with it.
set port_registers 0
set farthest 0.0
foreach {bterm buffer} $port_buffers {
    foreach flop [port_flops $bterm $buffer] {
        if {[$flop getPlacementStatus] eq "FIRM"} continue
        set farthest [expr {max($farthest, [place_near $flop {*}[cell_centre $buffer]])}]
        incr port_registers
    }
}
puts [format "port registers: %d beside their buffers, farthest %.1f um" $port_registers $farthest]

# Global placement
# conb_1 beside some cells breaks npc.2 in the GDS, so it gets a site of padding on each side.
set_placement_padding -masters $tie_master -left 1 -right 1
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1

write_db $out_dir/3_1_global.odb

# Port paths at global placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner ss -through [get_ports sb_*] -group_path_count 3 -format end
