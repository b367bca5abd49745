# Spare-cell kits and clusters of phb_buffer, read by the placement stage and the spare-cell check

# Kits
# Cell, then its count in a full and in a half kit
set spare_kit {
    sky130_fd_sc_hd__sdfrtp_2  8 4
    sky130_fd_sc_hd__sdfstp_2  2 1
    sky130_fd_sc_hd__mux2_2    6 3
    sky130_fd_sc_hd__nand2_2   8 4
    sky130_fd_sc_hd__nor2_2    6 3
    sky130_fd_sc_hd__nand3_2   4 2
    sky130_fd_sc_hd__nor3_2    4 2
    sky130_fd_sc_hd__a21oi_2   4 2
    sky130_fd_sc_hd__o21ai_2   4 2
    sky130_fd_sc_hd__xor2_2    4 2
    sky130_fd_sc_hd__inv_2    12 6
    sky130_fd_sc_hd__buf_4     8 4
    sky130_fd_sc_hd__diode_2   2 2
}

# Clusters
# Name, band, kit, and the instances, mostly registers, whose centroid places the cluster
set spare_clusters {
    registers     middle full {u_register_port.ob_* u_register_port.ib_*}
    register_port south  full {u_register_port.reg_*}
    sysbus_master north  full {u_sysbus_port.sb_m* u_sysbus_port.sb_w*}
    snoop         north  full {u_sysbus_port.snoop_* u_snoop_tags.snoop_* u_snoop_tags.posted_hit*}
    sysbus_read   north  half {u_sysbus_port.fill_* u_sysbus_port.read_* u_sysbus_port.head_id* u_sysbus_port.tail_id*}
    sysbus_target north  full {u_sysbus_port.sb_t* u_sysbus_port.sb_c* u_sysbus_port.target_*}
    posted        middle full {u_posted_write.*}
    delayed       middle full {u_delayed_read.*}
    outbound      middle half {u_outbound.run_* u_outbound.slot_* u_outbound.completion_*}
    pci_inbound   south  full {u_pci_port.ordered_fifo.* u_pci_port.in_*}
    pci_response  south  half {u_pci_port.response_fifo.* u_pci_port.rd_* u_pci_port.pci_rd_*}
    pci_outbound  south  full {u_pci_port.outbound_fifo.* u_pci_port.ob_* u_pci_port.oc_* u_pci_port.pci_ob_*}
    drain         south  half {u_outbound.word_*}
}

set spare_diode_master sky130_fd_sc_hd__diode_2

# Macro rows
# Each row runs from the lowest to the highest edge of its macros, with their halos, across
# the whole core, so its open stretches count too. No spare may overlap one.
set spare_halo 5.0
proc spare_macro_rows {block} {
    global spare_halo
    set dbu [$block getDefUnits]
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend spans [list [expr {double([$box yMin]) / $dbu - $spare_halo}] [expr {double([$box yMax]) / $dbu + $spare_halo}]]
    }
    set rows {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span y0 y1
        if {[llength $rows] && $y0 <= [lindex $rows end 1]} {
            lset rows end 1 [expr {max([lindex $rows end 1], $y1)}]
        } else {
            lappend rows $span
        }
    }
    if {[llength $rows] != 2} { error "expected two macro rows, found [llength $rows]" }
    return $rows
}
