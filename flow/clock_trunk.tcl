# Procedures for the HCLK trunk, hub, spines and leaves, sourced by flow/cts.tcl

proc block_dbu {} {
    return [[ord::get_db_block] getDefUnits]
}

proc find_instance {pattern master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc pin_location {iterm} {
    set dbu [block_dbu]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc is_macro_pin {iterm} {
    return [[[$iterm getInst] getMaster] isBlock]
}

# Macro outlines grown by a keep-out, in um
proc macro_keepouts {margin} {
    set dbu [block_dbu]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {double([$box xMin]) / $dbu - $margin}] [expr {double([$box yMin]) / $dbu - $margin}] \
            [expr {double([$box xMax]) / $dbu + $margin}] [expr {double([$box yMax]) / $dbu + $margin}]]
    }
    return $boxes
}

# A point inside a macro keep-out moves to the nearest edge of it, so that legalization
# never has to carry a clock buffer across a macro.
proc clear_of_macros {x y} {
    foreach box [macro_keepouts 8.0] {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set best [lindex [lsort -real -index 2 [lmap move $moves {
            list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
        }]] 0]
        set x [expr {$x + [lindex $best 0]}]
        set y [expr {$y + [lindex $best 1]}]
    }
    return [list $x $y]
}

# Positions at equal steps along a polyline, the last one at its end
proc points_along {corners count} {
    set length 0.0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set points {}
    for {set step 1} {$step <= $count} {incr step} {
        set remaining [expr {$length * $step / $count}]
        foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
            set segment [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            if {$remaining <= $segment || $to eq [lindex $corners end]} {
                set t [expr {$segment > 0 ? min(1.0, $remaining / $segment) : 1.0}]
                lappend points [list [expr {[lindex $from 0] + $t * ([lindex $to 0] - [lindex $from 0])}] \
                    [expr {[lindex $from 1] + $t * ([lindex $to 1] - [lindex $from 1])}]]
                break
            }
            set remaining [expr {$remaining - $segment}]
        }
    }
    return [list $length $points]
}

# A clock buffer between a net and some of its loads. The output net takes the
# buffer's name with _clock appended.
proc add_clock_buffer {name master_name input_net loads x y} {
    set block [ord::get_db_block]
    set dbu [block_dbu]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input_net
        } else {
            $iterm connect $net
        }
    }
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# A chain of repeaters from a net along a polyline toward some of its loads. The first
# buffer stands at the first corner and the rest split the path into steps of about the
# pitch. With end_buffer set, one more stands at the far end; without it, the last step
# is the loads' own net. The result is the nets that the buffers drive, in order, and the
# length of the path.
proc add_clock_chain {prefix master_name input_net loads corners pitch end_buffer} {
    lassign [points_along $corners 1] length
    set count [expr {max(1, int(round($length / $pitch)))}]
    lassign [points_along $corners $count] length points
    set points [linsert $points 0 [lindex $corners 0]]
    if {!$end_buffer} { set points [lrange $points 0 end-1] }
    set net $input_net
    set nets {}
    set index 0
    foreach point $points {
        set net [add_clock_buffer ${prefix}_$index $master_name $net $loads {*}$point]
        lappend nets $net
        incr index
    }
    return [list $nets $length]
}

# Sinks in clusters: seeds from square tiles that hold enough sinks, a few rounds of
# nearest-centre assignment by Manhattan distance, then any cluster over the limit is cut
# along its longer side and settled the same way.
proc cluster_sinks {sinks tile least most} {
    set tiles [dict create]
    foreach sink $sinks {
        lassign $sink iterm x y
        dict lappend tiles "[expr {int($x / $tile)}],[expr {int($y / $tile)}]" $sink
    }
    set centres {}
    dict for {key tile_sinks} $tiles {
        if {[llength $tile_sinks] >= $least} { lappend centres [centroid $tile_sinks] }
    }
    if {![llength $centres]} { set centres [list [centroid $sinks]] }
    set clusters {}
    foreach group [settle_clusters $sinks $centres] {
        if {[llength $group] <= $most} {
            lappend clusters $group
            continue
        }
        set count [expr {int(ceil(double([llength $group]) / $most))}]
        set xs [lmap sink $group { lindex $sink 1 }]
        set ys [lmap sink $group { lindex $sink 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $axis $group]
        set size [expr {double([llength $sorted]) / $count}]
        set centres {}
        for {set part 0} {$part < $count} {incr part} {
            lappend centres [centroid [lrange $sorted [expr {int($part * $size)}] [expr {int(($part + 1) * $size) - 1}]]]
        }
        lappend clusters {*}[settle_clusters $group $centres]
    }
    return $clusters
}

proc settle_clusters {sinks centres} {
    for {set round 0} {$round < 5} {incr round} {
        array unset members
        foreach sink $sinks {
            lassign $sink iterm x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lappend members($best) $sink
        }
        set groups {}
        foreach index [lsort -integer [array names members]] {
            lappend groups $members($index)
        }
        set centres [lmap group $groups { centroid $group }]
    }
    return $groups
}

proc centroid {sinks} {
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
    }
    return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

# Tap of a cluster: the cell sink nearest its centre, where there is room for a buffer
proc tap_location {group} {
    lassign [centroid $group] cx cy
    set best {}
    set best_distance Inf
    foreach sink $group {
        lassign $sink iterm x y
        if {[is_macro_pin $iterm]} continue
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best [list $x $y]
            set best_distance $distance
        }
    }
    if {![llength $best]} { set best [list $cx $cy] }
    return [clear_of_macros {*}$best]
}

# Clock pins below a net, through buffers and inverters
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match *dlclkp* [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend queue [output_net $inst] }
            } elseif {[$master isBlock] || [$master isSequential]} {
                lappend sinks $iterm
            } elseif {[regexp {__(clk)?(buf|inv)} [$master getName]]} {
                set out [output_net $inst]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return $sinks
}

# Spine groups of a region: one for each macro clock pin, then clusters of cell sinks. Sinks
# above the given height (the top of the upper macro row) are clustered apart from the rest,
# since a spine with leaves on both sides of that row climbs the centre gap beside the north
# drivers' wide nets and was put on met2 there.
proc sink_groups {loads north_y} {
    set north {}
    set south {}
    set groups {}
    foreach iterm $loads {
        set sink [list $iterm {*}[pin_location $iterm]]
        if {[is_macro_pin $iterm]} {
            lappend groups [list $sink]
        } elseif {[lindex $sink 2] > $north_y} {
            lappend north $sink
        } else {
            lappend south $sink
        }
    }
    foreach cells [list $north $south] {
        if {[llength $cells]} { lappend groups {*}[cluster_sinks $cells 500.0 24 180] }
    }
    return $groups
}

# Leaf groups of a cluster: about 20 sinks each, and a group that spans more than the given
# half-perimeter in um is halved along its longer side until it does not, because a leaf's
# own wire sets its clock pin slew, which sign-off holds to 150 ps at tt
proc leaf_groups {sinks span} {
    set groups {}
    foreach part [cluster_sinks $sinks 50.0 4 20] {
        lappend groups {*}[split_wide $part $span]
    }
    return $groups
}

proc split_wide {group span} {
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] < 2 || $dx + $dy <= $span} { return [list $group] }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_wide [lrange $sorted 0 [expr {$half - 1}]] $span] [split_wide [lrange $sorted $half end] $span]]
}
