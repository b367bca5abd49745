# Shared settings of the phb_buffer flow, sourced by Yosys and OpenROAD from the repository root

# Kit
set pdk_dir $::env(PDK_ROOT)/sky130A
set cell_dir $pdk_dir/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set cell_liberty(ss) $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_liberty(ff) $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules(ss) $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(ff) $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

# Build folders
set out_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set view_dir build/flow/views

# SRAM macros, read from run-time copies of their views
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
    lappend sram_lefs $view_dir/$master.lef
    lappend sram_libs $view_dir/${master}_TT_1p8V_25C.lib
}

# Cells kept out of synthesis and repair
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

# Only flops with a plain scan twin are mapped (dfrtp, dfstp, dfxtp), so the scan swap never
# needs the slower sedfxtp. Scan flops, latches and delay cells stay out of synthesis.
set synth_dont_use_cells [concat $dont_use_cells {
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
    sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dly*
}]

# Scan twins
set scan_twin {
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
}

set thread_count 4

# Layer RC for placement and global-route estimates, read from the kit's extraction rules.
# Resistance is the table's value at minimum width; capacitance is the ground term over
# substrate plus coupling to both neighbours on adjacent tracks, which suits dense routing.
proc set_layer_rc_from_rules {corner rules} {
    set layers {li1 met1 met2 met3 met4 met5}
    set pitch {li1 0.46 met1 0.34 met2 0.46 met3 0.68 met4 0.92 met5 3.4}
    set in [open $rules]
    set lines [split [read $in] "\n"]
    close $in
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^Metal (\d+) RESOVER 0$} $line -> level]} {
            set resistance($level) [lindex [lindex $lines [expr {$i + 2}]] end]
        } elseif {[regexp {^Metal (\d+) OVER 0$} $line -> level]} {
            regexp {width ([\d.]+)} [lindex $lines [expr {$i + 1}]] -> width
            set layer [lindex $layers [expr {$level - 1}]]
            set spacing [expr {[dict get $pitch $layer] - $width}]
            set rows {}
            for {set j [expr {$i + 2}]} {[lindex $lines $j] ne "END DIST"} {incr j} {
                lappend rows [lindex $lines $j]
            }
            set capacitance($level) {}
            foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
                lassign $lower d0 coupling0 ground0
                lassign $upper d1 coupling1 ground1
                if {$spacing < $d0 || $spacing > $d1} continue
                set t [expr {($spacing - $d0) / ($d1 - $d0)}]
                set coupling [expr {$coupling0 + $t * ($coupling1 - $coupling0)}]
                set ground [expr {$ground0 + $t * ($ground1 - $ground0)}]
                set capacitance($level) [expr {$ground + 2 * $coupling}]
                break
            }
        }
    }
    foreach layer $layers level {1 2 3 4 5 6} {
        if {![info exists resistance($level)] || $capacitance($level) eq ""} {
            error "$rules: no resistance or capacitance for $layer"
        }
        set_layer_rc -corner $corner -layer $layer -resistance $resistance($level) -capacitance $capacitance($level)
    }

    # set_wire_rc -layer takes the technology LEF's values, about half the rules' capacitance,
    # so the estimates before routing use the rules' values: signals the mean of met2 and met3,
    # clocks met4.
    set_wire_rc -corner $corner -signal -resistance [expr {($resistance(3) + $resistance(4)) / 2}] \
        -capacitance [expr {($capacitance(3) + $capacitance(4)) / 2}]
    set_wire_rc -corner $corner -clock -resistance $resistance(5) -capacitance $capacitance(5)
}

# Buffer that buffer_ports put on a port, found from its pin, or NULL
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return NULL }
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__buf_* $master] && [$iterm isOutputSignal] == ([$bterm getIoType] eq "OUTPUT")} {
            lappend found $inst
        }
    }
    return [expr {[llength $found] == 1 && [llength [$net getITerms]] == 1 ? [lindex $found 0] : "NULL"}]
}

# Registers on a port buffer's inner net: the flop that drives an output's buffer, or the
# flops whose D an input's buffer drives
proc port_flops {bterm buffer} {
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set net [[$buffer findITerm [expr {$output ? "A" : "X"}]] getNet]
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $buffer || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
        if {$output ? [$iterm isOutputSignal] : [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Registers that a port's logic reaches: forward from an input through logic, backward from
# an output
proc register_cone {net direction} {
    set seen [dict create]
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] != ($direction eq "backward")} continue
                set inst [$iterm getInst]
                if {[dict exists $seen $inst]} continue
                dict set seen $inst 1
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    lappend registers $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
                    if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
                        lappend next $other_net
                    }
                }
            }
        }
        set nets $next
    }
    return $registers
}

proc port_registers {pattern {block ""}} {
    if {$block eq ""} { set block [ord::get_db_block] }
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
        foreach inst [register_cone [$bterm getNet] $direction] {
            dict set registers $inst 1
        }
    }
    return [dict keys $registers]
}
