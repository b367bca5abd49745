# Clock trees of phb_buffer: HCLK trunk, hub, regional spines and local trees, PCLK tree
source flow/settings.tcl
source flow/clock_trunk.tcl
set_thread_count $thread_count

set in_db [expr {[info exists ::env(CTS_IN_ODB)] ? $::env(CTS_IN_ODB) : "$out_dir/4_scan.odb"}]
set out_db [expr {[info exists ::env(CTS_OUT_ODB)] ? $::env(CTS_OUT_ODB) : "$out_dir/5_cts.odb"}]
read_db $in_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]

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
read_sdc constraints/phb_buffer_func.sdc
unset_case_analysis [get_ports scan_en]

# Roots beside their pins
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
foreach {pin pattern} {hclk *hclk_mux.cell pclk *pclk_mux.cell} {
    set mux [find_instance $pattern *__mux2_*]
    if {[llength $mux] != 1} { error "expected one mux $pattern, found [llength $mux]" }
    set root($pin) $mux
    set box [[$block findBTerm $pin] getBBox]
    set x [expr {max($core_x0 + 1.0, double([$box xMin]) / $dbu)}]
    set y [expr {max($core_y0 + 1.0, double([$box yMin]) / $dbu)}]
    $mux setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $mux setPlacementStatus PLACED
    puts [format "cts: %s root %s at %.1f %.1f" $pin [$mux getName] $x $y]
}

# Hub
# The hub stands at the north edge of the middle band, under the centre channel of the
# upper macro row, which is the gap between its second and third macros from the west.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set upper_bottom [tcl::mathfunc::max {*}[lmap box $macro_boxes { $box yMin }]]
set upper_row [lsort -integer -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} \
    [lmap box $macro_boxes { if {[$box yMin] == $upper_bottom} { set box } else continue }]]
if {[llength $upper_row] != 4} { error "expected four macros in the upper row, found [llength $upper_row]" }
set hub_x [expr {([[lindex $upper_row 1] xMax] + [[lindex $upper_row 2] xMin]) / 2.0 / $dbu}]
set hub_y [expr {double($upper_bottom) / $dbu - 20.0}]
# The trunk climbs the middle of the lower row's west channel; the upper row starts further
# west, but the trunk turns east below it.
set lower_boxes [lmap box $macro_boxes { if {[$box yMin] == $upper_bottom} continue else { set box } }]
set west_x [expr {($core_x0 + [tcl::mathfunc::min {*}[lmap box $lower_boxes { $box xMin }]] / double($dbu)) / 2}]
puts [format "cts: hub at %.1f %.1f, trunk channel at x %.1f" $hub_x $hub_y $west_x]

# North point
# Spines into the north band start above the upper row's centre channel rather than at the
# hub. Started at the hub, about 26 of them each climbed that channel, where met4 is the only
# vertical layer of the clock range, and the global router put some on met2 up the channel
# and on met1 along the macros' top edge: in run full_pass_corners hclk_tags_spine_23 had
# 1,166 of its 1,592 um there and set the HCLK insertion at ss. From the north point only
# the north region drivers' nets climb the channel, under the trunk's wide rule.
set upper_top [tcl::mathfunc::max {*}[lmap box $upper_row { $box yMax }]]
set north_y [expr {double($upper_top) / $dbu + 20.0}]
puts [format "cts: north point at %.1f %.1f" $hub_x $north_y]

# West north point
# Spines to clusters in the west half of the north band start above the gap between the
# upper row's first and second macros instead. From the centre north point the global router
# found met3 full across the north band's west half, where the tag store's compare logic
# lies, and took those spines down the centre gap, west through the middle band and up the
# gap inside the posted pair: on the clock stage's database of run release_1_3h's netlist,
# hclk_tags_spine_8 (planned at 699 um) got 2,698 um of guide and 566 fF, and its sinks set
# the latest HCLK arrival on the guides (3.944 ns at ss). From the west north point those
# spines are short, and their region drivers' nets take that way once, under the wide rule.
set west_gap_x [expr {([[lindex $upper_row 0] xMax] + [[lindex $upper_row 1] xMin]) / 2.0 / $dbu}]
set west_limit [expr {($west_gap_x + $hub_x) / 2.0}]
puts [format "cts: west north point at %.1f %.1f, for clusters west of x %.1f" $west_gap_x $north_y $west_limit]

# Spine starts
# A spine that leaves from the hub starts up to 100 um from it toward its cluster, at most
# half way there, and sideways only when the cluster lies north of the hub. Started at the
# hub, about 90 spines left one cluster of 250 x 85 um under the upper macro row, whose edges
# the global router found full on met3 to met5 even with the clock nets routed alone. Its
# layer assignment then puts such an edge on met2 or met1 and lowers the net's layer limit
# for the rest of the net, so a spine that met one full edge at the hub ran on met1 and met2
# far beyond it.
set spine_reach 100.0
proc spine_corners {x y} {
    global hub_x hub_y north_y upper_top dbu spine_reach west_gap_x west_limit
    if {$y > double($upper_top) / $dbu} {
        set point_x [expr {$x < $west_limit ? $west_gap_x : $hub_x}]
        return [list [list $point_x $north_y] [list $point_x $y] [list $x $y]]
    }
    set dx [expr {$x - $hub_x}]
    set dy [expr {min(0.0, $y - $hub_y)}]
    set distance [expr {hypot($dx, $dy)}]
    set start [list $hub_x $hub_y]
    if {$distance > 0} {
        set reach [expr {min($spine_reach, $distance / 2)}]
        set start [list [expr {$hub_x + $reach * $dx / $distance}] [expr {$hub_y + $reach * $dy / $distance}]]
    }
    return [list $start [list [lindex $start 0] $y] [list $x $y]]
}

# HCLK trunk
# The trunk runs from the mux up the west channel and east to the hub, and its net ends on
# the gates and the free flops' drivers. Its driver is a clkinv_16, fed by a clkinv_8 beside
# the mux, so the two keep the clock's sense. A clkbuf_16 there took 0.726 ns at ss on
# sign-off's extraction of run full_pass_ports (392 fF) and gave the gates 0.648 ns of slew,
# which cost them and the free drivers about 0.2 ns more each; a clkbuf_16 has an inner stage
# of its own, while the clkinv_16's one stage drives the same load in about 0.36 ns with
# about 0.38 ns of slew. The clock wires' resistance is so low that a stage's delay follows
# the load it drives, so a repeater at the turn only added its own delay (gates at 1.635 ns
# with it, 1.313 ns without, at ss on the estimate).
set repeater sky130_fd_sc_hd__clkbuf_16
lassign [$root(hclk) getLocation] x y
set mux_x [expr {double($x) / $dbu}]
set mux_y [expr {double($y) / $dbu}]
set trunk_net [output_net $root(hclk)]
set corners [list [list $mux_x $mux_y] [list $west_x $mux_y] [list $west_x $hub_y] [list $hub_x $hub_y]]
set pre_net [add_clock_buffer hclk_trunk_0 sky130_fd_sc_hd__clkinv_8 $trunk_net [net_loads $trunk_net] $mux_x $mux_y]
set hub_net [add_clock_buffer hclk_trunk_1 sky130_fd_sc_hd__clkinv_16 $pre_net [net_loads $pre_net] $mux_x $mux_y]
set trunk_nets [list $pre_net $hub_net]
lassign [points_along $corners 1] length
puts [format "cts: trunk %.0f um, clkinv_8 and clkinv_16 at the mux" $length]

# Regional gates at the hub
set gates [find_instance u_clock_reset.gate_*.cell *__sdlclkp_*]
if {[llength $gates] != 6} { error "expected six regional gates, found [llength $gates]" }
set gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates]
set gate_pins [lmap gate $gates { $gate findITerm CLK }]
set free_sinks {}
foreach iterm [net_loads $hub_net] {
    if {$iterm ni $gate_pins} { lappend free_sinks $iterm }
}
set direct_spines 4
set driver_spines 10
set regions [list [list free $hub_net [sink_groups $free_sinks [expr {double($upper_top) / $dbu}]] $hub_x [expr {$hub_y - 8.0}]]]
set index 0
foreach gate $gates {
    regexp {gate_([a-z_]+)\.cell$} [$gate getName] -> region
    set x [expr {$hub_x + ($index - 2.5) * 16.0}]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($hub_y * $dbu)}]
    $gate setPlacementStatus PLACED
    set gated_net [output_net $gate]
    lappend regions [list $region $gated_net [sink_groups [net_loads $gated_net] [expr {double($upper_top) / $dbu}]] $x [expr {$hub_y + 3.0}]]
    incr index
}

# Spines and leaves
# A clkbuf_16 at the hub starts a spine to each cluster of at most 180 cell sinks, and the
# spine's net feeds the cluster's leaf buffers directly, one clkbuf_16 for about 20 sinks.
# A tree builder's root buffer at the spine's end was a whole stage (0.55 ns on the latest
# path at ss). For the same reason as on the trunk a spine gets a repeater only every 2 mm.
# A macro pin's spine ends in a buffer beside the pin that drives it alone, since the two
# clock pins of an SRAM stand at opposite corners. The spines start on the gate's own net
# (the hub net for the free flops); the region drivers go in once the spines are final.
set spine_pitch 2000.0
set taps {}
set spine_count [dict create]
set cell_spines {}
foreach entry $regions {
    lassign $entry region source_net groups
    dict set spine_count $region 0
    foreach group $groups {
        set index [dict get $spine_count $region]
        dict incr spine_count $region
        lassign [tap_location $group] x y
        set corners [spine_corners $x $y]
        set loads [lmap sink $group { lindex $sink 0 }]
        set prefix hclk_${region}_spine_$index
        set macro [is_macro_pin [lindex $loads 0]]
        lassign [add_clock_chain $prefix $repeater $source_net $loads $corners $spine_pitch $macro] nets length
        set leaves 0
        if {!$macro} {
            foreach part [leaf_groups $group 100.0] {
                add_clock_buffer ${prefix}_leaf_$leaves $repeater [lindex $nets end] [lmap sink $part { lindex $sink 0 }] \
                    {*}[centroid $part]
                incr leaves
            }
            lappend cell_spines [list $region $prefix $source_net [lindex $nets end]]
        }
        lappend taps [list [lindex $nets end] [$block findInst ${prefix}_0]]
        puts [format "cts: %-13s spine %2d to %6.1f %6.1f, %4d sinks, %5.0f um, %d buffers, %2d leaves" \
            $region $index $x $y [llength $loads] $length [llength $nets] $leaves]
    }
}

# Heavy spines
# A spine buffer's delay, and the input slew and so the delay of the leaves behind it, follow
# the load that it drives. In run full_pass_ports the spines that set the HCLK insertion at
# ss drove 450 to 680 fF (hclk_posted_spine_8: 1.056 ns for the spine stage, 1.038 ns of slew
# into its leaves, 3.778 ns at the latest sink), while the spines under 300 fF took about
# 0.6 ns and their leaves about 0.47 ns; the balance stages then raised the other spines
# toward those. So a spine whose net carries more than 310 fF on the placement estimate is
# split: its leaves are halved along the longer side of their spread, and the second half
# gets a spine of its own, to the leaf nearest that half's centre. A second round splits
# only spines still over 380 fF or 450 um of spread (below), halves included. In run
# full_pass_trunk one such half, hclk_posted_spine_12 (425 fF on the estimate, 634 fF
# extracted), set the HCLK insertion at 3.632 ns, while splitting down to 300 fF everywhere
# only left the far spines near 300 fF, since each half keeps the whole wire from the hub,
# and loaded the region drivers. The limits were 330 and 400 fF while the spines started at
# the hub. Starting up to 100 um out takes up to about 20 fF of wire off each spine, and at
# those limits the far spine in the west of the lower band was split once instead of twice
# and set the HCLK insertion.
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [net_loads $net] {
        lappend sinks [list [$iterm getInst] {*}[pin_location $iterm]]
    }
    return $sinks
}
# The estimate leaves an ideal clock's wires out, so the clocks are propagated while the
# spines are weighed.
set_propagated_clock [all_clocks]
# A spine whose leaves spread over more than 450 um (half-perimeter) is split too, whatever
# its load: the placement estimate prices its net as a short tree, and the global route does
# not. hclk_posted_spine_4, three leaves 760 um apart in the north band, read 436 fF and the
# latest HCLK sink (3.781 ns at ss) on the guides of the clock stage's global route.
set spine_spread_limit 450.0
set split_count 0
foreach spine_load_limit {310e-15 380e-15} {
    estimate_parasitics -placement
    set heavy {}
    foreach spine $cell_spines {
        set net [lindex $spine 3]
        set load [[get_nets [$net getName]] capacitance [sta::find_scenes ss] max]
        if {[llength [net_loads $net]] < 2} continue
        set leaves [leaf_sinks $net]
        set xs [lmap leaf $leaves { lindex $leaf 1 }]
        set ys [lmap leaf $leaves { lindex $leaf 2 }]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$load > $spine_load_limit || $spread > $spine_spread_limit} { lappend heavy [list {*}$spine $load] }
    }
    foreach spine $heavy {
        lassign $spine region prefix source_net net load
        set leaves [leaf_sinks $net]
        set xs [lmap leaf $leaves { lindex $leaf 1 }]
        set ys [lmap leaf $leaves { lindex $leaf 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $axis $leaves]
        set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
        set index [dict get $spine_count $region]
        dict incr spine_count $region
        set new_prefix hclk_${region}_spine_$index
        lassign [centroid $moved] cx cy
        set best {}
        set best_distance Inf
        foreach leaf $moved {
            set distance [expr {abs([lindex $leaf 1] - $cx) + abs([lindex $leaf 2] - $cy)}]
            if {$distance < $best_distance} {
                set best [lrange $leaf 1 2]
                set best_distance $distance
            }
        }
        lassign [clear_of_macros {*}$best] x y
        set corners [spine_corners $x $y]
        set loads [lmap leaf $moved { [lindex $leaf 0] findITerm A }]
        lassign [add_clock_chain $new_prefix $repeater $source_net $loads $corners $spine_pitch 0] nets length
        set leaf_index 0
        foreach leaf $moved {
            [lindex $leaf 0] rename ${new_prefix}_leaf_$leaf_index
            incr leaf_index
        }
        lappend taps [list [lindex $nets end] [$block findInst ${new_prefix}_0]]
        lappend cell_spines [list $region $new_prefix $source_net [lindex $nets end]]
        incr split_count
        puts [format "cts: %s %.0f fF, split: %d of its leaves to %s at %.1f %.1f, %.0f um" \
            $prefix [expr {$load * 1e15}] [llength $moved] $new_prefix $x $y $length]
    }
}
unset_propagated_clock [all_clocks]
puts "cts: $split_count heavy spines split"

# North starts after the splits
# A split leaves the first half on the start that was chosen for the whole cluster, so each
# north spine's first buffer goes to the north point on the side of its own leaves. A split
# of a spread spine had left hclk_posted_spine_11 with one leaf at x 339 on the centre north
# point, 820 um away across the north band, and its sinks the latest on the guides.
foreach spine $cell_spines {
    set start [$block findInst [lindex $spine 1]_0]
    lassign [$start getLocation] sx sy
    if {$sy <= $upper_top} continue
    set point_x [expr {[lindex [centroid [leaf_sinks [lindex $spine 3]]] 0] < $west_limit ? $west_gap_x : $hub_x}]
    if {abs($sx / double($dbu) - $point_x) < 100.0} continue
    lassign [clear_of_macros $point_x $north_y] x y
    $start setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    puts [format "cts: [$start getName] moved to the north point at %.1f %.1f" $x $y]
}

# West inverters
# A west north driver of more than three spines and its spines' first buffers are clkinv_16,
# two inversions that keep the clock's sense. A clkbuf_16 has an inner stage of its own and
# is slow into a long wire from a slow input, as on the trunk. In run release_1_3j the tag
# store's west driver drove its net of about 1,030 um (303 fF on the rerouted extraction) in
# 0.635 ns, and hclk_tags_spine_10_0 then saw 0.49 ns of slew and took 0.787 ns into 322 fF,
# which set the latest HCLK sink at 3.628 ns at ss. On the same wires, taken as lumped loads,
# the inverters put that sink 0.30 ns earlier. The clkinv_16's input puts 31 fF more on the
# tag store's gate, which makes the other tag spines about 0.18 ns later at this stage, so
# only a driver of several spines gains. Inverting the three smaller west drivers as well
# raised the latest spine at this stage from 3.395 to 3.571 ns.
set west_inverter sky130_fd_sc_hd__clkinv_16
set west_inverted_spines 3
proc invert_clock_buffer {inst master_name} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set input_net [[$inst findITerm A] getNet]
    set output_net [output_net $inst]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [$inst findITerm A]
}

# Region drivers
# A gate with few spines drives them itself. A gate with more drives a clkbuf_16 region
# driver beside it for every ten spines, because the gate's delay grows by about 3.3 ns/pF
# of load against 1.1 ns/pF for a clkbuf_16. The free flops' spines hang on drivers of
# their own on the hub net. Spines that start at either north point always get drivers of
# their own at the hub, so that only those drivers' nets climb the upper row's centre gap or
# the gap inside the posted pair, and no gate drives the 430 um climb itself. Drivers are
# named with a letter when a group has several, so that the clock stage report still knows
# them.
set tap_names [lmap tap $taps { [lindex $tap 1] getName }]
set north_nets {}
foreach entry $regions {
    lassign $entry region source_net groups x y
    set starts [dict create south {} north {}]
    foreach tap_name $tap_names {
        if {![regexp "^hclk_${region}_spine_\\d+_0\$" $tap_name]} continue
        set start [$block findInst $tap_name]
        set side [expr {[lindex [$start getLocation] 1] > $upper_top ? "north" : "south"}]
        dict lappend starts $side [$start findITerm A]
    }
    set spines [expr {[llength [dict get $starts south]] + [llength [dict get $starts north]]}]
    if {$region ne "free" && $spines <= $direct_spines && ![llength [dict get $starts north]]} {
        puts [format "cts: %-13s %3d spines, driven by the gate" $region $spines]
        continue
    }
    # A driver takes spines that leave side by side, so that its net stays short. Spines
    # from the west north point get drivers of their own.
    set west [list]
    set centre [list]
    foreach iterm [dict get $starts north] {
        if {[lindex [[$iterm getInst] getLocation] 0] < $west_limit * $dbu} { lappend west $iterm } else { lappend centre $iterm }
    }
    dict set starts north $centre
    dict set starts north_west $west
    set column 0
    foreach side {south north north_west} {
        set members [lsort -real -index 1 [lmap iterm [dict get $starts $side] {
            lassign [[$iterm getInst] getLocation] sx sy
            list $iterm [expr {atan2($sy / double($dbu) - $y, $sx / double($dbu) - $x)}]
        }]]
        set members [lmap member $members { lindex $member 0 }]
        if {![llength $members]} continue
        set count [expr {int(ceil(double([llength $members]) / $driver_spines))}]
        set size [expr {int(ceil(double([llength $members]) / $count))}]
        for {set part 0} {$part < $count} {incr part} {
            set part_members [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            set name hclk_${region}_[expr {$side eq "south" ? "" : "${side}_"}][expr {$count > 1 ? "[lindex {a b c d e f g h} $part]_" : ""}]driver
            set master $repeater
            if {$side eq "north_west" && [llength $part_members] > $west_inverted_spines} {
                set master $west_inverter
                set part_members [lmap iterm $part_members { invert_clock_buffer [$iterm getInst] $west_inverter }]
            }
            set net [add_clock_buffer $name $master $source_net $part_members [expr {$x + $column * 6.0}] $y]
            if {$side ne "south"} { lappend north_nets $net }
            incr column
        }
        puts [format "cts: %-13s %3d %s spines, %d region drivers" $region [llength $members] $side $count]
    }
}
# The inverted spine buffers are new instances, so the taps find their first buffers again
set taps [lmap tap $taps name $tap_names { lreplace $tap 1 1 [$block findInst $name] }]
global_connect
detailed_placement

# Hand-placed clock cells are held, so that later legalization leaves the hub as built.
foreach inst [$block getInsts] {
    if {[string match hclk_* [$inst getName]] || $inst in $gates || $inst in [list $root(hclk) $root(pclk)]} {
        $inst setPlacementStatus FIRM
    }
}

# PCLK tree
# Only the PCLK root is listed, so the HCLK trunk, spines and leaves stay as built.
set pclk_net [output_net $root(pclk)]
clock_tree_synthesis -clk_nets [$pclk_net getName] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf $repeater -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# Each spine whose latest sink sees the clock early gets clkbuf_4 stages at the hub, ahead
# of its first buffer, until its latest arrival at ss is within one stage of a target fixed
# once: 3.3 ns, the insertion budget, but never more than 0.1 ns below the latest spine as
# built, which keeps the skew under its limit while that spine is over budget. Balancing
# mean arrivals to the latest mean in each round instead raised the target round by round:
# in run full_pass_channels the latest sink sat behind two balance stages, and every spine
# had one to five. Arrivals are read for every spine before any stage goes in, and the stage
# delay is the one sign-off measured for a clkbuf_4 there, rounded down.
proc tap_arrivals {net} {
    set arrivals {}
    foreach iterm [clock_sinks $net] {
        lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    return [lsort -real $arrivals]
}
set stage_master sky130_fd_sc_hd__clkbuf_4
set balance_limit 3.3
set balance_spread 0.1
set stage_delay 0.26
proc tap_summary {} {
    global taps
    set summary {}
    foreach tap $taps {
        set arrivals [tap_arrivals [lindex $tap 0]]
        if {![llength $arrivals]} { error "spine [[lindex $tap 1] getName] reaches no clock pin" }
        lappend summary [list [lindex $arrivals 0] [lindex $arrivals end]]
    }
    return $summary
}
set summary [tap_summary]
set latest [tcl::mathfunc::max {*}[lmap pair $summary { lindex $pair 1 }]]
set target [expr {max(min($latest, $balance_limit), $latest - $balance_spread)}]
puts [format "cts: latest spine %.3f ns, balance target %.3f ns" $latest $target]
for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach tap $taps pair $summary {
        set start [lindex $tap 1]
        set stages [expr {int(($target - [lindex $pair 1]) / $stage_delay)}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set input [$start findITerm A]
            lassign [$start getLocation] x y
            add_clock_buffer [$start getName]_delay_$round$stage $stage_master [$input getNet] [list $input] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
            incr added
        }
    }
    if {$added} {
        detailed_placement
        estimate_parasitics -placement
    }
    set summary [tap_summary]
    puts [format "cts: balance round %d, %d stages added, sinks %.3f to %.3f ns" $round $added \
        [tcl::mathfunc::min {*}[lmap pair $summary { lindex $pair 0 }]] \
        [tcl::mathfunc::max {*}[lmap pair $summary { lindex $pair 1 }]]]
    if {!$added} break
}

# Clock cells held
# Every buffer and inverter of both trees, the balance stages and the PCLK tree builder's
# cells included, is fixed once the trees are balanced, so that no later legalization moves
# a clock cell away from the guides that the routing stage keeps for its nets.
proc tree_cells {net} {
    set cells {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} continue
            lappend cells $inst
            set out [output_net $inst]
            if {$out ne "NULL"} { lappend queue $out }
        }
    }
    return $cells
}
set held 0
foreach root_cell [list $root(hclk) $root(pclk) {*}$gates] {
    foreach inst [tree_cells [output_net $root_cell]] {
        $inst setPlacementStatus FIRM
        incr held
    }
}
puts "cts: $held clock buffers and inverters fixed"

# Timing repair
# Port budgets follow the tree through at_mean_arrival, so the constraints are read again
# once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/phb_buffer_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The scan links were stitched after placement's own repair, so their slew and load are
# repaired here. The gate enables now run from their logic to the hub, and routing will
# lengthen them further, so setup is repaired with a margin.
repair_design
repair_timing -setup -setup_margin 0.3 -verbose

# Rebuffer chains
# While it fails on one endpoint, setup repair can string rebuffer cells one behind another
# on a side branch; on the current placement it put 26 in series into a delayed-read entry's
# slot select, 6 ns at ss. Every chain of three or more is taken out again, and setup is
# repaired once more without new buffers.
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match rebuffer* [[$driver getInst] getName]]} {
                set upstream([$inst getName]) [[$driver getInst] getName]
            }
        }
    }
}
set heads {}
foreach name [array names upstream] {
    set depth 1
    set chain [list $name]
    while {[info exists upstream([lindex $chain end])] && $depth < 1000} {
        lappend chain $upstream([lindex $chain end])
        incr depth
    }
    if {[llength $chain] >= 3} {
        foreach member $chain { dict set heads $member 1 }
    }
}
set chained [dict keys $heads]
puts "cts: [llength $chained] rebuffer cells in chains of three or more"
if {[llength $chained]} {
    remove_buffers {*}[lmap name $chained { get_cells $name }]
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.3 -skip_buffering -verbose
}
repair_timing -hold -hold_margin 0.02 -verbose
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Trunk wires
# The trunk nets get double width and double spacing on met4 and met5. The rule goes on
# last, because repair with it in place has stopped in global routing (GRT-0183). The
# spines keep the default rule: about 80 of them leave the hub, one for each cluster of
# sinks, and with the rule on them as well the global router overflowed and spent over
# 40 minutes dropping the rule net by net (GRT-0273). The few north region drivers' nets,
# which climb the upper row's centre gap or the gap inside the posted pair, get the trunk's
# rule.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {met4 met5} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_double -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_double]
foreach net [concat $trunk_nets $north_nets] {
    $net setNonDefaultRule $rule
}
puts "cts: clock_double on [llength $trunk_nets] trunk nets and [llength $north_nets] north driver nets"

# Clock nets first in layer assignment
# The global router assigns layers net by net, nets with a routing rule first and then the
# rest from the shortest wire per pin, so the spines came last. Where it finds met3 to met5
# full on an edge it puts the edge on met2 or met1 and lowers the net's layer limit for the
# rest of it, and the same happens when a net that got an antenna diode is routed again among
# the others. After the ECO reroute of run full_pass_skew, hclk_posted_spine_13 kept 1,148 of
# its 2,145 um on met1 and met2 and hclk_outbound_spine_9 1,113 of its 1,571 um. Every clock
# net that drives no register and has no rule yet therefore gets one of the default width and
# spacing, which puts it first and takes no more room. The scan clock's net from its port
# buffer to both muxes is no clock in the functional constraints, so it is marked as one here,
# or it is routed as a signal (all of its 1,181 um on met1 and met2 in that run).
set scan_clock [output_net [port_buffer [$block findBTerm sclk]]]
$scan_clock setSigType CLOCK
set widths {}
set spacings {}
foreach name {met1 met2 met3 met4 met5} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
    lappend spacings $name [expr {double([$layer getSpacing]) / $dbu}]
}
create_ndr -name clock_single -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_single]
set single_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [llength [$net getITerms]] < 2} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} { set leaf 1 }
    }
    if {$leaf} continue
    $net setNonDefaultRule $rule
    incr single_nets
}
puts "cts: clock_single on $single_nets clock nets that drive no register, [$scan_clock getName] among them"
global_connect
write_db $out_db

# Reports
report_design_area
report_clock_skew
report_clock_latency
report_checks -path_delay max -corner ss -to [get_pins u_clock_reset.gate_*.cell/GATE] -group_path_count 6 \
    -endpoint_path_count 1 -format end
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
