# Clock leaf nets beside each spare cluster, for the clock branch of a used spare flop
#   SPARE_ODB=build/flow/eco/patched.odb CLOCK_SPEF_SS=... openroad -exit -no_init -threads 4 scripts/spare_clock_leaves.tcl
#   SPARE_LEAF_RADIUS may narrow the 150 um search, to see the report fail.

proc give_up {message} {
    puts "FAIL $message"
    exit 1
}

# Rules of the specification
# A branch adds 0.2 fF/um of wire and 2.4 fF for the flop's clock pin, and delays the leaf's
# sinks by the leaf buffer's delay per load at ss. Each clock keeps 0.01 ns of its insertion cap.
set radius 150.0
if {[info exists ::env(SPARE_LEAF_RADIUS)] && [string is double -strict $::env(SPARE_LEAF_RADIUS)] && $::env(SPARE_LEAF_RADIUS) < $radius} {
    set radius $::env(SPARE_LEAF_RADIUS)
}
set wire_ff_per_um 0.2
set clock_pin_ff 2.4
set ns_per_pf {sky130_fd_sc_hd__clkbuf_16 1.1 sky130_fd_sc_hd__clkbuf_8 1.9 sky130_fd_sc_hd__clkbuf_4 3.3}
set arrival_limit {hclk 3.59 pclk 2.99}

# Database and timing at ss
if {![info exists ::env(SPARE_ODB)]} { give_up "SPARE_ODB is not set" }
if {![file exists $::env(SPARE_ODB)]} { give_up "missing file $::env(SPARE_ODB)" }
source flow/settings.tcl
source flow/spare_kit.tcl
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_liberty $cell_liberty(ss)
foreach lib $sram_libs {
    if {![file exists $lib]} { give_up "missing file $lib" }
    read_liberty $lib
}
set_layer_rc_from_rules default $rc_rules(ss)
set ::clock_tree_built 1
read_sdc constraints/phb_buffer_func.sdc
if {[info exists ::env(CLOCK_SPEF_SS)]} {
    if {![file exists $::env(CLOCK_SPEF_SS)]} { give_up "missing file $::env(CLOCK_SPEF_SS)" }
    read_spef $::env(CLOCK_SPEF_SS)
    set parasitics "extraction [file tail $::env(CLOCK_SPEF_SS)]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Cluster centres
set centres [dict create]
foreach {cluster band size patterns} $spare_clusters {
    set points {}
    foreach inst [$block getInsts] {
        if {[string match spare_${cluster}_* [$inst getName]]} { lappend points [centre $inst] }
    }
    if {![llength $points]} { give_up "no spare of cluster $cluster in $::env(SPARE_ODB)" }
    dict set centres $cluster [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# Leaf nets of both trees
# A leaf is a net that reaches a flop's clock pin. Each is found with the regional gate above
# it, or free for an HCLK leaf behind no gate.
set leaves {}
foreach port {hclk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { give_up "no port $port" }
    set queue [list [list [$bterm getNet] [expr {$port eq "hclk" ? "free" : "pclk"}]]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net region
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks {}
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            set onward ""
            if {[string match *dlclkp* $master_name]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { set onward [regsub {^.*\.(gate_\w+)\..*$} [$inst getName] {\1}] }
            } elseif {[$master isSequential] && ![$master isBlock]} {
                if {[$iterm isClocked]} { lappend sinks $iterm }
            } elseif {[string match *__mux2_* $master_name]} {
                if {[[$iterm getMTerm] getName] in {A0 A1}} { set onward $region }
            } elseif {[regexp {__(clk)?(buf|inv)} $master_name]} {
                set onward $region
            }
            if {$onward ne ""} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $onward] }
                }
            }
        }
        if {[llength $sinks] && $driver ne ""} { lappend leaves [list $port $net $region $driver $sinks] }
    }
}
if {![llength $leaves]} { give_up "no clock leaf net below hclk or pclk" }

# Latest sink and places of each leaf
set rated {}
foreach leaf $leaves {
    lassign $leaf port net region driver sinks
    set latest -Inf
    set places {}
    foreach iterm $sinks {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} { give_up "no timing pin for [[$iterm getInst] getName]" }
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} { give_up "no arrival at [[$iterm getInst] getName] on [$net getName]" }
        set latest [expr {max($latest, $value)}]
        lappend places [centre [$iterm getInst]]
    }
    lappend rated [list $port $net $region $driver [llength $sinks] $latest $places]
}
puts [format "INFO %d leaf nets, latest sinks at ss on the %s" [llength $rated] $parasitics]

# Report by cluster
set bare {}
set listed 0
dict for {cluster point} $centres {
    lassign $point cx cy
    set near {}
    foreach leaf $rated {
        lassign $leaf port net region driver count latest places
        set distance Inf
        foreach place $places {
            set distance [expr {min($distance, abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy))}]
        }
        if {$distance > $radius} continue
        set master [[$driver getMaster] getName]
        set budget [expr {[dict get $arrival_limit $port] - $latest}]
        if {![dict exists $ns_per_pf $master]} {
            set branch "not rated"
        } elseif {$budget <= 0} {
            set branch "none"
        } else {
            set length [expr {(1000.0 * $budget / [dict get $ns_per_pf $master] - $clock_pin_ff) / $wire_ff_per_um}]
            set branch [expr {$length < 0 ? "none" : [format "%.0f um" $length]}]
        }
        lappend near [list $distance $port [$net getName] $region [string map {sky130_fd_sc_hd__ ""} $master] $count $latest $branch]
    }
    puts [format "spare cluster %s at %.1f %.1f: %d leaf nets within %.0f um" $cluster $cx $cy [llength $near] $radius]
    if {![llength $near]} {
        lappend bare $cluster
        continue
    }
    foreach row [lsort -real -index 0 $near] {
        lassign $row distance port name region master count latest branch
        puts [format "  %-4s %-38s %-14s %-9s %3d sinks, %5.1f um away, latest %.3f ns, branch for one flop %s" \
            $port $name $region $master $count $distance $latest $branch]
        incr listed
    }
}
if {[llength $bare]} {
    puts "spare clock leaves: FAIL, no leaf within [format %.0f $radius] um of [join $bare {, }]"
    exit 1
}
puts "spare clock leaves: PASS, $listed leaf nets listed for [dict size $centres] clusters on $::env(SPARE_ODB)"
