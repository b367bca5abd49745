# Clock nets of phb_buffer and the layers of their wires, shared by the ECO reroute and the
# last repair

# Clock nets
# Every net from a clock port through buffers, inverters, gates and muxes down to the
# register and macro clock pins, found in the database, so that their layers can be
# reported after routing.
proc clock_nets {block ports} {
    set seen [dict create]
    set queue {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "eco: no port $name" }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            # Registers, latches and macros end the tree; scan and reset pins are not clock
            if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf|dlclkp|sdlclkp|mux2)} [$master getName]]} continue
            if {[regexp {__(dlclkp|sdlclkp)} [$master getName]] && $pin ne "CLK"} continue
            if {[regexp {__mux2} [$master getName]] && $pin eq "S"} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [dict values $seen]
}

# Routed length of a net's wire on each layer, in um
proc wire_layers {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / 1000.0}]
                if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
            }
            set last $point
        }
    }
    return $lengths
}
# The clock nets that drive no register, each as {net lower total}: its routed length on met1
# and met2 and in all, in um
proc clock_net_layers {block} {
    set rows {}
    foreach net [clock_nets $block {hclk pclk sclk}] {
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} { set leaf 1 }
        }
        if {$leaf} continue
        set lower 0.0
        set total 0.0
        dict for {layer length} [wire_layers $net] {
            set total [expr {$total + $length}]
            if {$layer in {met1 met2}} { set lower [expr {$lower + $length}] }
        }
        lappend rows [list $net $lower $total]
    }
    return $rows
}
