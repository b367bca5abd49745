# Slew at the SRAM address and mask pins, at ss and tt
#   openroad -exit -no_init scripts/macro_pin_slew.tcl  (env: MACRO_SLEW_ODB, optional MACRO_SLEW_SPEF)
# OpenSTA rejects set_max_transition on pins, so the SDC cannot hold these pins to 0.06 ns and this script does.

source flow/settings.tcl
set limit 0.06

# Inputs
set cell_liberty(tt) $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set rc_rules(tt) $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
if {![info exists ::env(MACRO_SLEW_ODB)]} {
    puts "FAIL MACRO_SLEW_ODB is not set"
    exit 1
}
set inputs [concat $::env(MACRO_SLEW_ODB) $cell_liberty(ss) $cell_liberty(tt) $rc_rules(ss) $rc_rules(tt) $sram_libs]
if {[info exists ::env(MACRO_SLEW_SPEF)]} {
    lappend inputs $::env(MACRO_SLEW_SPEF)
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "FAIL missing file $path"
        exit 1
    }
}

read_db $::env(MACRO_SLEW_ODB)
define_corners ss tt
foreach corner {ss tt} {
    read_liberty -corner $corner $cell_liberty($corner)
    foreach lib $sram_libs {
        read_liberty -corner $corner $lib
    }
    set_layer_rc_from_rules $corner $rc_rules($corner)
}
read_sdc constraints/phb_buffer_func.sdc

# Parasitics
# One extracted SPEF serves both corners.
if {[info exists ::env(MACRO_SLEW_SPEF)]} {
    foreach corner {ss tt} {
        read_spef -corner $corner $::env(MACRO_SLEW_SPEF)
    }
    set source "SPEF [file tail $::env(MACRO_SLEW_SPEF)]"
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}

# Pins
set block [ord::get_db_block]
set tie [[ord::get_db] findMaster $tie_master]
set checked 0
set tied 0
set failed 0
set worst(ss) 0.0
set worst(tt) 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr[01]|wmask0)\[} $pin]} continue
        set name "[$inst getName]/$pin"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts "FAIL $name is not connected"
            incr failed
            continue
        }
        set constant 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[$other getInst] getMaster] eq $tie} { set constant 1 }
        }
        if {$constant} {
            incr tied
            continue
        }
        set vertex [lindex [[get_pins $name] vertices] 0]
        set line [format "%-34s" $name]
        set bad 0
        foreach corner {ss tt} {
            set slew 0.0
            foreach edge {rise fall} {
                set text [string trim [$vertex slew_scenes_string $edge [sta::find_scenes $corner] max 0 6]]
                if {![string is double -strict $text]} {
                    puts "FAIL $name: no $edge slew at $corner ($text)"
                    exit 1
                }
                set slew [expr {max($slew, $text)}]
            }
            set worst($corner) [expr {max($worst($corner), $slew)}]
            append line [format "  %s %.4f" $corner $slew]
            if {$slew > $limit} { set bad 1 }
        }
        if {$bad} {
            puts "FAIL $line ns"
            incr failed
        }
        incr checked
    }
}

# Summary
puts [format "macro pin slew: %d pins driven, %d tied off, %d over %.2f ns, worst %.4f ns at ss and %.4f ns at tt (%s)" \
    $checked $tied $failed $limit $worst(ss) $worst(tt) $source]
if {$checked == 0} {
    puts "FAIL no driven SRAM address or mask pins found"
    exit 1
}
if {$failed} {
    exit 1
}
puts "PASS"
