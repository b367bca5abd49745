# SRAM pin drivers, placed and fixed before global placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Free sites
# Only the taps and port buffers are placed at this point. Each row keeps the intervals that are taken.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {y x0 x1} {
    global taken
    if {![dict exists $taken $y]} { return 1 }
    foreach interval [dict get $taken $y] {
        if {$x0 < [lindex $interval 1] && [lindex $interval 0] < $x1} { return 0 }
    }
    return 1
}

# Puts a cell on the free site whose centre is nearest to (x, y), within 40 um, and fixes it
proc place_near {inst x y} {
    global row_segments site_width dbu taken
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set reach [expr {40 * $dbu}]
    set best {}
    foreach segment $row_segments {
        lassign $segment row_x0 row_x1 row_y orient
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$dy > $reach || $row_x1 - $row_x0 < $width} continue
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        set start [expr {$row_x0 + round(($x - $width / 2 - $row_x0) / double($site_width)) * $site_width}]
        for {set step 0} {$step * $site_width <= $reach} {incr step} {
            set found {}
            foreach x0 [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
                if {$x0 < $row_x0 || $x0 + $width > $row_x1} continue
                if {[free_at $row_y $x0 [expr {$x0 + $width}]]} { set found $x0; break }
            }
            if {$found eq ""} continue
            set cost [expr {$dy + abs($found + $width / 2 - $x)}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $found $row_y $orient] }
            break
        }
    }
    if {![llength $best]} { error "no free site within 40 um for [$inst getName]" }
    lassign $best cost x0 y0 orient
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    dict lappend taken $y0 [list $x0 [expr {$x0 + $width}]]
    return [expr {$cost / double($dbu)}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# insert_buffer makes its names unique with a numeric suffix, so the new cell is found as the
# driver of the net and given back the plain name.
proc inserted_driver {iterm name net_name} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            $inst rename $name
            $net rename $net_name
            return $inst
        }
    }
    error "no driver on [$net getName]"
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Address and mask pins
# The pins must see 0.06 ns at ss. The SRAM view measures slew from 10 to 90% and the cells
# from 20 to 80%, so that is 0.045 ns at the driver. A buffer's last stage sets its edge:
# into the pin's 6.9 fF and about 4 fF of routed stub, buf_12 rises in about 0.049 ns at ss
# (buf_8 0.053, buf_16 0.051), which put 33 of 130 pins over the limit on the routed
# database of run full_pass_ports (worst 0.0657 ns). An inverter has no inner stage: inv_12
# rises in about 0.040 ns into 11.5 fF with a 0.07 ns input, 0.053 ns at the pin. Its own
# edge follows its input's, so it is fed by a bufinv_8 beside it, whose buffered output
# falls in about 0.07 ns into the inv_12's 26 fF whatever the slew on the long net from the
# logic (an inv_6 there gave 0.066 ns at the pin behind a 0.5 ns input). The pair keeps the
# pin's polarity. Both are fixed, so that legalization cannot push them away.
set address_pins {}
set output_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(addr[01]|wmask0)\[} $pin]} {
            set tied 0
            foreach other [$net getITerms] {
                if {[[$other getInst] getMaster] eq [$db findMaster $tie_master]} { set tied 1 }
            }
            if {!$tied} { lappend address_pins $iterm }
        } elseif {[regexp {^dout[01]\[} $pin] && [llength [$net getITerms]] > 1} {
            lappend output_pins $iterm
        }
    }
}

set pin_drivers 0
set farthest 0.0
set driver_master [$db findMaster sky130_fd_sc_hd__inv_12]
set predriver_master [$db findMaster sky130_fd_sc_hd__bufinv_8]
foreach iterm $address_pins {
    set logic_net [$iterm getNet]
    set pin_net [odb::dbNet_create $block sram_pin_net_$pin_drivers]
    set feed_net [odb::dbNet_create $block sram_pin_feed_$pin_drivers]
    set driver [odb::dbInst_create $block $driver_master sram_pin_driver_$pin_drivers]
    set predriver [odb::dbInst_create $block $predriver_master sram_pin_predriver_$pin_drivers]
    $iterm disconnect
    $iterm connect $pin_net
    [$driver findITerm Y] connect $pin_net
    [$driver findITerm A] connect $feed_net
    [$predriver findITerm Y] connect $feed_net
    [$predriver findITerm A] connect $logic_net
    set farthest [expr {max($farthest, [place_near $driver {*}[pin_centre $iterm]])}]
    incr pin_drivers
}
global_connect
puts [format "SRAM pin drivers: %d, farthest %.1f um from its pin" $pin_drivers $farthest]

# SRAM outputs
# A dout pin may carry only 0.028 pF, which about 300 um of wire uses up, and its loads can
# lie far off in the logic band. Each used output gets a buf_4 on the nearest free site.
set output_buffers 0
foreach iterm $output_pins {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [[$iterm getNet] getName]] \
        -buffer_name sram_output_buffer_$output_buffers -net_name sram_output_net_$output_buffers
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} { lappend loads $other }
    }
    if {[llength $loads] != 1} { error "[[$iterm getNet] getName] has [llength $loads] loads after buffering" }
    set buffer [[lindex $loads 0] getInst]
    $buffer rename sram_output_buffer_$output_buffers
    foreach pin {A X} {
        set net [[$buffer findITerm $pin] getNet]
        if {[string match sram_output_net_$output_buffers* [$net getName]]} { $net rename sram_output_net_$output_buffers }
    }
    place_near $buffer {*}[pin_centre $iterm]
    incr output_buffers
}
puts "SRAM output buffers: $output_buffers"

for {set index 0} {$index < $pin_drivers} {incr index} {
    set driver [$block findInst sram_pin_driver_$index]
    place_near [$block findInst sram_pin_predriver_$index] {*}[cell_centre $driver]
}

# Nets kept from repair
# Only the short nets are kept. A kept cell would stop repair from buffering the long net
# into it (RSZ-3006), and the cells are fixed anyway.
set kept_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^sram_pin_(driver|predriver)_\d+$} $name]} {
        lappend kept_nets [[[$inst findITerm Y] getNet] getName]
    } elseif {[regexp {^sram_output_buffer_\d+$} $name]} {
        lappend kept_nets [[[$inst findITerm A] getNet] getName]
    }
}
set_dont_touch [get_nets $kept_nets]
