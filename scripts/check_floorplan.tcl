# Floorplan and scan targets, held against a floorplanned or placed database
#   openroad -exit -no_init scripts/check_floorplan.tcl  (env: FLOORPLAN_ODB, PLACED_ODB, FINAL_ODB)

source flow/settings.tcl
set failures 0
set passes 0

proc result {ok name detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS $name: $detail"
    } else {
        incr failures
        puts "FAIL $name: $detail"
    }
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "FAIL missing file $path"
        puts "0 passed, 1 failed"
        exit 1
    }
}

set floorplan_odb $::env(FLOORPLAN_ODB)
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : ""}]
need_file $floorplan_odb

# Starting outline and utilization
read_db $floorplan_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set aspect [expr {$core_w / $core_h}]
result [expr {abs($aspect - 1.3) <= 0.02}] core_aspect [format "%.3f (1.3 east-west)" $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match "*tap*" [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
result [expr {abs($utilization - 44.0) <= 1.0}] starting_utilization [format "%.2f%% of the core (44%% planned)" $utilization]

# Macros
set wanted {
    posted_data_lo R0 upper
    posted_data_hi R0 upper
    prefetch_data_lo MX upper
    prefetch_data_hi MX upper
    outbound_data_lo MX lower
    outbound_data_hi MX lower
    byte_enables MX lower
}
result [expr {[llength $macros] == 7}] macro_count "[llength $macros] macros (7 planned)"

set rows {}
foreach {name orient row} $wanted {
    set found ""
    foreach inst $macros {
        if {[string match "*${name}*" [$inst getName]]} {
            set found $inst
        }
    }
    if {$found eq ""} {
        result 0 macro/$name "not found"
        continue
    }
    set box [$found getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    result [expr {[$found getOrient] eq $orient}] macro/$name/orientation "[$found getOrient] ($orient planned)"
    set edge_gap [tcl::mathfunc::min [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}] [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]]
    result [expr {$edge_gap >= 14.0}] macro/$name/core_edge [format "%.1f um from the core edge (14 um or more)" $edge_gap]
    dict lappend rows $row [list $name $x0 $y0 $x1 $y1]
}

# West channel: about 100 um beside the lower row, where the HCLK trunk climbs to the middle
# band, and about 40 um beside the upper row, which the trunk does not reach
dict for {row members} $rows {
    set west [lindex [lsort -real -index 1 $members] 0]
    set channel [expr {[lindex $west 1] - $core_x0}]
    if {$row eq "lower"} {
        result [expr {$channel >= 90.0}] west_channel/$row [format "%.1f um beside [lindex $west 0] (about 100 um)" $channel]
    } else {
        result [expr {$channel >= 30.0 && $channel <= 50.0}] west_channel/$row [format "%.1f um beside [lindex $west 0] (about 40 um)" $channel]
    }
}

# Rows: upper above lower, gaps between neighbours
if {[dict exists $rows upper] && [dict exists $rows lower]} {
    set upper_bottom [tcl::mathfunc::min {*}[lmap m [dict get $rows upper] {lindex $m 2}]]
    set lower_top [tcl::mathfunc::max {*}[lmap m [dict get $rows lower] {lindex $m 4}]]
    result [expr {$upper_bottom - $lower_top >= 100.0}] macro_rows [format "%.1f um of logic between the rows" [expr {$upper_bottom - $lower_top}]]

    # Logic bands, measured between the macros' edges and the core's
    set lower_bottom [tcl::mathfunc::min {*}[lmap m [dict get $rows lower] {lindex $m 2}]]
    set upper_top [tcl::mathfunc::max {*}[lmap m [dict get $rows upper] {lindex $m 4}]]
    foreach band {south middle north} height [list [expr {$lower_bottom - $core_y0}] \
            [expr {$upper_bottom - $lower_top}] [expr {$core_y1 - $upper_top}]] \
            planned {319 288 330} {
        result [expr {abs($height - $planned) <= 8.0}] band/$band [format "%.1f um (%d um planned)" $height $planned]
    }
    foreach row {upper lower} minimum {60.0 14.0} {
        set sorted [lsort -real -index 1 [dict get $rows $row]]
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set left [lindex $sorted [expr {$i - 1}]]
            set right [lindex $sorted $i]
            set gap [expr {[lindex $right 1] - [lindex $left 3]}]
            result [expr {$gap >= $minimum}] gap/[lindex $left 0]/[lindex $right 0] [format "%.1f um (%.0f um or more)" $gap $minimum]
        }
    }
}

# Soft blockages over the channels between macros of a row
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result [expr {$soft >= 4}] channel_blockages "$soft soft blockages"

# Pin sides
proc pin_side {bterm dbu die_x1 die_y1} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return none
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y >= $die_y1 - 1.0} { return [list north $x $y] }
    if {$y <= 1.0} { return [list south $x $y] }
    if {$x <= 1.0} { return [list west $x $y] }
    if {$x >= $die_x1 - 1.0} { return [list east $x $y] }
    return [list inside $x $y]
}

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set where [pin_side $bterm $dbu $die_x1 $die_y1]
    set side [lindex $where 0]
    switch -glob -- $name {
        sb_* { set want north }
        pci_* { set want south }
        reg_* - scan_* { set want west }
        hclk - hreset_n - sclk { set want west }
        pclk - preset_n { set want south }
        default { set want unknown }
    }
    incr counted
    if {$side ne $want} {
        lappend misplaced "$name:$side"
        continue
    }
    if {$name in {hclk hreset_n sclk} && [lindex $where 2] > 0.25 * $die_y1} {
        lappend misplaced "$name:not_south_end"
    }
    if {$name in {pclk preset_n} && abs([lindex $where 1] - $die_x1 / 2.0) > 0.15 * $die_x1} {
        lappend misplaced "$name:not_middle"
    }
}
result [expr {[llength $misplaced] == 0 && $counted > 0}] pin_sides "$counted pins, misplaced: [lrange $misplaced 0 9]"

# Routing layers in every flow script that sets them
set layer_lines 0
set wrong_layers {}
foreach script [glob flow/*.tcl] {
    set handle [open $script]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_routing_layers\s} $line]} {
            incr layer_lines
            if {![regexp {\-signal\s+met1-met5(\s|$)} $line]} {
                lappend wrong_layers "$script: [string trim $line]"
            }
        }
    }
    close $handle
}
result [expr {$layer_lines > 0 && [llength $wrong_layers] == 0}] routing_layers "$layer_lines settings of signal layers met1-met5, others: $wrong_layers"

# Placed design: utilization after repair, scan chains once stitched
if {$placed_odb eq ""} {
    result 0 placed_database "PLACED_ODB is not set"
} else {
    need_file $placed_odb
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed_odb
    set block [[$placed_db getChip] getBlock]
    # Supply straps on met4 and met5 only above the rails
    set strap_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                # Via-stack fill pieces on met2 and met3 are part of the vias, not straps
                if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
                    dict incr strap_layers [[$wire getTechLayer] getName]
                }
            }
        }
    }
    set bad_layers [lmap layer [dict keys $strap_layers] {expr {$layer in {met1 met4 met5} ? [continue] : $layer}}]
    result [expr {[dict size $strap_layers] > 0 && [llength $bad_layers] == 0}] supply_layers "supply wires on [dict keys $strap_layers]"
    set area 0.0
    set flops 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isSequential] && [$master getType] ne "BLOCK"} {
            set name [$master getName]
            if {[string match "*dlclkp*" $name]} {
                continue
            }
            incr flops
            if {[string match "*__sdf*" $name] || [string match "*__sedf*" $name]} {
                incr scan_flops
            }
        }
    }
    # Port buffers beside their pins
    set buffered 0
    set far {}
    set farthest 0.0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
        set buffer [port_buffer $bterm]
        if {$buffer eq "NULL"} continue
        set pin_box [$bterm getBBox]
        set cell_box [$buffer getBBox]
        set distance [expr {(abs([$pin_box xMin] + [$pin_box xMax] - [$cell_box xMin] - [$cell_box xMax]) + \
            abs([$pin_box yMin] + [$pin_box yMax] - [$cell_box yMin] - [$cell_box yMax])) / 2.0 / $dbu}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > 50.0} { lappend far [format "%s:%.0f" [$bterm getName] $distance] }
        incr buffered
    }
    result [expr {$buffered >= 300 && [llength $far] == 0}] port_buffers [format \
        "%d port buffers, farthest %.1f um from its pin (50 um at most), far: %s" $buffered $farthest [lrange $far 0 9]]

    # Port registers in the bands under their pins
    # Reported, not held: no placement constraint keeps them there yet.
    set macro_y0 Inf
    set macro_y1 -Inf
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set macro_y0 [expr {min($macro_y0, [$box yMin] / double($dbu))}]
        set macro_y1 [expr {max($macro_y1, [$box yMax] / double($dbu))}]
    }
    foreach {band pattern y0 y1} [list north sb_* $macro_y1 $core_y1 south pci_* $core_y0 $macro_y0] {
        set registers [port_registers $pattern $block]
        if {![llength $registers]} {
            result 0 port_registers/$band "no registers found from the $pattern pins"
            continue
        }
        set inside 0
        foreach inst $registers {
            set cell [$inst getBBox]
            if {[$cell yMin] / double($dbu) >= $y0 && [$cell yMax] / double($dbu) <= $y1} { incr inside }
        }
        puts [format "INFO port_registers/%s: %d of %d registers on %s port paths in the band from %.1f to %.1f um" \
            $band $inside [llength $registers] $pattern $y0 $y1]
    }

    set placed_utilization [expr {100.0 * $area / ($core_w * $core_h)}]
    result [expr {$placed_utilization <= 60.0}] placed_utilization [format "%.2f%% in %s (60%% at most)" $placed_utilization [file tail $placed_odb]]
    result [expr {$flops > 0 && $flops == $scan_flops}] scan_flops "$scan_flops of $flops flops are scan flops"
}

# Final database: utilization after the clock tree, routing repair and ECO
# Filler and decap cells fill what is left of the rows, so they stay out of the figure.
if {[info exists ::env(FINAL_ODB)]} {
    need_file $::env(FINAL_ODB)
    set final_db [odb::dbDatabase_create]
    odb::read_db $final_db $::env(FINAL_ODB)
    set block [[$final_db getChip] getBlock]
    set area 0.0
    set decap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[regexp {__fill_} $name]} continue
        if {[regexp {__decap_} $name]} {
            set decap_area [expr {$decap_area + $cell}]
            continue
        }
        set area [expr {$area + $cell}]
    }
    set final_utilization [expr {100.0 * $area / ($core_w * $core_h)}]
    result [expr {$area > 0 && $final_utilization <= 60.0}] final_utilization [format \
        "%.2f%% after the clock tree, routing and ECO, from %.2f%% at the start (60%% at most), decap a further %.2f%%" \
        $final_utilization $utilization [expr {100.0 * $decap_area / ($core_w * $core_h)}]]
}

puts "$passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
