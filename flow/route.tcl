# Routing of phb_buffer: global route, antennas, decap, detailed route on met1 to met5
source flow/settings.tcl
set_thread_count 12
read_db $out_dir/5_cts.odb

# Corners and constraints
define_corners ss ff
foreach corner {ss ff} {
    read_liberty -corner $corner $cell_liberty($corner)
    foreach lib $sram_libs {
        read_liberty -corner $corner $lib
    }
    set_layer_rc_from_rules $corner $rc_rules($corner)
}
set ::clock_tree_built 1
read_sdc constraints/phb_buffer_func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells

# conb_1 beside some cells breaks npc.2 in the GDS, so it keeps a site of padding on each
# side through every legalization below (diodes and decap).
set_placement_padding -masters $tie_master -left 1 -right 1

# Global route
# Lower layers are derated most because the pin access on met1 and met2 crowds there.
# met3 to met5 keep their whole capacity less what the straps take. The global router
# routes in two dimensions over every layer's capacity and then assigns layers, and where
# met3 to met5 are full it puts clock nets on met1 and met2 despite their layer range. With
# met1 0.45, met2 0.35 and met3-met5 0.1, a global route of the clock stage's database gave
# the clock nets that drive no register 7.4 mm of guides on met1 and met2 (up to 704 um on
# one spine); with 0.55, 0.45 and 0 it gave 5.0 mm, and no cell spine over 310 um.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.55
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3-met5 0.0
# After the wire estimate was corrected, placement came out 9% longer, and 32 nets (12 of
# them clock spines, which route on met3 to met5 only) kept 694 gcells of overflow over the
# upper macro row after 59 rounds. The detailed router is left to find their detours.
# Every clock net keeps its non-default rule in the global routes: the router assigns the
# layers of rule nets first, so the spines get met3 to met5 ahead of the signal nets.
# The first layouts of release 1.3 took every rule off, since the old floorplan's overflow
# made the router strip rules net by net (GRT-0273, run release_1_3g). On the new floorplan
# run release_1_3h kept that, and its north spines were laid on met1 and met2
# (hclk_tags_spine_8 planned at 699 um, routed at 2,434 um), for an HCLK insertion of
# 4.459 ns at ss. On its clock stage's database the global route kept no overflow with
# every rule on and read the latest HCLK sink 0.26 ns earlier on the guides.
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $out_dir/route_congestion.rpt -verbose

# Timing at global route
estimate_parasitics -global_routing
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3

# Repair on the guides
# The long nets of the entry table, the FIFO write decode and the port cones read about
# 1.2 ns slower at ss on the guides than on the placement estimate, which is all the clock
# stage's repair saw, so setup is repaired once more here and the touched nets rerouted.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement
# The repair's buffers can leave a little overflow where the first route had none, and the
# detailed router takes those detours as it does the first route's, so the stage goes on.
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/route_congestion_repair.rpt
write_db $out_dir/6_0_repaired.odb
estimate_parasitics -global_routing
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner ss -to [get_pins u_clock_reset.gate_*.cell/GATE] \
    -group_path_count 6 -endpoint_path_count 1 -format end

# Antennas on the guides
# The ratio margin leaves room for the detailed router's own detours. At 30% the routing
# trial still had 153 nets over the limit on its wires, and each round of diodes after
# detailed routing costs another 15 to 20 minutes of routing, so the margin is 50%.
# The guides keep some overflow, and without -allow_congestion the reroute after the first
# jumpers was still in maze routing 45 minutes later.
# The short SRAM pin nets are kept from repair, but a diode on them is harmless, so their
# dont_touch is lifted while routing and set again before the database is written.
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
set diode_master sky130_fd_sc_hd__diode_2
repair_antennas $diode_master -iterations 5 -ratio_margin 50 -allow_congestion
check_placement

# Decap where the static drop is highest
# Capacitance of each cell is its gate oxide area (nfet and pfet) at about 8.5 fF/um2.
# The target is near the charge that the cells switch in one HCLK cycle (about 30 mW at
# 1.6 V and 80 MHz), so the grid has a cycle's worth of local charge.
analyze_power_grid -net VPWR -corner ss
insert_decap -target_cap 150 -cells {
    sky130_fd_sc_hd__decap_12 0.057
    sky130_fd_sc_hd__decap_8 0.035
    sky130_fd_sc_hd__decap_6 0.024
    sky130_fd_sc_hd__decap_4 0.013
    sky130_fd_sc_hd__decap_3 0.007
}
# Decap is locked because remove_fillers takes every unlocked spacer cell, and an ECO
# must keep it.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *__decap_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
check_placement

write_db $out_dir/6_1_global.odb

# Detailed route
# The router stops after 20 rounds even with violations left, so that a block whose guides
# overflow still reaches sign-off, which counts what is left. On the overflowing guides of
# run full_pass_decode the count fell from 41,056 to 319 in the first 11 rounds (55 minutes),
# and the later rounds grew longer.
set route_arguments [list -output_drc $out_dir/route_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_arguments

# Antennas on the wires
# A net that still breaks the rule gets diodes and is routed again, three rounds at most.
# Each round reroutes around the diodes with at most 8 rounds of the router, since violations
# left by the first route would otherwise take it through all 20 again.
set reroute_arguments [list -output_drc $out_dir/route_drc.rpt -droute_end_iter 8 -verbose 1]
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $out_dir/route_antennas.rpt]} break
    repair_antennas $diode_master -ratio_margin 10 -allow_congestion
    check_placement
    detailed_route {*}$reroute_arguments
}
check_antennas -report_file $out_dir/route_antennas.rpt

foreach net $kept_nets {
    $net setDoNotTouch 1
}
global_connect
report_design_area
write_db $out_dir/6_route.odb
