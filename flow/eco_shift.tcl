# Hold repair of phb_buffer in the shift mode, on the functional ECO round's database
source flow/settings.tcl
set_thread_count 12
set eco_dir $out_dir/eco
read_db $eco_dir/repaired.odb
set block [ord::get_db_block]

# Corners and constraints
# The functional round repairs hold with the functional SDC only, and sign-off's shift mode
# then missed hold by up to 0.544 ns at ss on the FIFO Gray pointers into their synchronizers
# and by 0.053 ns at pci_in_stop (run full_pass_channels). One SDC mode holds per session,
# so this round has its own.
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
set ::clock_tree_built 1
read_sdc constraints/phb_buffer_shift.sdc

# Parasitics
# The wires are those of the routing stage, and a net that the functional round cut keeps its
# old wire, which overstates it. Nets that the functional round or this repair added have
# no wire, so every net is estimated from the placement first and extraction replaces the
# estimate where there are wires.
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
foreach corner {ss ff} {
    extract_parasitics -ext_model_file $rc_rules($corner)
    write_spef $eco_dir/shift_$corner.spef
    read_spef -corner $corner $eco_dir/shift_$corner.spef
}
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner ss -group_path_count 3 -format end

# Hold repair
# The margin covers the gap between these wires and sign-off's extraction. A scratch run of
# the same repair on the third full pass's ECO database closed -0.544 ns to +0.051 ns with
# 72 buffers.
foreach inst [$block getInsts] {
    set placed_before([$inst getId]) 1
}
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -max_buffer_percent 2 -max_utilization 60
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
write_db $eco_dir/shift.odb
