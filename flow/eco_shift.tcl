# Hold repair of phb_buffer in the shift mode, on the functional ECO round's database
source flow/settings.tcl
set_thread_count 12
set eco_dir $out_dir/eco

# Sessions
# The port budgets count from the register nearest SCLK's mean arrival, and the SDC picks it
# once, when it is read. The delay cells on the scan clock below move that mean (3.647 to
# 4.106 ns at ss in run full_pass_trunk), so a repair in the same session counted the held
# inputs from a register about 0.46 ns early, where sign-off counts from the new mean, and
# mended shift hold on the ports by that much more than needed. The first session (step
# clock) places the delay cells and writes shift_clock.odb; the hold repair then reads the
# SDC again on that database.
# Sign-off times one corner at a time and so takes the register nearest the mean at that
# corner, while a session with both corners takes the one nearest at both, which at ff stood
# about 0.08 ns off sign-off's: in run full_pass_split the repair left pci_oc_data[3] into
# oc_data[3] at its 0.05 ns margin and sign-off read -0.030 ns at ff. Hold is therefore
# repaired in a session for each corner (step hold, SHIFT_CORNER ff, then ss), ff first,
# since that is where shift hold binds; a delay cell only adds hold at the other corner.
set step [expr {[info exists ::env(SHIFT_STEP)] ? $::env(SHIFT_STEP) : ""}]
set hold_corner [expr {[info exists ::env(SHIFT_CORNER)] ? $::env(SHIFT_CORNER) : ""}]
if {$step eq "clock"} {
    set corners {ss ff}
    read_db $eco_dir/repaired.odb
} elseif {$step eq "hold" && $hold_corner eq "ff"} {
    set corners ff
    read_db $eco_dir/shift_clock.odb
    set hold_out $eco_dir/shift_hold_ff.odb
} elseif {$step eq "hold" && $hold_corner eq "ss"} {
    set corners ss
    read_db $eco_dir/shift_hold_ff.odb
    set hold_out $eco_dir/shift.odb
} else {
    error "eco: set SHIFT_STEP to clock, or to hold with SHIFT_CORNER ff or ss"
}
set block [ord::get_db_block]

# Corners and constraints
# The functional round repairs hold with the functional SDC only, and sign-off's shift mode
# then missed hold by up to 0.544 ns at ss on the FIFO Gray pointers into their synchronizers
# and by 0.053 ns at pci_in_stop (run full_pass_channels). One SDC mode holds per session,
# so this round has its own.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_liberty($corner)
    foreach lib $sram_libs {
        read_liberty -corner $corner $lib
    }
    set_layer_rc_from_rules $corner $rc_rules($corner)
}
set_routing_layers -signal met1-met5 -clock met3-met5
set_dont_use $dont_use_cells
set ::clock_tree_built 1

# Parasitics
# The wires are those of the routing stage, less those of the nets that the functional round
# touched. Those nets and the ones that this repair adds have no wire, so every net is
# estimated from the placement first and extraction replaces the estimate where there are
# wires.
# The hold step reads the clock step's extraction, since the delay cells add no wire but
# their own nets, which keep the estimate.
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
foreach corner $corners {
    if {$step eq "clock"} {
        extract_parasitics -ext_model_file $rc_rules($corner)
        write_spef $eco_dir/shift_$corner.spef
    }
    read_spef -corner $corner $eco_dir/shift_$corner.spef
}
# The SDC comes after the parasitics, so that its port budgets count from the register that
# sign-off takes as the mean arrival.
read_sdc constraints/phb_buffer_shift.sdc
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner [lindex $corners 0] -group_path_count 3 -format end

# Cells before this round; the clock step's delay cells are new to it
foreach inst [$block getInsts] {
    if {[string match pclk_scan_delay_* [$inst getName]]} continue
    set placed_before([$inst getId]) 1
}

# Scan clock into the PCLK tree
# In this mode SCLK drives both trees, and the PCLK tree is about 2 ns shorter than HCLK's,
# so the PCI port registers are clocked well before the mean arrival of SCLK's registers,
# from which the port budgets count. Sign-off read 1.2034 ns against its 1.2 ns (3% of the
# 40 ns period) in run full_pass_hub. Delay cells on pclk_mux's scan input, which only this
# mode uses, move the PCLK tree toward the mean until the earliest PCI port register is
# within 0.6 ns of it at ss.
proc earliest_port_register {pattern corner} {
    set earliest ""
    foreach inst [port_registers $pattern] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked]} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $times SCLK $corner]} continue
            set arrival [sta::time_sta_ui [dict get $times SCLK $corner]]
            if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        }
    }
    if {$earliest eq ""} { error "eco: no clocked register on the $pattern ports" }
    return $earliest
}
if {$step eq "clock"} {
    set scan_input [get_pins u_clock_reset.pclk_mux.cell/A1]
    if {![llength $scan_input]} { error "eco: no scan input on pclk_mux" }
    set mux_box [[$block findInst u_clock_reset.pclk_mux.cell] getBBox]
    for {set count 0} {$count <= 4} {incr count} {
        set mean [mean_clock_arrival SCLK ss]
        set offset [expr {$mean - [earliest_port_register pci_* ss]}]
        puts [format "eco: SCLK mean %.3f ns at ss, earliest PCI port register %.3f ns before it, %d delay cells" \
            $mean $offset $count]
        if {$offset <= 0.6 || $count == 4} break
        insert_buffer -load_pins $scan_input -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 \
            -location [list [expr {[$mux_box xMin] / 1000.0}] [expr {[$mux_box yMin] / 1000.0}]] \
            -buffer_name pclk_scan_delay_$count -net_name pclk_scan_delay_net_$count
    }
    write_db $eco_dir/shift_clock.odb
    exit
}
set mean [mean_clock_arrival SCLK $hold_corner]
puts [format "eco: SCLK mean %.3f ns at %s, earliest PCI port register %.3f ns before it" \
    $mean $hold_corner [expr {$mean - [earliest_port_register pci_* $hold_corner]}]]

# Hold repair
# The margin covers the gap between these wires and sign-off's extraction. A scratch run of
# the same repair on the third full pass's ECO database closed -0.544 ns to +0.051 ns with
# 72 buffers.
# This session sees only the shift mode, whose setup has over 15 ns in hand, so the repair
# cannot weigh the functional setup of the paths that it delays. It puts its buffer on the
# first net of the path, and for a port that is the net between the pin and its port buffer,
# which feeds every path from the port: in run full_pass_trunk a 1.20 ns delay cell there
# (hold17176, on sb_mretry) mended shift hold into read_retry and cost the functional path into
# sb_maddr[19] its setup (-0.083 ns at ss). Those nets are held here, so the buffer goes past
# the port buffer onto the branch whose register needs it.
set held_port_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {![string match sb_* [$bterm getName]] && ![string match pci_* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set master [[[lindex $loads 0] getInst] getMaster]
    if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf)[^_]*_[0-9]+$} [$master getName]]} continue
    $net setDoNotTouch 1
    lappend held_port_nets $net
}
puts "eco: [llength $held_port_nets] input port nets held during hold repair"
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -max_buffer_percent 2 -max_utilization 60
foreach net $held_port_nets {
    $net setDoNotTouch 0
}
report_worst_slack -min
report_worst_slack -max
report_tns -min

# Legalize the new buffers around the others
set locked {}
foreach inst [$block getInsts] {
    if {![info exists placed_before([$inst getId])] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
write_db $hold_out
