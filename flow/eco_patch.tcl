# Last repair of phb_buffer on the rerouted database: slew, capacitance, hold and the last
# setup misses on its own extraction, with only the touched nets routed again
source flow/settings.tcl
source flow/clock_layers.tcl
set_thread_count 12
set eco_dir $out_dir/eco

# Rounds
# The repair reads extracted wires for the nets it leaves alone and the placement estimate for
# the nets it touches, which are routed only afterwards. In run full_pass_trunk a load sized up
# by the setup repair put its driver on a re-estimated net within its limit, and the route
# then came out longer: _80773_ (o21ai_0) at 28.37 fF against 26.56 fF at sign-off. Each round
# therefore repairs the previous round's routed and extracted database, where only what the
# round itself touches is estimated.
# The shift mode's hold was last repaired on the routing stage's wires (the shift-mode ECO),
# and the reroute moves every wire and so every clock arrival: in runs full_pass_split and
# full_pass_corners that repair read pci_oc_data[3] into u_pci_port.oc_data[3] at or above its
# 0.05 ns margin, and sign-off read -0.030 and -0.025 ns at ff after the reroute, with no
# delay cell on the path. So rounds 2 and 3 repair shift-mode hold on the rerouted wires, one
# corner a session as sign-off times them (ff first, where shift hold binds, then ss), and
# round 4 repairs the functional mode once more, so that setup lost to a shift-mode hold
# buffer and any slew or capacitance that the routes of rounds 1 to 3 bring are mended last.
# Round 0 only puts in the HCLK skew stages (see below) and routes them, since an edit made
# once the parasitics are set up stops the repair that follows (EST-0104), and round 1
# then repairs on that route's own extraction. Each round has its own extraction session
# (PATCH_EXTRACT). Round 4 writes patched.odb.
set patch_round [expr {[info exists ::env(PATCH_ROUND)] ? $::env(PATCH_ROUND) : ""}]
set round_table {
    0 {skew ss final.odb patched_0.odb}
    1 {func {ss ff} patched_0.odb patched_1.odb}
    2 {shift ff patched_1.odb patched_2.odb}
    3 {shift ss patched_2.odb patched_3.odb}
    4 {func {ss ff} patched_3.odb patched.odb}
}
if {![dict exists $round_table $patch_round]} {
    error "eco: set PATCH_ROUND to one of [dict keys $round_table]"
}
lassign [dict get $round_table $patch_round] patch_mode patch_corners patch_in patch_out
set patch_in $eco_dir/$patch_in
set patch_out $eco_dir/$patch_out
puts "eco: round $patch_round, $patch_mode mode at $patch_corners, [file tail $patch_in] to [file tail $patch_out]"
read_db $patch_in
set block [ord::get_db_block]

# Parasitics
# Extraction rewrites the wires as ordered paths, which the router then misreads (DRT-1010
# on untouched nets), so it runs in a session of its own (PATCH_EXTRACT) and the repair
# session reads its SPEF.
if {[info exists ::env(PATCH_EXTRACT)]} {
    define_process_corner -ext_model_index 0 X
    foreach corner $patch_corners {
        extract_parasitics -ext_model_file $rc_rules($corner)
        write_spef $eco_dir/patch_${patch_round}_$corner.spef
    }
    exit
}

# Fill comes out before the parasitics are set up, since a later edit leaves them invalid
# and the repair then stops (EST-0104)
remove_fillers

# Corners and constraints
define_corners {*}$patch_corners
foreach corner $patch_corners {
    read_liberty -corner $corner $cell_liberty($corner)
    foreach lib $sram_libs {
        read_liberty -corner $corner $lib
    }
    set_layer_rc_from_rules $corner $rc_rules($corner)
}
set_routing_layers -signal met1-met5 -clock met3-met5
set_dont_use $dont_use_cells
set ::clock_tree_built 1

# New nets keep the placement estimate, as in the first round
estimate_parasitics -placement
foreach corner $patch_corners {
    read_spef -corner $corner $eco_dir/patch_${patch_round}_$corner.spef
}

# The SDC comes after the parasitics, so that the port budgets count from the register that
# sign-off takes as the mean arrival (see the functional round)
set held_delay_cells {}
if {$patch_mode in {func skew}} {
    read_sdc constraints/phb_buffer_func.sdc
    unset_case_analysis [get_ports scan_en]

    # Delay cells are the hold buffers of both modes, and this session sees only the
    # functional one: the setup repair may neither take them out nor size them, or shift-mode
    # hold, which sign-off passed by 0.032 ns at ff in run full_pass_trunk, would be lost unseen.
    foreach inst [$block getInsts] {
        if {[string match sky130_fd_sc_hd__dlygate* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_delay_cells $inst
        }
    }
    puts "eco: [llength $held_delay_cells] delay cells held"
    report_tns -max
    report_worst_slack -max
} else {
    read_sdc constraints/phb_buffer_shift.sdc
    report_tns -min
    report_checks -path_delay min -group_path_count 5 -format end
}
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# State before repair
proc net_pins {net} {
    set ids {}
    foreach iterm [$net getITerms] {
        lappend ids [$iterm getId]
    }
    foreach bterm [$net getBTerms] {
        lappend ids b[$bterm getId]
    }
    return [lsort $ids]
}
foreach inst [$block getInsts] {
    set cell_before([$inst getId]) [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins_before([$net getName]) [net_pins $net]
}

# Slow nets
# With the placement estimate set up, the resizer estimates every net that it visits afresh,
# and on the straight Steiner route the nets that the reroute detoured look clean: in the
# trial on run eco_reroute's database, repair_design left net14814 (clkbuf_8 driving 529 fF,
# 2.0 ns of slew at ss) as it was. So every net that breaks the slew or capacitance limit on
# the extraction first gets a buf_8 beside its driver, which takes the whole net (it may carry
# 1 pF at ss). A buffer at the centre of the loads instead left weak drivers on the long wire
# to it (_79691_ at 1.835 ns in run full_pass_ports). A second round after the repair puts a
# buf_8 at the centre of the loads of any net still over.
proc limit_violators {kind} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
proc split_slow_nets {round} {
    set slow_nets [dict create]
    foreach kind {max_slew max_capacitance} {
        foreach name [limit_violators $kind] {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
            dict set slow_nets [$net getName] $net
        }
    }
    set split 0
    dict for {name net} $slow_nets {
        set loads {}
        set x 0.0
        set y 0.0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
        }
        if {$driver eq "" || ![llength $loads] || [[[$driver getInst] getMaster] isBlock]} continue
        if {$round == 0} {
            set box [[$driver getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        } else {
            set x [expr {$x / [llength $loads]}]
            set y [expr {$y / [llength $loads]}]
        }
        insert_buffer -net [get_nets $name] -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_8 \
            -location [list $x $y] -buffer_name patch_split_${::patch_round}_${round}_$split \
            -net_name patch_split_net_${::patch_round}_${round}_$split
        puts [format "eco: %s split at (%.1f, %.1f) um for %d loads" $name $x $y [llength $loads]]
        incr split
    }
}
# HCLK skew
# The clock stage balances its spines on the placement estimate, and the route then moves
# each spine by its own amount: in run full_pass_north the sinks spread from 3.001 to
# 3.404 ns at the clock stage, and sign-off read 2.952 to 3.583 ns (skew 0.631 ns against
# 0.6 ns), with hclk_outbound_spine_21 0.08 ns earlier and hclk_outbound_spine_9 0.26 ns
# later than estimated. So round 0 reads every spine's sinks on its extraction at ss and
# puts clkbuf_4 stages ahead of the first buffer of each spine whose earliest sink is
# more than 0.5 ns below the latest sink. A stage is counted as 0.24 ns toward the goal and
# as 0.32 ns against the latest sink, the range that sign-off measured for one at the hub
# and the points, so no spine passes the latest. A spine whose flops or macro launch a path
# with less setup slack at ss than 0.26 ns a stage plus 0.05 ns is held, because the later
# launch comes off that slack. So is a spine whose first buffer shares its input net with
# other spines (a gate's or a region driver's): the stage changes that net, and in a trial
# on run full_pass_north's database its reroute through the crowded hub and centre channel
# grew hclk_prefetch_north_driver_clock from 486 to 808 um (528 um on met1 and met2) and the
# registers gate's net from 133 to 419 um, which made every spine behind them about 0.3 ns
# later. The stage then goes only on a stub from a balance stage or on a net of one load.
# The setup and hold repair of round 1 works on the new arrivals.
source flow/clock_trunk.tcl
proc spine_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [net_loads $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                if {[$iterm isClocked] || ([$master isBlock] && [string match clk* [[$iterm getMTerm] getName]])} {
                    lappend sinks $iterm
                }
            } elseif {[regexp {__clk(buf|inv)} [$master getName]]} {
                set out [output_net [$iterm getInst]]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return $sinks
}
proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
# Worst setup slack of the paths that the sinks' cells launch
proc launch_slack {sinks} {
    set worst Inf
    foreach iterm $sinks {
        foreach out [[$iterm getInst] getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set slack [get_property [iterm_pin $out] slack_max]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
proc spine_arrivals {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^hclk_[a-z_]+_spine_[0-9]+_0$} [$inst getName]]} continue
        set sinks [spine_sinks [output_net $inst]]
        if {![llength $sinks]} { error "eco: spine [$inst getName] reaches no clock pin" }
        set arrivals [lsort -real [lmap iterm $sinks { get_property [iterm_pin $iterm] arrival_max_rise }]]
        lappend rows [list $inst [lindex $arrivals 0] [lindex $arrivals end] $sinks]
    }
    return $rows
}
# Stages ahead of a clock buffer, at its place
proc add_skew_stages {start stages} {
    lassign [$start getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set input [$start findITerm A]
        add_clock_buffer [$start getName]_skew_$stage sky130_fd_sc_hd__clkbuf_4 [$input getNet] [list $input] \
            [expr {double($x) / [block_dbu]}] [expr {double($y) / [block_dbu]}]
    }
}
# Stages for a clock buffer and the sinks below it, or none when its launch slack is short
proc skew_plan {buffer sinks latest} {
    global skew_goal stage_low stage_high stage_typical
    set arrivals [lsort -real [lmap iterm $sinks { get_property [iterm_pin $iterm] arrival_max_rise }]]
    set short [expr {$latest - $skew_goal - [lindex $arrivals 0]}]
    if {$short <= 0} { return 0 }
    set stages [expr {min(int(ceil($short / $stage_low)), int(($latest - [lindex $arrivals end]) / $stage_high))}]
    set slack [launch_slack $sinks]
    set verdict [expr {$slack < $stages * $stage_typical + 0.05 ? "held" : "$stages stages"}]
    puts [format "eco:   %-34s %.3f to %.3f ns, launch slack %.3f ns, %s" [$buffer getName] \
        [lindex $arrivals 0] [lindex $arrivals end] $slack $verdict]
    return [expr {$verdict eq "held" ? -1 : $stages}]
}
set skew_goal 0.5
set stage_low 0.24
set stage_high 0.32
set stage_typical 0.26
proc skew_stages {} {
    set rows [spine_arrivals]
    set earliest [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
    set latest [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
    puts [format "eco: HCLK sinks %.3f to %.3f ns at ss over %d spines before the skew stages" \
        $earliest $latest [llength $rows]]

    # Every figure is read before the first stage goes in, since an edited net loses its
    # extracted wire
    set plan {}
    foreach row $rows {
        lassign $row start early late sinks
        set stages [skew_plan $start $sinks $latest]
        if {$stages <= 0} continue
        set input_net [[$start findITerm A] getNet]
        set driver [[lindex [lmap iterm [$input_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getInst]
        if {![regexp {_(delay|skew)_[0-9]+$} [$driver getName]] && [llength [net_loads $input_net]] > 1} {
            puts "eco:   [$start getName] held, its input net [$input_net getName] is shared"
            continue
        }
        lappend plan [list $start $stages]
    }
    set added 0
    foreach entry $plan {
        add_skew_stages {*}$entry
        incr added [lindex $entry 1]
    }
    puts "eco: $added skew stages ahead of [llength $plan] clock buffers"
}

# Repair steps
# With the incremental global route open, repair_design builds a buffered net from the
# global routes, and on run full_pass_corners' database it stopped with RSZ-0074 in its
# second pass on _22882_ (nor2_2 _61962_ with two loads in adjacent gcells: route found to
# 1 pin of 2). A step that stops so keeps what it had done, and the round goes on, so that
# the route, the antenna rounds and the later reports still run on the result.
proc repair_step {args} {
    if {[catch {uplevel 1 $args} message]} {
        puts "eco: [lindex $args 0] stopped: $message"
    }
}
global_route -start_incremental
if {$patch_mode eq "skew"} {
    skew_stages
} elseif {$patch_mode eq "func"} {
    split_slow_nets 0

    # Repair
    # The reroute moves every wire, so setup, hold, slew and capacitance are repaired once more on
    # its extraction, and on the placement estimate for the nets made here. Those nets are routed
    # only after the repair, and with no margin one came out 1.2% over its capacitance limit
    # (_62997_/Y, 116.8 fF against 115.4 fF at ss, with the buffers beside the drivers), so the
    # repair keeps 20% in hand.
    # Sign-off's extraction read setup 0.086 ns below this session's on the nets that the repair
    # touched (run full_pass_trunk: +0.05 ns here, -0.036 ns at sign-off on sb_mack into
    # sb_maddr[8], behind a 1.14 ns hold buffer at the port), so setup keeps 0.15 ns in hand. The
    # hold repair may give setup away, so setup is repaired again after it without taking its
    # buffers out, slew and capacitance once more (an o21ai_0 came out 6% over its capacitance
    # limit in that run after the setup repair had sized up its load), and hold last without
    # giving up setup.
    repair_step repair_design -max_utilization 60 -slew_margin 20 -cap_margin 20
    repair_step repair_timing -setup -setup_margin 0.15 -max_passes 50 -max_buffer_percent 1 -max_utilization 60
    repair_step repair_timing -hold -hold_margin 0.05 -allow_setup_violations -max_buffer_percent 2 -max_utilization 60
    repair_step repair_timing -setup -setup_margin 0.15 -skip_buffer_removal -skip_size_down -max_passes 50 \
        -max_buffer_percent 1 -max_utilization 60
    repair_step repair_design -max_utilization 60 -slew_margin 20 -cap_margin 20
    repair_step repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1 -max_utilization 60
    split_slow_nets 1
    report_tns -max
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout
} else {
    # Shift-mode hold
    # As in the shift-mode ECO, the input port nets whose only load is their port buffer are
    # held, so that a delay cell goes on the branch whose register needs it and not ahead of
    # the port buffer, where it delays every functional path from the port (run
    # full_pass_trunk: -0.083 ns of setup at ss into sb_maddr[19]). The round's repair sees
    # only this mode; round 4 weighs functional setup afterwards.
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
    repair_step repair_timing -hold -hold_margin 0.05 -allow_setup_violations -max_buffer_percent 1 -max_utilization 60
    foreach net $held_port_nets {
        $net setDoNotTouch 0
    }
    report_tns -min
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 5 -format end
}

# Legalize new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![info exists cell_before($id)]} continue
    lassign $cell_before($id) master origin status
    if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
source flow/npc_spacing.tcl
check_placement

# Touched nets lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[info exists cell_before($id)]} {
        lassign $cell_before($id) master origin status
        if {$master eq [[$inst getMaster] getName] && $origin eq [$inst getOrigin]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
# Pins without an access point
# The detailed route of a round can stop with DRT-1231 on a pin of a net that the round did not
# touch (run release_1_2a, round 0: u_outbound.slot_data[10]'s RESET_B beside a new skew
# stage). flow/eco_patch_round.sh then lists the pin in patch_ROUND_access_pins.txt and runs
# the round again from its input, and the nets of the listed pins lose their wires too, so that
# the router finds their access afresh.
set access_file $eco_dir/patch_${patch_round}_access_pins.txt
if {[file exists $access_file]} {
    set handle [open $access_file]
    set access_pins [split [string trim [read $handle]] "\n"]
    close $handle
    foreach pin $access_pins {
        set pin [string trim $pin]
        if {$pin eq ""} continue
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set term_name [string range $pin [expr {$slash + 1}] end]
        # The router's message escapes brackets; the database may or may not
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\\" ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: pin $pin of $access_file names no instance"
        }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: pin $pin of $access_file names no connected pin"
        }
        set net [$iterm getNet]
        dict set touched [$net getName] $net
        puts "eco: net [$net getName] of pin $pin without access point routed again"
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets touched and routed again, [llength $locked] cells held"

# Route the touched nets
global_route -end_incremental -congestion_report_file $eco_dir/patch_${patch_round}_congestion.rpt
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
set route_arguments [list -output_drc $eco_dir/patch_${patch_round}_drc.rpt -droute_end_iter 20 -verbose 1]
set reroute_arguments [list -output_drc $eco_dir/patch_${patch_round}_drc.rpt -droute_end_iter 8 -verbose 1]
# A round with nothing to repair leaves the route as it is
if {[dict size $touched]} {
    detailed_route {*}$route_arguments
}

# Antennas
set diode_master sky130_fd_sc_hd__diode_2
for {set round 1} {$round <= 5} {incr round} {
    if {![check_antennas -report_file $eco_dir/patch_${patch_round}_antennas.rpt]} break
    repair_antennas $diode_master -ratio_margin 10 -allow_congestion
    check_placement
    detailed_route {*}$reroute_arguments
}
check_antennas -report_file $eco_dir/patch_${patch_round}_antennas.rpt

# Clock nets after the route
# The global router keeps the clock nets that drive no register on met3 to met5 only until its
# overflow rounds, which may move them to met1 and met2: in run full_pass_split the reroute
# left 1,166 of hclk_tags_spine_23's 1,592 um there, whose wire then took 0.491 ns at ss and
# set the HCLK insertion (3.680 ns). Taking the wires of the 73 clock nets with over 50 um on
# met1 and met2 off and routing them again here, on that run's rerouted database, left that
# net at 1,162 um and the total at 20.0 of 145.9 mm, so it was not kept. Their lengths are
# reported for the run record.
set lower_total 0.0
set clock_total 0.0
set worst {}
foreach row [clock_net_layers $block] {
    lassign $row net lower total
    set lower_total [expr {$lower_total + $lower}]
    set clock_total [expr {$clock_total + $total}]
    lappend worst [list [$net getName] $lower $total]
}
puts [format "eco: clock nets that drive no register: %.1f of %.1f um on met1 and met2" $lower_total $clock_total]
foreach row [lrange [lsort -real -decreasing -index 1 $worst] 0 4] {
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
foreach inst $held_delay_cells {
    $inst setDoNotTouch 0
}
write_db $patch_out
write_def [file rootname $patch_out].def
