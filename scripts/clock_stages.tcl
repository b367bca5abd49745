# Delay of each clock tree stage from the clock ports to the sinks of phb_buffer at ss and ff
#   CLOCK_ODB=build/flow/eco/patched.odb CLOCK_SPEF_SS=... CLOCK_SPEF_FF=... \
#       openroad -exit -no_init -threads 4 scripts/clock_stages.tcl

proc give_up {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {CLOCK_ODB CLOCK_SPEF_SS CLOCK_SPEF_FF} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
    if {![file isfile $::env($name)]} { give_up "missing file $::env($name)" }
}

# Both corners
# Each corner is read in a session of its own, so that no figure mixes corners.
if {![info exists ::env(CLOCK_STAGES_CORNER)]} {
    set failures {}
    foreach corner {ss ff} {
        set ::env(CLOCK_STAGES_CORNER) $corner
        set status [catch {exec openroad -exit -no_init -threads 4 [info script] 2>@1} output]
        foreach line [split $output "\n"] {
            if {![regexp {^(OpenROAD |Features included|This program is|Components of this|\[INFO )} $line]} {
                puts $line
            }
        }
        if {$status || ![regexp -line "^$corner stages: complete\$" $output]} { lappend failures $corner }
    }
    if {[llength $failures]} {
        puts "clock stages: FAIL at [join $failures { and }] on $::env(CLOCK_ODB)"
        exit 1
    }
    puts "clock stages: PASS, ss and ff on $::env(CLOCK_ODB)"
    exit 0
}

# One corner
set corner $::env(CLOCK_STAGES_CORNER)
if {$corner ni {ss ff}} { give_up "unknown corner $corner" }
set spef $::env(CLOCK_SPEF_[string toupper $corner])
source flow/settings.tcl
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $::env(CLOCK_ODB)" }
read_liberty $cell_liberty($corner)
foreach lib $sram_libs {
    if {![file exists $lib]} { give_up "missing file $lib" }
    read_liberty $lib
}
set_layer_rc_from_rules default $rc_rules($corner)
set ::clock_tree_built 1
read_sdc constraints/phb_buffer_func.sdc

# Extraction of this block
set channel [open $spef]
set header [read $channel 2000]
close $channel
if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> design]} { give_up "$corner no SPEF header in $spef" }
if {$design ne [$block getName]} { give_up "$corner $spef is an extraction of $design, not [$block getName]" }
read_spef $spef
set scene [sta::cmd_scene]

# Clock tree below a port
# Each net is found with the stages that lead to it, each stage an instance and the clock
# input pin that the path enters by. Returns the sinks, each with its stages, and the nets.
proc clock_tree {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { give_up "no port $port" }
    set sinks {}
    set nets {}
    set queue [list [list [$bterm getNet] {}]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net stages
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin [[$iterm getMTerm] getName]
            set onward 0
            if {[$master isBlock]} {
                if {[string match clk* $pin]} { lappend sinks [list $iterm $stages] }
            } elseif {[string match *dlclkp* $master_name]} {
                set onward [expr {$pin eq "CLK"}]
            } elseif {[$master isSequential]} {
                if {[$iterm isClocked]} { lappend sinks [list $iterm $stages] }
            } elseif {[string match *__mux2_* $master_name]} {
                set onward [expr {$pin in {A0 A1}}]
            } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf|bufbuf)} $master_name]} {
                set onward 1
            }
            if {!$onward} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [concat $stages [list [list [$inst getName] $pin]]]]
                }
            }
        }
    }
    return [list $sinks $nets]
}

proc arrival {pin_name {edge rise}} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} { return "" }
    set value [get_property $pin arrival_max_$edge]
    return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
}

proc output_pin {inst_name} {
    foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Loads of a net, with the antenna diodes counted apart
proc net_fanout {net} {
    set fanout 0
    set diodes 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            incr diodes
        } else {
            incr fanout
        }
    }
    return [list $fanout $diodes]
}

proc stage_type {inst_name master_name} {
    switch -regexp -- $inst_name {
        {_mux\.cell$} { return mux }
        {^hclk_trunk_} { return trunk }
        {_(delay|skew)_[0-9]+$} { return balance }
        {^hclk_[a-z_]+_spine_[0-9]+_[0-9]+$} { return spine }
        {^hclk_[a-z_]+_driver$} { return "region driver" }
    }
    if {[string match *dlclkp* $master_name]} { return gate }
    return ""
}

# Rows of a path: one for each stage, from its clock input pin to the next stage's input
# pin, so that a stage's delay holds its cell and the wire it drives and the delays add up
# to the sink's arrival. Unnamed stages ahead of the mux are port buffers, and those after
# the last named stage are local tree levels.
proc path_rows {stages sink} {
    global scene
    set block [ord::get_db_block]
    set rows {}
    set level 0
    set named 0
    set pins [concat [lmap stage $stages { join $stage / }] [list $sink]]
    # Behind an inverter the sink's rising edge is a falling one, so each pin is read on the
    # edge that becomes the sink's rise.
    set edge rise
    foreach stage $stages next [lrange $pins 1 end] {
        lassign $stage inst_name pin
        set inst [$block findInst $inst_name]
        set master_name [[$inst getMaster] getName]
        set type [stage_type $inst_name $master_name]
        if {$type ne ""} {
            set named 1
        }
        if {$level || ($type eq "" && $named)} {
            set type "local [incr level]"
        } elseif {$type eq ""} {
            set type "port buffer"
        }
        set out [output_pin $inst_name]
        set net [$out getNet]
        lassign [net_fanout $net] fanout diodes
        set load [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e15}]
        set input [arrival $inst_name/$pin $edge]
        set slew [get_property [get_pins $inst_name/$pin] slew_max_$edge]
        if {[regexp {__(clk)?inv_} $master_name]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set output [arrival $inst_name/[[$out getMTerm] getName] $edge]
        set onward [arrival $next $edge]
        if {$input eq "" || $output eq "" || $onward eq ""} { give_up "no arrival on the path at $inst_name" }
        lappend rows [list $inst_name $type [regsub {^sky130_fd_sc_hd__} $master_name {}] $fanout $diodes $load $slew \
            [expr {$output - $input}] [expr {$onward - $output}] [expr {$onward - $input}] $onward]
    }
    return $rows
}

proc print_rows {corner rows} {
    puts [format "%s   %-42s %-13s %-10s %6s %6s %8s %7s %7s %7s %7s %8s" $corner stage type cell fanout diodes \
        "load fF" slew cell wire delay arrival]
    foreach row $rows {
        lassign $row name type master fanout diodes load slew cell wire delay onward
        puts [format "%s   %-42s %-13s %-10s %6d %6d %8.1f %7.3f %7.3f %7.3f %7.3f %8.3f" $corner $name $type $master \
            $fanout $diodes $load $slew $cell $wire $delay $onward]
    }
}

proc print_sink {corner pin_name} {
    regexp {^(.*)/[^/]+$} $pin_name -> inst_name
    set master_name [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
    puts [format "%s   %-42s %-13s %-10s %6s %6s %8s %7.3f" $corner $pin_name sink \
        [regsub {^sky130_fd_sc_hd__} $master_name {}] "" "" "" [get_property [get_pins $pin_name] slew_max_rise]]
}

proc type_sums {rows} {
    set sums [dict create]
    foreach row $rows {
        set type [lindex $row 1]
        set sum [expr {[dict exists $sums $type] ? [dict get $sums $type] : 0.0}]
        dict set sums $type [expr {$sum + [lindex $row 9]}]
    }
    return $sums
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Arrivals at every sink below a port, sorted
proc sink_arrivals {corner port sinks} {
    set arrivals {}
    foreach sink $sinks {
        lassign $sink iterm stages
        set value [arrival [pin_name $iterm]]
        if {$value eq ""} { give_up "$corner no arrival at [pin_name $iterm] below $port" }
        lappend arrivals [list $value [pin_name $iterm] $stages]
    }
    return [lsort -real -index 0 $arrivals]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach clock {HCLK PCLK} {
    if {![llength [get_clocks -quiet $clock]]} { give_up "$corner no clock $clock in the constraints" }
    if {![get_property [get_clocks $clock] is_propagated]} { give_up "$corner $clock is not propagated" }
}

foreach {clock port} {HCLK hclk PCLK pclk} {
    lassign [clock_tree $port] sinks nets
    if {![llength $sinks]} { give_up "$corner no clock pins below $port" }

    # Every clock net must carry its extracted wire, which a SPEF of another layout lacks.
    set bare {}
    foreach net $nets {
        set sta_net [get_nets -quiet [$net getName]]
        if {![llength $sta_net] || [$sta_net wire_capacitance $scene max] <= 0.0} { lappend bare [$net getName] }
    }
    if {[llength $bare]} {
        give_up "$corner [llength $bare] of [llength $nets] $clock nets have no extracted wire in $spef, first [lindex $bare 0]"
    }

    set port_arrival [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
    if {![string is double -strict $port_arrival] || abs($port_arrival) > 1e6} { give_up "$corner no arrival at port $port" }
    set arrivals [sink_arrivals $corner $port $sinks]
    lassign [lindex $arrivals end] latest latest_pin latest_stages
    if {![llength $latest_stages]} { give_up "$corner no clock stage between $port and $latest_pin" }
    puts [format "%s %s: %d clock pins, %d nets, earliest %.3f ns, mean %.3f ns, latest %.3f ns at %s" $corner $clock \
        [llength $sinks] [llength $nets] [lindex $arrivals 0 0] [mean [lmap entry $arrivals { lindex $entry 0 }]] \
        $latest $latest_pin]

    # Worst path
    set rows [path_rows $latest_stages $latest_pin]
    set first [arrival [join [lindex $latest_stages 0] /]]
    set port_net [[$block findBTerm $port] getNet]
    set port_row [list "$port port" port input {*}[net_fanout $port_net] \
        [expr {[[get_nets [$port_net getName]] capacitance $scene max] * 1e15}] \
        [get_property [sta::get_port_pin [get_ports $port]] slew_max_rise] 0.0 [expr {$first - $port_arrival}] \
        [expr {$first - $port_arrival}] $first]
    set rows [linsert $rows 0 $port_row]
    puts "$corner $clock path to the latest sink, delays in ns (slew at the stage's input)"
    print_rows $corner $rows
    print_sink $corner $latest_pin
    set sums [type_sums $rows]
    puts "$corner $clock stage types on the worst path"
    dict for {type sum} $sums {
        set count [llength [lsearch -all -index 1 $rows $type]]
        puts [format "%s   %-13s %2d stage%s %7.3f ns %5.1f%%" $corner $type $count [expr {$count == 1 ? " " : "s"}] \
            $sum [expr {100.0 * $sum / $latest}]]
    }
    set local [lmap {type sum} $sums { if {[string match {local *} $type]} { set sum } else continue }]
    if {[llength $local]} {
        puts [format "%s   %-13s %2d stage%s %7.3f ns %5.1f%%" $corner "local tree" [llength $local] \
            [expr {[llength $local] == 1 ? " " : "s"}] [tcl::mathop::+ {*}$local] \
            [expr {100.0 * [tcl::mathop::+ {*}$local] / $latest}]]
    }
    puts [format "%s   %-13s %2d stages %7.3f ns" $corner total [llength $rows] [tcl::mathop::+ {*}[dict values $sums]]]
    if {abs([tcl::mathop::+ {*}[dict values $sums]] + $port_arrival - $latest) > 0.001} {
        give_up "$corner $clock stage delays do not add up to the latest arrival"
    }
    if {$clock eq "PCLK"} continue

    # Spines
    # A spine is named by its hub buffer. The stages ahead of the gate are the trunk's, which
    # every spine shares, so each spine's path is listed from the stage after the trunk.
    set groups [dict create]
    foreach entry $arrivals {
        set spine ""
        foreach stage [lindex $entry 2] {
            if {[regexp {^(hclk_[a-z_]+_spine_[0-9]+)_0$} [lindex $stage 0] -> spine]} break
        }
        if {$spine eq ""} { give_up "$corner [lindex $entry 1] is not below a spine" }
        dict lappend groups $spine $entry
    }
    set summary {}
    dict for {spine entries} $groups {
        set values [lmap entry $entries { lindex $entry 0 }]
        lassign [lindex $entries end] spine_latest spine_pin spine_stages
        set rows [path_rows $spine_stages $spine_pin]
        set balance [llength [lsearch -all -index 1 $rows balance]]
        set repeaters [llength [lsearch -all -index 1 $rows spine]]
        set levels [llength [lsearch -all -glob -index 1 $rows {local *}]]
        set sums [type_sums $rows]
        set local 0.0
        dict for {type sum} $sums {
            if {[string match {local *} $type]} { set local [expr {$local + $sum}] }
        }
        set hub_sum 0.0
        foreach type {gate "region driver"} {
            if {[dict exists $sums $type]} { set hub_sum [expr {$hub_sum + [dict get $sums $type]}] }
        }
        set balance_sum [expr {[dict exists $sums balance] ? [dict get $sums balance] : 0.0}]
        set spine_sum [expr {[dict exists $sums spine] ? [dict get $sums spine] : 0.0}]
        lappend summary [list $spine [llength $entries] $balance $repeaters $levels [lindex $values 0] [mean $values] \
            $spine_latest $hub_sum $balance_sum $spine_sum $local]
        set shared [lsearch -all -regexp -index 1 $rows {^(port|port buffer|mux|trunk)$}]
        puts "$corner $spine path to $spine_pin, after the [llength $shared] port, mux and trunk stages"
        print_rows $corner [lrange $rows [expr {[llength $shared] ? [lindex $shared end] + 1 : 0}] end]
        print_sink $corner $spine_pin
    }
    set means [lmap row $summary { lindex $row 6 }]
    set setter [lindex $summary [lsearch -exact -real $means [tcl::mathfunc::max {*}$means]] 0]
    puts "$corner HCLK spines: stage counts, sink arrivals, and delays on the path to the spine's latest sink, in ns"
    puts "$corner   (hub is the gate and region driver, spine the spine buffer and its repeaters)"
    puts [format "%s   %-30s %5s %7s %6s %6s %8s %7s %7s %7s %7s %7s %7s" $corner spine sinks balance spine levels \
        earliest mean latest hub balance spine local]
    foreach row [lsort -real -decreasing -index 6 $summary] {
        lassign $row spine count balance repeaters levels earliest average last hub_sum balance_sum spine_sum local_sum
        puts [format "%s   %-30s %5d %7d %6d %6d %8.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $corner $spine $count \
            $balance $repeaters $levels $earliest $average $last $hub_sum $balance_sum $spine_sum $local_sum]
    }
    puts [format "%s HCLK %d spines, %d balance stages, balance set by %s (latest mean)" $corner [llength $summary] \
        [tcl::mathop::+ {*}[lmap row $summary { lindex $row 2 }]] $setter]
}

puts "$corner stages: complete"
