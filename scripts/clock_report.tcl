# Clock insertion, skew, gate arrivals and gated share of phb_buffer at ss and ff
#   CLOCK_ODB=build/flow/5_cts.odb openroad -exit -no_init -threads 4 scripts/clock_report.tcl

# Limits of the specification. A limit can be tightened, never relaxed, from the
# environment (for example CLOCK_LIMIT_HCLK_INSERTION=3.0), to see a check fail.
set limits {
    hclk_insertion 3.6
    hclk_skew 0.6
    gate_spread 0.3
    pclk_insertion 3.0
    pclk_skew 0.5
}
foreach {key value} $limits {
    set name CLOCK_LIMIT_[string toupper $key]
    if {[info exists ::env($name)] && [string is double -strict $::env($name)] && $::env($name) < $value} {
        dict set limits $key $::env($name)
    }
}

proc figure {corner label value limit} {
    global failures
    if {![string is double -strict $value]} {
        puts [format "%s %-28s not measured, limit %.3f ns: FAIL" $corner $label $limit]
        incr failures
        return
    }
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s %-28s %.3f ns, limit %.3f ns: %s" $corner $label $value $limit $verdict]
}

proc give_up {message} {
    puts "FAIL $message"
    exit 1
}

if {![info exists ::env(CLOCK_ODB)]} { give_up "CLOCK_ODB is not set" }
if {![file exists $::env(CLOCK_ODB)]} { give_up "missing file $::env(CLOCK_ODB)" }

# Each corner is measured in a session of its own, so that no figure mixes corners.
set report_script [info script]
if {![info exists ::env(CLOCK_CORNER)]} {
    set failures 0
    set figures 0
    set labels {"HCLK insertion" "HCLK skew" "regional gate arrival spread" "PCLK insertion" "PCLK skew"}
    foreach corner {ss ff} {
        set ::env(CLOCK_CORNER) $corner
        catch {exec openroad -exit -no_init -threads 4 $report_script 2>@1} output
        set lines [lmap line [split $output "\n"] {
            if {[regexp {^(ss|ff|FAIL|  )} $line]} { set line } else continue
        }]
        puts [join $lines "\n"]
        foreach label $labels {
            incr figures
            set found [lsearch -inline -regexp $lines "^$corner $label .*: (PASS|FAIL)\$"]
            if {$found eq ""} {
                puts [format "%s %-28s not measured: FAIL" $corner $label]
                incr failures
            } elseif {[string match *FAIL $found]} {
                incr failures
            }
        }
    }
    unset ::env(CLOCK_CORNER)

    set ::env(GATING_ODB) $::env(CLOCK_ODB)
    set status [catch {exec openroad -exit -no_init -threads 4 scripts/clock_gating_share.tcl 2>@1} output]
    set share ""
    regexp {share ([\d.]+)%} $output -> share
    set missing [llength [lsearch -all -regexp [split $output "\n"] {^FAIL macro clock pin}]]
    set verdict [expr {!$status && [regexp {PASS gated share and macros} $output] ? "PASS" : "FAIL"}]
    if {$share eq ""} { set verdict FAIL }
    puts [format "gated share of HCLK flops  %s%%, limit 85%%, macros not behind a gate %d: %s" \
        [expr {$share eq "" ? "not measured" : $share}] $missing $verdict]
    incr figures
    if {$verdict eq "FAIL"} {
        incr failures
        foreach line [split $output "\n"] {
            if {[string match FAIL* $line]} { puts "  $line" }
        }
    }

    if {$failures} {
        puts "clock report: FAIL, $failures of $figures checks missed on $::env(CLOCK_ODB)"
        exit 1
    }
    puts "clock report: PASS, $figures checks on $::env(CLOCK_ODB)"
    exit 0
}

# One corner
set corner $::env(CLOCK_CORNER)
source flow/settings.tcl
set failures 0
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
read_liberty $cell_liberty($corner)
foreach lib $sram_libs {
    if {![file exists $lib]} { give_up "missing file $lib" }
    read_liberty $lib
}
set_layer_rc_from_rules default $rc_rules($corner)
set ::clock_tree_built 1
read_sdc constraints/phb_buffer_func.sdc
set_clock_uncertainty 0 [all_clocks]
set spef_variable CLOCK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
    if {![file exists $::env($spef_variable)]} { give_up "missing file $::env($spef_variable)" }
    read_spef $::env($spef_variable)
} else {
    estimate_parasitics -placement
}

# Clock pins below a port, through buffers, inverters, muxes and clock gates. Returns the
# flop and macro clock pins, the gates' clock pins and the sinks that hang on a net
# driven by a root mux or a gate rather than by a clock buffer.
proc clock_pins {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { give_up "no port $port" }
    set sinks {}
    set gates {}
    set bare 0
    set queue [list [list [$bterm getNet] 1]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net from_root
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin [[$iterm getMTerm] getName]
            set onward ""
            if {[$master isBlock]} {
                if {[string match clk* $pin]} {
                    lappend sinks $iterm
                    if {$from_root} { incr bare }
                }
            } elseif {[string match *dlclkp* $master_name]} {
                if {$pin eq "CLK"} {
                    lappend gates $iterm
                    set onward [list 1]
                }
            } elseif {[$master isSequential]} {
                if {[$iterm isClocked]} {
                    lappend sinks $iterm
                    if {$from_root} { incr bare }
                }
            } elseif {[string match *__mux2_* $master_name]} {
                if {$pin in {A0 A1}} { set onward [list 1] }
            } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf|bufbuf)} $master_name]} {
                set onward [list 0]
            }
            if {$onward ne ""} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [lindex $onward 0]]
                    }
                }
            }
        }
    }
    return [list $sinks $gates $bare]
}

proc arrival {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} { return "" }
    set value [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

foreach clock {HCLK PCLK} {
    if {![llength [get_clocks -quiet $clock]]} { give_up "$corner no clock $clock in the constraints" }
    if {![get_property [get_clocks $clock] is_propagated]} { give_up "$corner $clock is not propagated" }
}

# HCLK
lassign [clock_pins hclk] sinks gates bare
set macro_pins {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
}
puts [format "%s HCLK: %d clock pins, %d of them on macros, %d regional gates" $corner [llength $sinks] \
    [llength $macro_pins] [llength $gates]]
if {![llength $sinks]} { give_up "$corner no clock pins below hclk" }
if {[llength $macro_pins] != 14} { give_up "$corner [llength $macro_pins] macro clock pins below hclk, 14 expected" }
if {[llength $gates] != 6} { give_up "$corner [llength $gates] regional gates below hclk, 6 expected" }
if {$bare} { give_up "$corner no clock tree: $bare HCLK clock pins hang on a root or gate net" }
set arrivals {}
foreach iterm $sinks {
    set value [arrival $iterm]
    if {$value eq ""} { give_up "$corner no HCLK arrival at [pin_name $iterm]" }
    lappend arrivals [list $value $iterm]
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
figure $corner "HCLK insertion" $latest [dict get $limits hclk_insertion]
figure $corner "HCLK skew" [expr {$latest - $earliest}] [dict get $limits hclk_skew]
puts [format "  earliest %.3f ns at %s" $earliest [pin_name [lindex $arrivals 0 1]]]
puts [format "  latest   %.3f ns at %s" $latest [pin_name [lindex $arrivals end 1]]]

set gate_arrivals [lsort -real [lmap iterm $gates { arrival $iterm }]]
figure $corner "regional gate arrival spread" [expr {[lindex $gate_arrivals end] - [lindex $gate_arrivals 0]}] \
    [dict get $limits gate_spread]
puts [format "  gate clock pins %.3f to %.3f ns" [lindex $gate_arrivals 0] [lindex $gate_arrivals end]]

# Named loads: every macro clock pin, the tag flop farthest from the clock entry and the
# bus port flops nearest the northeast corner
foreach iterm $macro_pins {
    puts [format "  macro %-44s %.3f ns" [pin_name $iterm] [arrival $iterm]]
}
set dbu [$block getDefUnits]
set entry [[$block findBTerm hclk] getBBox]
set die [$block getDieArea]
set farthest ""
set corner_flops {}
foreach iterm $sinks {
    set name [[$iterm getInst] getName]
    lassign [[$iterm getInst] getLocation] x y
    if {[string match u_snoop_tags.* $name]} {
        set distance [expr {abs($x - [$entry xMin]) + abs($y - [$entry yMin])}]
        if {$farthest eq "" || $distance > [lindex $farthest 0]} { set farthest [list $distance $iterm] }
    }
    if {[string match u_sysbus_port.* $name]} {
        lappend corner_flops [list [expr {([$die xMax] - $x) + ([$die yMax] - $y)}] $iterm]
    }
}
if {$farthest ne ""} {
    puts [format "  farthest tag flop %s, %.0f um from hclk: %.3f ns" [pin_name [lindex $farthest 1]] \
        [expr {double([lindex $farthest 0]) / $dbu}] [arrival [lindex $farthest 1]]]
}
foreach entry [lrange [lsort -integer -index 0 $corner_flops] 0 4] {
    puts [format "  northeast bus port flop %s: %.3f ns" [pin_name [lindex $entry 1]] [arrival [lindex $entry 1]]]
}

# PCLK
lassign [clock_pins pclk] sinks gates bare
if {![llength $sinks]} { give_up "$corner no clock pins below pclk" }
if {$bare} { give_up "$corner no clock tree: $bare PCLK clock pins hang on the root net" }
set arrivals {}
foreach iterm $sinks {
    set value [arrival $iterm]
    if {$value eq ""} { give_up "$corner no PCLK arrival at [pin_name $iterm]" }
    lappend arrivals $value
}
set arrivals [lsort -real $arrivals]
puts [format "%s PCLK: %d clock pins" $corner [llength $sinks]]
figure $corner "PCLK insertion" [lindex $arrivals end] [dict get $limits pclk_insertion]
figure $corner "PCLK skew" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [dict get $limits pclk_skew]

exit [expr {$failures ? 1 : 0}]
