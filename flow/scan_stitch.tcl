# Scan chain stitching on the placed database
source flow/settings.tcl
set_thread_count $thread_count

set in_db [expr {[info exists ::env(SCAN_IN_ODB)] ? $::env(SCAN_IN_ODB) : "$out_dir/3_place.odb"}]
set out_db [expr {[info exists ::env(SCAN_OUT_ODB)] ? $::env(SCAN_OUT_ODB) : "$out_dir/4_scan.odb"}]
set listing [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "[file dirname $out_db]/scan_chains.txt"}]
read_db $in_db

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Ports by bus index
foreach bterm [$block getBTerms] {
    if {[regexp {^(scan_in|scan_out)\\?\[(\d+)\\?\]$} [$bterm getName] -> bus index]} {
        set port($bus,$index) $bterm
    }
}
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} { error "no port scan_en" }

# Root clock muxes
set clock_roots {HCLK *hclk_mux* PCLK *pclk_mux*}
foreach {clock pattern} $clock_roots {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match *__mux2_* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "$clock: expected one root mux named $pattern, found [llength $found]" }
    set root_of([lindex $found 0]) $clock
    puts "scan: $clock root [[lindex $found 0] getName]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc single_input {master_name} {
    if {[regexp {__(clk)?inv(lp)?_} $master_name]} { return {A 1} }
    if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $master_name]} { return {A 0} }
    if {[regexp {__s?dlclkp_} $master_name]} { return {CLK 0} }
    return {}
}

# Clock domain and inversion of a clock pin, traced through buffers, inverters and gates
proc clock_domain {iterm} {
    global root_of clock_of
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[[$iterm getInst] getName]: clock pin unconnected" }
    set key [$net getName]
    if {[info exists clock_of($key)]} { return $clock_of($key) }
    set inverted 0
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "clock net [$net getName] has no cell driver" }
        set inst [$driver getInst]
        if {[info exists root_of($inst)]} break
        set master_name [[$inst getMaster] getName]
        set input [single_input $master_name]
        if {$input eq ""} {
            error "clock net [$net getName] is driven by [$inst getName] ($master_name)"
        }
        set inverted [expr {$inverted ^ [lindex $input 1]}]
        set net [[$inst findITerm [lindex $input 0]] getNet]
        if {$net eq "NULL"} { error "[$inst getName] has an open clock input" }
    }
    set clock_of($key) [list $root_of($inst) $inverted]
    return $clock_of($key)
}

# Port behind a net, through buffers
proc source_port {net} {
    global port_of
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {[info exists port_of($key)]} { return $port_of($key) }
    set start $key
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port_of($start) [$bterm getName]
                return $port_of($start)
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { set port_of($start) ""; return "" }
        set inst [$driver getInst]
        set input [single_input [[$inst getMaster] getName]]
        if {[lindex $input 0] ne "A" || [lindex $input 1]} { set port_of($start) ""; return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { set port_of($start) ""; return "" }
    }
}

proc pin_xy {term} {
    if {[string match *dbBTerm* $term]} {
        lassign [$term getFirstPinLocation] placed x y
    } else {
        lassign [$term getAvgXY] placed x y
    }
    return [list $x $y]
}

proc net_hpwl {net} {
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        lassign [pin_xy $term] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} { return 0 }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Regional gates open in shift
foreach inst [$block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]] && [source_port [[$inst findITerm SCE] getNet]] ne [$scan_en_port getName]} {
        error "clock gate [$inst getName]: SCE does not come from scan_en"
    }
}

# Scan flops by domain
set chain_counts {HCLK 6 PCLK 2}
set rising {HCLK {} PCLK {}}
set falling {HCLK {} PCLK {}}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    # Spare flops stay off the chains, clock and scan inputs tied low, until a fix uses them.
    if {[string match spare* [$inst getName]]} continue
    if {[$master findMTerm SCD] eq "NULL"} {
        if {[$master isSequential] && [$master getType] ne "BLOCK" && ![regexp {__s?dlclkp_} $master_name]} {
            error "[$inst getName] ($master_name) is sequential but has no scan input"
        }
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set negative_pin 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set negative_pin 1
    }
    lassign [clock_domain $clock_pin] clock inverted
    if {[source_port [[$inst findITerm SCE] getNet]] ne [$scan_en_port getName]} {
        error "[$inst getName]: SCE does not come from scan_en"
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { error "[$inst getName]: SCD is already connected" }
    set domain($inst) $clock
    if {$inverted ^ $negative_pin} {
        dict lappend falling $clock $inst
    } else {
        dict lappend rising $clock $inst
    }
    incr flop_count
}
foreach clock [dict keys $chain_counts] {
    puts "scan: $clock [llength [dict get $rising $clock]] rising-edge flops, [llength [dict get $falling $clock]] falling-edge flops"
    foreach inst [dict get $falling $clock] {
        puts "scan: falling edge [$inst getName]"
    }
}

# Synchronizers
# A first stage's Q must reach only its next stage, so each synchronizer bit is stitched as one
# run in stage order and a chain never ends on its first stage.
foreach inst [array names domain] {
    if {[regexp {^(.*_sync)\.} [$inst getName] -> group]} {
        set group_of($inst) $group
        set d_net [[$inst findITerm D] getNet]
        if {$d_net ne "NULL"} { set group_load($group,$d_net) $inst }
    }
}
set first_stages {}
foreach inst [array names group_of] {
    set d_net [[$inst findITerm D] getNet]
    set driver [expr {$d_net eq "NULL" ? "NULL" : [net_driver $d_net]}]
    if {$driver ne "NULL" && [info exists group_of([$driver getInst])] && $group_of([$driver getInst]) eq $group_of($inst)} continue
    lappend first_stages $inst
}
foreach inst $first_stages {
    set run [list $inst]
    while 1 {
        set q_net [[[lindex $run end] findITerm Q] getNet]
        if {$q_net eq "NULL" || ![info exists group_load($group_of($inst),$q_net)]} break
        set next $group_load($group_of($inst),$q_net)
        if {$next in $run || $domain($next) ne $domain($inst)} break
        lappend run $next
    }
    set run_of($inst) $run
    foreach member [lrange $run 1 end] { set inside_run($member) 1 }
}
puts "scan: [llength [array names group_of]] synchronizer flops, [llength $first_stages] first stages"

# Location order within a domain
# Each chain takes a strip of the domain's flops, runs east through its lower or upper half and
# returns west through the other, so both ends are near the scan ports on the west edge. The
# halves are walked in columns. sqrt(3 A / n) is the best column width for evenly spread flops,
# but ours sit in clusters and half of that factor gave 5% less wire on our placement.
proc serpentine {items eastward} {
    set n [llength $items]
    if {$n == 0} { return {} }
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set width [expr {max([lindex $xs end] - [lindex $xs 0], 1)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1)}]
    set column_width [expr {max(sqrt(1.5 * $width * $height / $n), 1000.0)}]
    set keyed {}
    foreach item $items {
        lassign $item x y
        set column [expr {int(($x - [lindex $xs 0]) / $column_width)}]
        set y_key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list [expr {$eastward ? $column : -$column}] $y_key $item]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

proc strip_cut {items count} {
    set total 0
    foreach item $items { incr total [llength [lindex $item 2]] }
    set strips {}
    set strip {}
    set size 0
    set done 0
    foreach item $items {
        set target [expr {round(double($total - $done) / ($count - [llength $strips]))}]
        if {$size >= $target && [llength $strips] < $count - 1} {
            lappend strips $strip
            incr done $size
            set strip {}
            set size 0
        }
        lappend strip $item
        incr size [llength [lindex $item 2]]
    }
    lappend strips $strip
    return $strips
}

proc run_size {items} {
    set size 0
    foreach item $items { incr size [llength [lindex $item 2]] }
    return $size
}

# Chains
set chains {}
set first_port 0
foreach {clock count} $chain_counts {
    set items {}
    foreach inst [dict get $rising $clock] {
        if {[info exists inside_run($inst)]} continue
        set run [expr {[info exists run_of($inst)] ? $run_of($inst) : [list $inst]}]
        set box [$inst getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $run]
    }
    set items [lsort -integer -decreasing -index 1 $items]

    # strips north to south, on ports sorted the same way
    set ports {}
    for {set index $first_port} {$index < $first_port + $count} {incr index} {
        if {![info exists port(scan_in,$index)] || ![info exists port(scan_out,$index)]} { error "no scan port pair $index" }
        lassign [pin_xy $port(scan_in,$index)] x in_y
        lassign [pin_xy $port(scan_out,$index)] x out_y
        lappend ports [list $index [expr {($in_y + $out_y) / 2}] [expr {$in_y > $out_y}]]
    }
    set ports [lsort -integer -decreasing -index 1 $ports]
    incr first_port $count

    foreach strip [strip_cut $items $count] entry $ports {
        lassign $entry index port_y upper_first
        set strip [lsort -integer -decreasing -index 1 $strip]
        set half [expr {[run_size $strip] / 2}]
        set upper {}
        set lower {}
        foreach item $strip {
            if {[run_size $upper] < $half} { lappend upper $item } else { lappend lower $item }
        }
        if {$upper_first} {
            set ordered [concat [serpentine $upper 1] [serpentine $lower 0]]
        } else {
            set ordered [concat [serpentine $lower 1] [serpentine $upper 0]]
        }
        set flops {}
        foreach item $ordered { lappend flops {*}[lindex $item 2] }
        dict set chains $index [list $clock $flops]
    }

    # A falling-edge flop after a rising-edge one samples half a cycle later, so they go last.
    set falling_flops [dict get $falling $clock]
    if {[llength $falling_flops]} {
        set shortest {}
        dict for {index chain} $chains {
            if {[lindex $chain 0] ne $clock} continue
            if {$shortest eq "" || [llength [lindex $chain 1]] < [llength [lindex [dict get $chains $shortest] 1]]} {
                set shortest $index
            }
        }
        lassign [dict get $chains $shortest] clock flops
        dict set chains $shortest [list $clock [concat $flops $falling_flops]]
        puts "scan: [llength $falling_flops] falling-edge flops at the end of chain $shortest"
    }
}

# Wire length of the nets about to change
set touched {}
dict for {index chain} $chains {
    foreach inst [lindex $chain 1] {
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL"} { dict set touched [$net getName] [net_hpwl $net] }
    }
}

# Stitch
set link_length 0
set longest_link 0
set removed_ties 0
set added_buffers 0
dict for {index chain} $chains {
    lassign $chain clock flops

    # chain input, past any port buffer
    set net [$port(scan_in,$index) getNet]
    if {$net ne "NULL"} { dict set touched [$net getName] 0 }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port(scan_in,$index) getName]]
        $port(scan_in,$index) connect $net
    }
    while {[llength [$net getITerms]] == 1} {
        set load [lindex [$net getITerms] 0]
        set input [single_input [[[$load getInst] getMaster] getName]]
        if {[lindex $input 0] ne "A" || [lindex $input 1]} break
        set net [[[$load getInst] findITerm X] getNet]
        if {$net eq "NULL"} { error "scan_in $index: open port buffer output" }
    }
    set from $port(scan_in,$index)

    # scan_in ports had no load when buffer_ports ran, so they get their port buffer here
    if {$net eq [$port(scan_in,$index) getNet]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] scan_in_buffer_$index]
        lassign [pin_xy $port(scan_in,$index)] x y
        set core [$block getCoreArea]
        set x [expr {max([$core xMin], min($x, [$core xMax] - 5 * $micron))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - 5 * $micron))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_in_buffered_$index]
        [$buffer findITerm X] connect $net
        set from [$buffer findITerm X]
        incr added_buffers
    }

    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set distance 0
        foreach a [pin_xy $from] b [pin_xy [$inst findITerm SCD]] { incr distance [expr {abs($a - $b)}] }
        incr link_length $distance
        set longest_link [expr {max($longest_link, $distance)}]

        set from [$inst findITerm Q]
        set net [$from getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_${index}_[llength [$block getNets]]"]
            $from connect $net
        }
    }

    # chain output: move the load next to the tie onto the last Q
    set load $port(scan_out,$index)
    set tie_net [$load getNet]
    while 1 {
        if {$tie_net eq "NULL"} { error "scan_out $index is open" }
        set driver [net_driver $tie_net]
        if {$driver eq "NULL"} { error "scan_out $index has no driver" }
        set driver_master [[[$driver getInst] getMaster] getName]
        if {$driver_master eq $tie_master} break
        set input [single_input $driver_master]
        if {[lindex $input 0] ne "A" || [lindex $input 1]} {
            error "scan_out $index is driven by [[$driver getInst] getName] ($driver_master), not a tie"
        }
        set load [[$driver getInst] findITerm A]
        set tie_net [$load getNet]
    }
    set tie [$driver getInst]
    if {![dict exists $touched [$tie_net getName]]} { dict set touched [$tie_net getName] [net_hpwl $tie_net] }
    $load disconnect
    $load connect $net
    foreach a [pin_xy $from] b [pin_xy $load] { incr link_length [expr {abs($a - $b)}] }

    # ties left without loads
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        $driver disconnect
        odb::dbNet_destroy $tie_net
    }
    set open 1
    foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { set open 0 }
    }
    if {$open} {
        foreach iterm [$tie getITerms] { $iterm disconnect }
        odb::dbInst_destroy $tie
        incr removed_ties
    }
}

# Rules
dict for {index chain} $chains {
    set last [lindex $chain 1 end]
    if {$last in $first_stages} { error "chain $index ends on synchronizer first stage [$last getName]" }
}

# Wire length
set added 0
dict for {name before} $touched {
    set net [$block findNet $name]
    set after [expr {$net eq "NULL" ? 0 : [net_hpwl $net]}]
    incr added [expr {$after - $before}]
}

# Report
set lengths {}
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock flops
    lappend lengths [llength $flops]
    puts [format "scan: chain %d  %s  %5d flops  %s ... %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts "scan: $flop_count flops in [dict size $chains] chains, longest [tcl::mathfunc::max {*}$lengths], $removed_ties ties removed"
puts [format "scan: links %.0f um, longest link %.0f um, added HPWL %.0f um" \
    [expr {double($link_length) / $micron}] [expr {double($longest_link) / $micron}] [expr {double($added) / $micron}]]

puts "scan: $added_buffers scan_in port buffers added"
if {$added_buffers > 0} {
    set_placement_padding -masters $tie_master -left 1 -right 1
    detailed_placement
}
check_placement -verbose
puts "scan: placement checks passed"

# Outputs
set channel [open $listing w]
puts $channel "# chain position instance"
foreach index [lsort -integer [dict keys $chains]] {
    set position 0
    foreach inst [lindex [dict get $chains $index] 1] {
        puts $channel "$index $position [$inst getName]"
        incr position
    }
}
close $channel
write_db $out_db
