# Repair of the routed phb_buffer in the functional mode, written to its own folder for the
# shift-mode hold round and the reroute
source flow/settings.tcl
set_thread_count 12
set eco_dir $out_dir/eco
file mkdir $eco_dir
read_db $out_dir/final.odb
set block [ord::get_db_block]
remove_fillers

# Corners and constraints
define_corners ss ff
foreach corner {ss ff} {
    read_liberty -corner $corner $cell_liberty($corner)
    foreach lib $sram_libs {
        read_liberty -corner $corner $lib
    }
    set_layer_rc_from_rules $corner $rc_rules($corner)
}
set_routing_layers -signal met1-met5 -clock met3-met5
set_dont_use $dont_use_cells
set ::clock_tree_built 1

# Parasitics
# Sign-off's own extraction is read when it is newer than the database, so the repair
# sees what sign-off saw. Otherwise each corner is extracted here.
set signoff_spef [dict create ss build/signoff/phb_buffer/parasitics/ss_100C_1v60.spef \
    ff build/signoff/phb_buffer/parasitics/ff_n40C_1v95.spef]
set from_signoff 1
foreach corner {ss ff} {
    set path [dict get $signoff_spef $corner]
    if {![file exists $path] || [file mtime $path] < [file mtime $out_dir/final.odb]} {
        set from_signoff 0
    }
}
if {!$from_signoff} {
    define_process_corner -ext_model_index 0 X
}

# Nets that the repair makes have no extracted parasitics, and without an estimate the resizer
# takes them as bare pins: in run full_pass_hub it drove a 700 um net with clkbuf_1
# (load_slew16717, 3.7 ns at sign-off). Every net is estimated from the placement first and
# the extracted parasitics then replace the estimate on every net that has them, so new nets
# keep the estimate.
estimate_parasitics -placement
foreach corner {ss ff} {
    if {$from_signoff} {
        set path [dict get $signoff_spef $corner]
    } else {
        extract_parasitics -ext_model_file $rc_rules($corner)
        set path $eco_dir/before_$corner.spef
        write_spef $path
    }
    puts "eco: $corner parasitics from $path"
    read_spef -corner $corner $path
}

# Constraints
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read. Read before the parasitics, it picked another register than sign-off did:
# on run full_pass_trunk's last database sb_mretry into sb_maddr[19] read -0.03 ns that way and
# -0.08 ns with the SDC read after them, as sign-off read it.
read_sdc constraints/phb_buffer_func.sdc
unset_case_analysis [get_ports scan_en]
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# State before repair
# Each net is known by its pins, each cell by its master and place, so that afterwards
# only the changed ones are legalized and rerouted.
proc net_pins {net} {
    set ids {}
    foreach iterm [$net getITerms] {
        lappend ids [$iterm getId]
    }
    foreach bterm [$net getBTerms] {
        lappend ids b[$bterm getId]
    }
    return [lsort $ids]
}
foreach inst [$block getInsts] {
    set cell_before([$inst getId]) [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins_before([$net getName]) [net_pins $net]
}

# Repair
# Setup misses of several nanoseconds are for placement to close: on the routed database of
# the first full pass, setup repair of the worst fifth of 4,381 failing endpoints had not
# finished its first pass after 35 minutes. The round mends slew and capacitance, then the
# last setup misses within a bounded effort, then hold, whose buffers are capped.
repair_design -max_utilization 60
repair_timing -setup -setup_margin 0.05 -repair_tns 50 -max_passes 200 -max_buffer_percent 2 -max_utilization 60
repair_timing -hold -hold_margin 0.02 -allow_setup_violations -max_buffer_percent 5 -max_utilization 60
report_tns -max
report_worst_slack -max
report_worst_slack -min

# Legalize new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![info exists cell_before($id)]} continue
    lassign $cell_before($id) master origin status
    if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets touched
# A net counts as touched when its pins changed or one of its cells moved or changed master.
# The reroute after the shift-mode round routes every signal net again in any case.
set touched {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[info exists cell_before($id)]} {
        lassign $cell_before($id) master origin status
        if {$master eq [[$inst getMaster] getName] && $origin eq [$inst getOrigin]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
puts "eco: [dict size $touched] nets touched, [llength $locked] cells held"

# Old wires of touched nets
# A net that lost a removed buffer's pin keeps a wire that still names that pin, and the
# shift round's extraction then stopped in write_spef on it (a segmentation fault in
# writeITermNode, after RSZ-0059 removed 3 buffers in run release_1_3i). Touched nets lose
# their wires here, so that the shift round estimates them from the placement, as it does
# the new nets, until the reroute.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_db $eco_dir/repaired.odb
