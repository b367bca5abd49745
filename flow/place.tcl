# Placement of phb_buffer: ties, scan enable tree, repair at the slow and fast corners, legalization
source flow/settings.tcl
set_thread_count $thread_count
read_db $out_dir/3_1_global.odb
set block [ord::get_db_block]

# Spare cells, placed by the legalizer with the rest
source flow/spare_cells.tcl

# Corners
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
read_sdc constraints/phb_buffer_func.sdc
unset_case_analysis [get_ports scan_en]

# Ties near their loads
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI

# scan_en tree
source flow/scan_enable_tree.tcl

# Repair at both corners
# A second repair_design after timing repair mends what the resizing left over.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design

# A fixed pin driver or port buffer that repair resized keeps its origin and can overlap a
# neighbour, so they go to the legalizer, which moves only those that overlap. They are fixed
# during improve_placement, which otherwise pulls them toward their far loads: in run
# full_pass_channels the read buffers of posted_data_hi ended 80 to 135 um from their pins.
# Later repair may resize them again, so they are legalized like other cells from there on.
# Keeping the port buffers from resizing instead stopped repair from buffering their nets
# (RSZ-3006).
set pinned {}
foreach inst [$block getInsts] {
    if {[regexp {^sram_(pin_driver|pin_predriver|output_buffer)_\d+$} [$inst getName]]} {
        lappend pinned $inst
    }
}
foreach bterm [$block getBTerms] {
    set buffer [port_buffer $bterm]
    if {$buffer ne "NULL"} { lappend pinned $buffer }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
        lappend pinned $inst
    }
}
foreach inst $pinned {
    $inst setPlacementStatus PLACED
}
# conb_1 beside some cells breaks npc.2, so it gets a site of padding on each side. Later
# stages pad it too, but the spare ties are held after this legalization and must get it here.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $pinned {
    $inst setPlacementStatus FIRM
}

# Spare cells are held where the legalizer put them from here on. The improver leaves out
# nets of more than 100 pins, so it saw no net on the spares of a full kit (150 pins on the
# tie net) and scattered them over the die in a trial, into the macro rows too.
foreach inst [$block getInsts] {
    if {[string match spare* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
improve_placement
optimize_mirroring
foreach inst $pinned {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Checks
check_placement -verbose
# Some endpoints may lack a check here: SCD pins, open until the chains are stitched, outputs
# that a constant drives, and endpoints behind asynchronous inputs that the SDC bounds only
# by set_max_delay or that the flow leaves free (the shift mode times those).
set asynchronous_inputs {reg_req reg_write reg_addr* reg_wdata* hreset_n preset_n scan_in* scan_en}
proc exempt {name} {
    global asynchronous_inputs
    if {[string match */SCD $name]} { return 1 }
    set endpoint [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
    set paths [find_timing_paths -to $endpoint -unconstrained -path_delay max]
    if {![llength $paths]} { return 1 }
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    foreach pattern $asynchronous_inputs {
        if {[string match $pattern $start]} { return 1 }
    }
    return 0
}
set problems 0
foreach finding [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set objects {}
    foreach object [lrange $finding 1 end] {
        if {[exempt $object]} continue
        lappend objects $object
    }
    if {[llength $objects]} {
        puts "[lindex $finding 0] [lrange $objects 0 19]"
        incr problems
    }
}
if {$problems} { error "timing setup is incomplete" }

# Every scan enable pin but the spare flops' must still hang on scan_en
set scan_enable_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && ![string match spare* [$inst getName]]} { incr scan_enable_pins }
}
lassign [scan_enable_fanout] sinks buffers
set reached 0
foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "SCE"} { incr reached }
}
puts "scan_en: $reached of $scan_enable_pins SCE pins through [llength $buffers] buffers"
if {$reached != $scan_enable_pins || [llength $sinks] != $scan_enable_sinks} {
    error "scan_en reaches $reached SCE pins and [llength $sinks] loads, expected $scan_enable_pins and $scan_enable_sinks"
}
write_db $out_dir/3_place.odb

# Reports
proc report_worst_paths {group corner count} {
    set paths [find_timing_paths -path_group $group -path_delay max -corner $corner \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no $group paths at $corner" }
    puts [format "%s worst slack at %s: %.3f ns" $group $corner [get_property [lindex $paths 0] slack]]
    foreach path $paths {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {$cell ni $cells} { lappend cells $cell }
        }
        puts [format "  %7.3f  depth %2d  %s -> %s" [get_property $path slack] [llength $cells] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
report_design_area
report_tns -max
report_worst_slack -max
report_worst_slack -min
foreach group {HCLK PCLK} {
    report_worst_paths $group ss 10
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin}
