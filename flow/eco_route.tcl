# Reroute of phb_buffer after both ECO rounds: every signal net from a new global route
source flow/settings.tcl
set_thread_count 12
set eco_dir $out_dir/eco
read_db $eco_dir/shift.odb
set block [ord::get_db_block]
set_placement_padding -masters $tie_master -left 1 -right 1

# Corners and constraints
# The global router keeps a net on the clock layers (met3 to met5) only when the timer knows
# it as a clock net. Without the constraints, the reroute of run full_pass_hub laid the spine
# hclk_outbound_spine_6 on met1 and met2 (about 2,100 um), which took 1.280 ns of wire at ss,
# set the HCLK insertion (4.874 ns) and skew (1.356 ns) and the worst hold miss. The
# functional constraints are read as in the routing stage, so clock nets route as they did
# there.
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

# Clock nets and their layers
source flow/clock_layers.tcl

# NPC spacing between abutting cells
source flow/npc_spacing.tcl
check_placement

# Old wires
# Every signal wire is routed again. Kept wires would need a session without
# extract_parasitics, which rewrites them as ordered paths that the router misreads (DRT-1010
# on 50 untouched nets), and even then routing the 3,702 touched nets of the first round
# around the kept wires took 96 minutes, against 31.5 for the whole block at routing.
set rewired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: $rewired wires removed"

# Global route
# The same layer derating as the routing stage. The new cells have no guides of their own, so
# the whole block is routed globally again, which takes a few minutes.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.55
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3-met5 0.0
# As in the routing stage, every clock net keeps its non-default rule, so that the spines
# get their layers ahead of the signal nets.
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $eco_dir/route_congestion.rpt -verbose

# Detailed route
# As in the routing stage, 20 rounds of the router at most, and 8 for each antenna round.
set route_arguments [list -output_drc $eco_dir/route_drc.rpt -droute_end_iter 20 -verbose 1]
set reroute_arguments [list -output_drc $eco_dir/route_drc.rpt -droute_end_iter 8 -verbose 1]
detailed_route {*}$route_arguments

# Antennas
# As in the routing stage, the kept SRAM pin nets may take diodes. Three rounds left one SRAM
# read-data net over the rule in run full_pass_hub (490, 31, 3 and 1 nets), so there are five.
set diode_master sky130_fd_sc_hd__diode_2
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
for {set round 1} {$round <= 5} {incr round} {
    if {![check_antennas -report_file $eco_dir/antennas.rpt]} break
    repair_antennas $diode_master -ratio_margin 10 -allow_congestion
    check_placement
    detailed_route {*}$reroute_arguments
}
check_antennas -report_file $eco_dir/antennas.rpt

# Layers of the clock nets
# The router keeps only the clock nets that drive no register on met3 to met5, and may still
# detour them onto met1 and met2 where the channels are full. Their routed length on each
# layer is reported for the run record.
set layer_report {}
set layer_totals [dict create]
foreach net [clock_nets $block {hclk pclk sclk}] {
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} { set leaf 1 }
    }
    if {$leaf} continue
    set lower 0.0
    set total 0.0
    dict for {layer length} [wire_layers $net] {
        set total [expr {$total + $length}]
        if {$layer in {met1 met2}} { set lower [expr {$lower + $length}] }
        if {![dict exists $layer_totals $layer]} { dict set layer_totals $layer 0.0 }
        dict set layer_totals $layer [expr {[dict get $layer_totals $layer] + $length}]
    }
    lappend layer_report [list [$net getName] $lower $total]
}
puts "eco: [llength $layer_report] clock nets that drive no register, routed length by layer (um):"
dict for {layer length} $layer_totals {
    puts [format "eco:   %-6s %10.0f" $layer $length]
}
puts "eco: most on met1 and met2 (um of um):"
foreach row [lrange [lsort -real -decreasing -index 1 $layer_report] 0 9] {
    puts [format "eco:   %-40s %8.1f of %8.1f" {*}$row]
}

# Fill
filler_placement {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
global_connect
check_placement
foreach net $kept_nets {
    $net setDoNotTouch 1
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
