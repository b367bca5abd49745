# Spare cells of phb_buffer, put in on the globally placed database ahead of legalization
set dbu [$block getDefUnits]
set db [ord::get_db]

source flow/spare_kit.tcl

# Bands between the macro rows
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
# Clusters keep 20 um from the core edge, where the port buffers and port registers stand
# fixed beside their pins.
set edge_margin 20.0
# They keep 10 um from a macro row as well, because the legalizer can move a cell of a kit's
# first line a row down, and a spare may not stand in the row's open stretches either.
set row_margin 10.0
lassign [spare_macro_rows $block] lower_row upper_row
set band_span [dict create \
    south  [list [expr {$core_y0 + $edge_margin}] [expr {[lindex $lower_row 0] - $row_margin}]] \
    middle [list [expr {[lindex $lower_row 1] + $row_margin}] [expr {[lindex $upper_row 0] - $row_margin}]] \
    north  [list [expr {[lindex $upper_row 1] + $row_margin}] [expr {$core_y1 - $edge_margin}]]]

set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {double([$box xMin]) / $dbu - $spare_halo}] [expr {double([$box yMin]) / $dbu - $spare_halo}] \
        [expr {double([$box xMax]) / $dbu + $spare_halo}] [expr {double([$box yMax]) / $dbu + $spare_halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc overlaps_obstacle {x0 y0 x1 y1} {
    global obstacles
    foreach box $obstacles {
        lassign $box u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { return 1 }
    }
    return 0
}

# Row orientation by height
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Creation
# Each kit is laid out in lines of about 48 um on every second row, with two free sites after
# each cell, and the legalizer then fits it among the design's cells.
set tie_cell [$db findMaster $tie_master]
set line_width 48.0
set gap [expr {2 * $site_width}]
set spare_count 0
set kept {}
foreach {cluster band kit patterns} $spare_clusters {
    # centroid of the logic it serves
    set xs 0.0
    set ys 0.0
    set found 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                incr found
                break
            }
        }
    }
    if {$found == 0} { error "spare cluster $cluster: no placed instance matches $patterns" }
    set centroid_x [expr {$xs / $found}]
    set centroid_y [expr {$ys / $found}]

    # cells in lines, relative to the box's lower left corner
    set layout {}
    set x 0.0
    set line 0
    set width 0.0
    set cells {}
    foreach {master full half} $spare_kit {
        for {set i 0} {$i < ($kit eq "full" ? $full : $half)} {incr i} {
            lappend cells $master
        }
    }
    set cells [linsert $cells [expr {[llength $cells] / 2}] tie]
    foreach cell $cells {
        set master [expr {$cell eq "tie" ? $tie_cell : [$db findMaster $cell]}]
        if {$master eq "NULL"} { error "no master $cell" }
        set cell_width [expr {double([$master getWidth]) / $dbu}]
        if {$x > 0 && $x + $cell_width > $line_width} {
            set x 0.0
            incr line
        }
        lappend layout [list $cell $master $x [expr {2 * $line}]]
        set x [expr {$x + $cell_width + $gap}]
        set width [expr {max($width, $x)}]
    }
    set height [expr {(2 * $line + 1) * $row_height}]

    # into the band and clear of macros and blockages
    lassign [dict get $band_span $band] band_y0 band_y1
    set low_x [expr {$core_x0 + $edge_margin}]
    set high_x [expr {$core_x1 - $edge_margin - $width}]
    set low_y $band_y0
    set high_y [expr {$band_y1 - $height}]
    set start_x [expr {min(max($centroid_x - $width / 2, $low_x), $high_x)}]
    set start_y [expr {min(max($centroid_y - $height / 2, $low_y), $high_y)}]
    set placed_at {}
    for {set step 0} {$step <= 60 && $placed_at eq ""} {incr step} {
        set candidates {}
        foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
            lappend candidates [list [expr {$start_x + 10.0 * $step * $dx}] [expr {$start_y + 10.0 * $step * $dy}]]
        }
        foreach candidate $candidates {
            lassign $candidate x0 y0
            if {$x0 < $low_x || $x0 > $high_x || $y0 < $low_y || $y0 > $high_y} continue
            if {![overlaps_obstacle $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]} {
                set placed_at $candidate
                break
            }
        }
    }
    if {$placed_at eq ""} { error "spare cluster $cluster: no free place in the $band band near its logic" }
    lassign $placed_at x0 y0
    set moved [expr {abs($x0 - $start_x) + abs($y0 - $start_y)}]
    # The first row is rounded up, so a kit at a band's lower edge keeps its margin.
    set first_row [expr {int(ceil(($y0 - $core_y0) / $row_height - 1e-6))}]
    if {$core_y0 + $first_row * $row_height > $high_y} { incr first_row -1 }
    set x0 [expr {$core_x0 + round(($x0 - $core_x0) / $site_width) * $site_width}]
    set y0 [expr {$core_y0 + $first_row * $row_height}]

    # instances, tied low, diodes left unconnected
    set tie [odb::dbInst_create $block $tie_cell spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_tie_lo]
    [$tie findITerm LO] connect $low
    array unset number
    foreach entry $layout {
        lassign $entry cell master x row
        if {$cell eq "tie"} {
            set inst $tie
        } else {
            regexp {__(.*)_\d+$} $cell -> family
            set name spare_${cluster}_${family}_[expr {[incr number($family)] - 1}]
            set inst [odb::dbInst_create $block $master $name]
            incr spare_count
            if {$cell ne $spare_diode_master} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
            }
        }
        set location_y [expr {round(($y0 + $row * $row_height) * $dbu)}]
        $inst setOrient [dict get $row_orient $location_y]
        $inst setLocation [expr {round(($x0 + $x) * $dbu)}] $location_y
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} { lappend kept $inst }
    }
    lappend kept $low
    puts [format "spare: %-13s %-6s %s kit, %3d cells, centroid of %4d instances at %7.1f %7.1f, box %4.1f x %4.1f um at %7.1f %7.1f, %3.0f um to clear obstacles" \
        $cluster $band $kit [llength $layout] $found $centroid_x $centroid_y $width $height $x0 $y0 $moved]
}

# Supplies, then dont_touch
# global_connect skips a dont_touch cell (ODB-0383), so the supplies go on first.
global_connect
foreach object $kept {
    $object setDoNotTouch 1
}
puts "spare: $spare_count spare cells in [expr {[llength $spare_clusters] / 4}] clusters"
