# Route guides of the clock nets that drive no register, kept on met3 to met5
#
# set_routing_layers -clock met3-met5 holds these nets to the clock layers while the global
# router first lays every net out, clock nets first. Its later rounds against overflow rip up
# nets through full edges, the channels between macros among them, and lay some clock nets
# again on met1 and met2: in run full_pass_ports hclk_free_spine_3 kept 821 of its 1,607 um on
# met1 and met2 (0.490 ns of wire at ss, 1.087 ns of slew into its leaves), and on the clock
# stage's database of that run a route with no overflow rounds left every such net on met3
# to met5 but for its pin access, while the full route put up to 2,200 um of guides on met1
# and met2. So a first route without overflow rounds gives the clock nets' guides, the full
# route gives every other net's, and the clock nets get their first guides back before
# detailed routing.
#
# Procedures:
#   clock_guide_nets                the clock nets that drive no register or macro clock pin
#   clock_guide_lower_um nets       um of guide on met1 and met2 beyond one gcell a pin
#   save_clock_guides nets          guides, pins and pin places of each net, as a dict
#   restore_clock_guides saved      the saved guides back on every net whose pins are the same
#                                   cells in the same places; any other net (an antenna diode
#                                   added, a cell moved) keeps the guides of the full route

proc clock_guide_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
                set leaf 1
                break
            }
        }
        if {!$leaf && [llength [$net getITerms]] > 1} { lappend nets $net }
    }
    return $nets
}

# Guide length on met1 and met2 of a net, less what its pins' access takes: each pin may
# use one gcell column on each of the two layers.
proc clock_guide_lower_um {nets} {
    set dbu [[ord::get_db_block] getDefUnits]
    set total 0.0
    foreach net $nets {
        set lower 0.0
        set gcell 0.0
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni {met1 met2}} continue
            set box [$guide getBox]
            set width [expr {min([$box dx], [$box dy])}]
            set lower [expr {$lower + double([$box dx] + [$box dy] - $width) / $dbu}]
            set gcell [expr {max($gcell, double($width) / $dbu)}]
        }
        set allowance [expr {2 * [llength [$net getITerms]] * $gcell}]
        set total [expr {$total + max(0.0, $lower - $allowance)}]
    }
    return $total
}

proc save_clock_guides {nets} {
    set saved [dict create]
    foreach net $nets {
        set guides [lmap guide [$net getGuides] { guide_record $guide }]
        if {![llength $guides]} { error "clock guides: [$net getName] has no guides" }
        dict set saved [$net getName] [list [clock_guide_pins $net] $guides]
    }
    return $saved
}

proc clock_guide_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] @ [join [[$iterm getInst] getLocation] ,]
    }]]
}

proc guide_record {guide} {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    return [list [$guide getLayer] [expr {$via eq "NULL" ? "NULL" : $via}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
}

proc restore_clock_guides {saved} {
    set block [ord::get_db_block]
    set restored 0
    set kept {}
    dict for {name entry} $saved {
        lassign $entry pins guides
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "clock guides: net $name is gone" }
        if {[clock_guide_pins $net] ne $pins} {
            lappend kept $name
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1 congested jumper term
            set new [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            if {$new eq "NULL"} { error "clock guides: cannot restore a guide of $name" }
            $new setIsJumper $jumper
            $new setIsConnectedToTerm $term
        }
        incr restored
    }
    return [list $restored $kept]
}
