# NPC spacing between abutting cells, sourced with $block and $eco_dir set
# Some pairs of kit cells break npc.2 where they abut, as o21ai_0 beside and2_0 did at
# (352.44, 874.22) in run full_pass_hub. Every abutting pair is checked against the kit's
# layout (flow/npc_pairs.py), and one cell of each failing pair moves a site into free space.
# The cells move before their wires are routed.
proc abutting_pairs {block} {
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
    }
    set pairs {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
            set left [lindex $left 1]
            set right [lindex $right 1]
            if {[[$left getBBox] xMax] == [[$right getBBox] xMin]} {
                lappend pairs [list $left $right]
            }
        }
    }
    return $pairs
}
proc pair_line {left right} {
    set line {}
    foreach inst [list $left $right] {
        lappend line [[$inst getMaster] getName] [format %.3f [expr {[[$inst getMaster] getWidth] / 1000.0}]] \
            [expr {[$inst getOrient] in {MY R180}}]
    }
    return [join $line]
}
proc npc_failures {block eco_dir} {
    set pairs [abutting_pairs $block]
    set out [open $eco_dir/npc_pairs.txt w]
    foreach pair $pairs {
        puts $out [pair_line {*}$pair]
    }
    close $out
    puts [exec $::env(PYTHON_EXE) flow/npc_pairs.py $eco_dir/npc_pairs.txt $eco_dir/npc_failures.txt]
    set in [open $eco_dir/npc_failures.txt]
    set failing [dict create]
    foreach line [split [read $in] "\n"] {
        if {$line ne ""} { dict set failing $line 1 }
    }
    close $in
    set failures {}
    foreach pair $pairs {
        if {[dict exists $failing [pair_line {*}$pair]]} { lappend failures $pair }
    }
    return $failures
}
proc free_span {block inst dx} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + $dx}]
    set x1 [expr {[$box xMax] + $dx}]
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock]} continue
        set obox [$other getBBox]
        if {!([$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax])} continue
        if {[$obox xMin] < $x1 && $x0 < [$obox xMax]} { return 0 }
    }
    set core [$block getCoreArea]
    return [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
}
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
for {set round 1} {$round <= 3} {incr round} {
    set failures [npc_failures $block $eco_dir]
    puts "eco: npc round $round, [llength $failures] abutting pairs break npc.2"
    if {![llength $failures]} break
    foreach pair $failures {
        lassign $pair left right
        set moved 0
        foreach {inst dx} [list $right $site_step $left [expr {-$site_step}]] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            if {[free_span $block $inst $dx]} {
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $dx}] $y
                puts "eco:   [$inst getName] moved [expr {$dx / 1000.0}] um, apart from [[expr {$inst eq $left ? $right : $left}] getName]"
                set moved 1
                break
            }
        }
        if {!$moved} { puts "eco:   no free site beside [$left getName] and [$right getName]" }
    }
}
