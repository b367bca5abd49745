# Floorplan of phb_buffer: outline, macro rows, channels, pins, rows and taps
source flow/settings.tcl
set_thread_count $thread_count

# Views and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_liberty(ss)
foreach lib $sram_libs {
    read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design phb_buffer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(.*)_(\d+)$} [$master getName] -> family drive] && [dict exists $scan_twin $family]} {
        set twin [$db findMaster [dict get $scan_twin $family]_$drive]
        if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline
# The outline is frozen at the core that 44% at 1.3:1 gave for the RTL of the third full
# pass: 5,047 sites by 657 rows (2321.6 x 1787.0 um), in a die of 2330.8 x 1808.8 um. Later
# RTL grew the cells by about 900 um2, and sizing the core again made the die wider than
# the outline that the limits hold, so the stage keeps this core and stops if the start
# utilization leaves 43 to 45%.
set site_width 0.46
set row_height 2.72
set core_width [expr {5047 * $site_width}]
set core_height [expr {657 * $row_height}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$start_utilization < 0.43 || $start_utilization > 0.45} {
    error [format "start utilization %.2f%% is outside 43 to 45%% of the frozen core" [expr {100 * $start_utilization}]]
}
set margin [expr {10 * $site_width}]
set core_x0 $margin
set core_y0 [expr {4 * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks
puts [format "outline: cells with scan %.0f um2 (%d flops), macros %.0f um2, core %.1f x %.1f um, %.2f%% at the start" \
    $cell_area $flops $macro_area $core_width $core_height [expr {100 * $start_utilization}]]

# Macros by master and instance name
proc find_macro {name} {
    global sram_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters && [string match "$name.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "expected one SRAM under $name, found [llength $found]" }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Bands from south to north
# Each macro row is its tallest macro rounded up to 10 um. The three logic bands share the
# rest of the height in the proportions 310 (south), 280 (middle) and 320 (north). The north
# band's cell area grew by about a quarter from release 1.2 to release 1.3 (120,000 um2 in
# run release_1_2c, 148,000 um2 in run release_1_3g), while the south band used 29% of its
# area. With the first shares (370, 280, 260) and the gaps below, a
# global route of the clock stage's database left 1,061 gcells of overflow in the north band
# above posted_data_hi; with 340, 280, 290 it left 217, and with these shares none (33.16% of
# capacity, 5.71 m of guides, -1.47 ns of setup at ss before the routing stage's repair;
# run record release_1_3, floorplan trials).
set upper_row {posted_data_lo posted_data_hi prefetch_data_lo prefetch_data_hi}
set lower_row {byte_enables outbound_data_lo outbound_data_hi}
foreach row {upper_row lower_row} {
    set tallest 0
    foreach name [set $row] {
        set tallest [expr {max($tallest, [lindex [macro_size [find_macro $name]] 1])}]
    }
    set band_height($row) [expr {ceil($tallest / 10.0) * 10.0}]
}
set logic_height [expr {$core_height - $band_height(upper_row) - $band_height(lower_row)}]
set south_top [expr {$core_y0 + $logic_height * 310 / 910.0}]
set lower_top [expr {$south_top + $band_height(lower_row)}]
set middle_top [expr {$lower_top + $logic_height * 280 / 910.0}]
set upper_top [expr {$middle_top + $band_height(upper_row)}]
puts [format "bands: south %.1f, lower row %.1f, middle %.1f, upper row %.1f, north %.1f um" \
    [expr {$south_top - $core_y0}] $band_height(lower_row) [expr {$middle_top - $lower_top}] \
    $band_height(upper_row) [expr {$core_y1 - $upper_top}]]

# Macro rows
# Top edges sit 0.8 um above a multiple of 6.9 um, the offset at which the router reached
# every pin along them. Upper macros hang from the top of their row, lower ones stand on
# the bottom of theirs, so each row's port faces its band.
set west_channel 100.0
set pitch_y 6.9
set offset_y 0.8
proc top_edge_below {y} {
    global pitch_y offset_y
    return [expr {floor(($y - $offset_y) / $pitch_y) * $pitch_y + $offset_y}]
}
proc top_edge_above {y} {
    global pitch_y offset_y
    return [expr {ceil(($y - $offset_y) / $pitch_y) * $pitch_y + $offset_y}]
}
proc snap_x {x} {
    global site_width
    return [expr {round($x / $site_width) * $site_width}]
}

set row_width 0.0
foreach name $upper_row {
    set row_width [expr {$row_width + [lindex [macro_size [find_macro $name]] 0]}]
}
# The upper row's gaps follow the traffic between the north and middle bands. The snoop tag
# store fills the north band above posted_data_hi, and its compare nets to the delayed-read
# and posted-write engines in the middle band can only cross the row through the gaps, since
# the macros block met1 to met4 and met5 runs east-west. With the gaps equal (100 um west,
# 75.4 um each other), run release_1_3g's global route left 1,544 gcells of overflow in the
# north band above posted_data_hi and in the centre channel, and sent about a dozen nets
# straight across posted_data_hi. The HCLK trunk turns east below the upper row, so the row's
# west gap needs only room for taps and the posted-write nets to the north edge; the centre
# channel under the tag store takes what that gap gives up.
set upper_west_gap 40.0
set channel 70.0
set centre_channel [expr {$core_x1 - $core_x0 - $upper_west_gap - $row_width - 3 * $channel}]
if {$centre_channel < 2 * $channel} {
    error [format "centre channel of %.1f um, under twice the side channels" $centre_channel]
}
puts [format "upper row gaps: west %.1f, side channels %.1f, centre %.1f um" $upper_west_gap $channel $centre_channel]

set orientation [dict create posted_data_lo R0 posted_data_hi R0 prefetch_data_lo MX prefetch_data_hi MX \
    outbound_data_lo MX outbound_data_hi MX byte_enables MX]
set x [expr {$core_x0 + $upper_west_gap}]
foreach name $upper_row {
    lassign [macro_size [find_macro $name]] width height
    set y [expr {[top_edge_below $upper_top] - $height}]
    set location($name) [list [snap_x $x] $y]
    set x [expr {$x + $width + ($name eq "posted_data_hi" ? $centre_channel : $channel)}]
}

# The outbound pair stands under the prefetch pair, so both rows share their channels,
# and the byte-enable macro takes the west end beside the register port.
foreach {name above} {outbound_data_lo prefetch_data_lo outbound_data_hi prefetch_data_hi} {
    lassign [macro_size [find_macro $name]] width height
    set y [expr {[top_edge_above [expr {$south_top + $height}]] - $height}]
    set location($name) [list [lindex $location($above) 0] $y]
}
lassign [macro_size [find_macro byte_enables]] width height
set location(byte_enables) [list [snap_x [expr {$core_x0 + $west_channel}]] \
    [expr {[top_edge_above [expr {$south_top + $height}]] - $height}]]

foreach name [concat $upper_row $lower_row] {
    set inst [find_macro $name]
    place_macro -macro_name [$inst getName] -location $location($name) \
        -orientation [dict get $orientation $name] -exact
    $inst setPlacementStatus FIRM
}

# Keep-outs
# Every edge of a macro must stay 14 um or more from the core edge and from its neighbours,
# so the rows in each gap are long enough for taps.
set boxes {}
foreach name [concat $upper_row $lower_row] {
    set box [[find_macro $name] getBBox]
    lappend boxes [list $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach entry $boxes {
    lassign $entry name x0 y0 x1 y1
    set edge_gap [expr {min($x0 - $core_x0, $y0 - $core_y0, $core_x1 - $x1, $core_y1 - $y1)}]
    if {$edge_gap < 14.0} { error [format "%s is %.1f um from the core edge" $name $edge_gap] }
    foreach other $boxes {
        lassign $other other_name u0 v0 u1 v1
        if {$other_name eq $name} continue
        set gap [expr {max($u0 - $x1, $x0 - $u1, $v0 - $y1, $y0 - $v1)}]
        if {$gap < 14.0} { error [format "%s is %.1f um from %s" $name $gap $other_name] }
    }
}

# Halos and taps
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 14 -tapcell_master $tap_master -halo_width_x $halo -halo_width_y $halo

# Channels
# The placer would fill the channels between macros of a row, and global routing then
# overflows in them. With blockages only at their mouths (30 um), the placer still put the
# snoop tag store into the centre channel of the upper row, and the global route of run
# full_pass_decode kept 1,172 gcells of overflow, 848 of them on 48 nets that it could only
# take across posted_data_hi and prefetch_data_lo, beside that channel. A soft blockage over
# each channel's whole length keeps the tag store in the north band under its pins, as the
# plan has it, and leaves the channels to the nets that cross the row and to repair buffers.
foreach row [list $upper_row $lower_row] {
    set placed {}
    foreach entry $boxes {
        if {[lindex $entry 0] in $row} { lappend placed $entry }
    }
    set placed [lsort -real -index 1 $placed]
    foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
        set x0 [lindex $left 3]
        set x1 [lindex $right 1]
        if {$x1 - $x0 > 200.0} continue
        set bottom [expr {max([lindex $left 2], [lindex $right 2])}]
        set top [expr {min([lindex $left 4], [lindex $right 4])}]
        create_blockage -region [list $x0 $bottom $x1 $top] -soft
        puts [format "channel blockage: %.1f %.1f %.1f %.1f" $x0 $bottom $x1 $top]
    }
}

# Pins
# The system bus takes the north edge, each group over the logic that serves it: master
# request and write data over the posted pair, snoop over the centre channel where the
# tag store sits, read data over the prefetch pair, target and completion at the east end
# toward the outbound side. The PCI interface unit takes the south edge with its clock in
# the middle, and the register port, scan and the HCLK entry take the west edge.
proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} { error "no ports match $patterns" }
    return [lsort -dictionary $names]
}
proc pin_group {edge from to patterns} {
    set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $from $to] \
        -pin_names [join [ports $patterns]] -group -order
}

set posted_west [lindex $location(posted_data_lo) 0]
set centre [expr {[lindex $location(prefetch_data_lo) 0] - $centre_channel / 2}]
set prefetch_east [expr {[lindex $location(prefetch_data_lo) 0] + [lindex [macro_size [find_macro prefetch_data_lo]] 0]}]
pin_group top $posted_west [expr {$centre - 130}] {sb_m* sb_w*}
pin_group top [expr {$centre - 120}] [expr {$centre + 120}] {sb_s*}
pin_group top [expr {$centre + 130}] $prefetch_east {sb_r*}
pin_group top [expr {$prefetch_east + 10}] [expr {$core_x1 - 10}] {sb_t* sb_c*}

set middle [expr {($core_x0 + $core_x1) / 2}]
pin_group bottom [expr {$core_x0 + $west_channel}] [expr {$middle - 260}] {pci_in_*}
pin_group bottom [expr {$middle - 250}] [expr {$middle - 15}] {pci_rd_*}
pin_group bottom [expr {$middle - 10}] [expr {$middle + 10}] {pclk preset_n}
pin_group bottom [expr {$middle + 15}] [expr {$core_x1 - 10}] {pci_ob_* pci_oc_*}

pin_group left [expr {$core_y0 + 5}] [expr {$core_y0 + 25}] {hclk hreset_n sclk}
pin_group left [expr {$core_y0 + 40}] [expr {$south_top - 10}] {reg_*}
pin_group left [expr {$south_top + 10}] [expr {$south_top + 110}] {scan_*}

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -corner_avoidance 10

# Routing layers
$block setMinRoutingLayer [[[$db getTech] findLayer met1] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer met5] getRoutingLevel]

write_db $out_dir/1_floorplan.odb
