# Spare cells of a database against the specification's tables
#   SPARE_ODB=... openroad -exit -no_init scripts/spare_cells.tcl
#   optional: SPARE_SPEC, SPARE_STAGE=placed (before the clock stage), SPARE_USED (a file of
#   used spare names), SPARE_BASE (the released database), SPARE_CHAINS (the chain list)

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

proc stop {message} {
    puts "FAIL $message"
    puts "0 passed, 1 failed"
    exit 1
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Limits of the specification
set box_limit 80.0
set distance_limit 250.0
set share_low 1.0
set share_high 2.0
set tie_cell sky130_fd_sc_hd__conb_1

# Inputs
set spec [expr {[info exists ::env(SPARE_SPEC)] ? $::env(SPARE_SPEC) : "doc/specification.rst"}]
if {![info exists ::env(SPARE_ODB)]} { stop "SPARE_ODB is not set" }
set database $::env(SPARE_ODB)
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "held"}]
if {$stage ni {placed held}} { stop "SPARE_STAGE is $stage, not placed or held" }
set inputs_needed [list $spec $database flow/spare_kit.tcl]
foreach name {SPARE_USED SPARE_BASE SPARE_CHAINS} {
    if {[info exists ::env($name)]} { lappend inputs_needed $::env($name) }
}
foreach path $inputs_needed {
    if {![file exists $path]} { stop "missing file $path" }
}

# Specification tables
# The section's simple tables are read by their first heading, Cell (the kits) and Cluster.
set handle [open $spec]
set lines [split [read $handle] "\n"]
close $handle
set start [lsearch -exact $lines "Spare cells"]
if {$start < 0 || ![regexp {^-+$} [lindex $lines [expr {$start + 1}]]]} { stop "no section Spare cells in $spec" }
set section {}
for {set i [expr {$start + 2}]} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^[-=~^]{3,}$} [lindex $lines [expr {$i + 1}]]] && ![regexp {^=} $line] && $line ne ""} break
    lappend section $line
}

set tables [dict create]
set rule {^=+( +=+)*$}
for {set i 0} {$i < [llength $section]} {incr i} {
    if {![regexp $rule [lindex $section $i]]} continue
    set heading [lindex [lindex $section [expr {$i + 1}]] 0]
    if {![regexp $rule [lindex $section [expr {$i + 2}]]]} { stop "table $heading: no rule under its heading" }
    set rows {}
    for {set j [expr {$i + 3}]} {$j < [llength $section] && ![regexp $rule [lindex $section $j]]} {incr j} {
        lappend rows [lindex $section $j]
    }
    if {$j >= [llength $section]} { stop "table $heading has no closing rule" }
    dict set tables $heading $rows
    set i $j
}
foreach heading {Cell Cluster} {
    if {![dict exists $tables $heading]} { stop "no table headed $heading in section Spare cells" }
}

set kit [dict create]
foreach row [dict get $tables Cell] {
    if {![regexp {^(\w+)\s+(\d+)\s+(\d+)\s} $row -> cell full half]} { stop "unparsed kit row: $row" }
    dict set kit sky130_fd_sc_hd__$cell [dict create full $full half $half]
}
set clusters [dict create]
set bands [dict create]
foreach row [dict get $tables Cluster] {
    if {![regexp {^(\w+)\s+(north|middle|south)\s+(full|half)\s} $row -> cluster band size]} { stop "unparsed cluster row: $row" }
    dict set clusters $cluster $size
    dict set bands $cluster $band
}
if {![dict size $kit] || ![dict size $clusters]} { stop "empty kit or cluster table" }
puts "INFO specification: [dict size $kit] cells in the kit, [dict size $clusters] clusters"

# The flow's kit against the tables
source flow/spare_kit.tcl
set differences {}
set flow_kit [dict create]
foreach {master full half} $spare_kit {
    dict set flow_kit $master [dict create full $full half $half]
}
foreach master [lsort -unique [concat [dict keys $kit] [dict keys $flow_kit]]] {
    set wanted [expr {[dict exists $kit $master] ? [dict get $kit $master] : "none"}]
    set built [expr {[dict exists $flow_kit $master] ? [dict get $flow_kit $master] : "none"}]
    if {$wanted ne $built} { lappend differences "[string map {sky130_fd_sc_hd__ {}} $master] $built against $wanted" }
}
set patterns [dict create]
set flow_clusters [dict create]
foreach {cluster band size logic} $spare_clusters {
    dict set flow_clusters $cluster "$band $size"
    dict set patterns $cluster $logic
}
foreach cluster [lsort -unique [concat [dict keys $clusters] [dict keys $flow_clusters]]] {
    set wanted [expr {[dict exists $clusters $cluster] ? "[dict get $bands $cluster] [dict get $clusters $cluster]" : "none"}]
    set built [expr {[dict exists $flow_clusters $cluster] ? [dict get $flow_clusters $cluster] : "none"}]
    if {$wanted ne $built} { lappend differences "$cluster $built against $wanted" }
}
result [expr {[llength $differences] == 0}] spare/flow "flow/spare_kit.tcl against the tables, [llength $differences] differences: [join $differences {, }]"

# Spares by cluster
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set members [dict create]
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare* $name]} continue
    set owner ""
    foreach cluster [dict keys $clusters] {
        if {[string match spare_${cluster}_* $name] && [string length $cluster] > [string length $owner]} {
            set owner $cluster
        }
    }
    if {$owner eq ""} {
        lappend strays $name
    } else {
        dict lappend members $owner $inst
    }
}
result [expr {[llength $strays] == 0}] spare/names "[llength $strays] spare instances of no cluster: [lrange $strays 0 9]"

# Used spares
set used [dict create]
set unknown {}
if {[info exists ::env(SPARE_USED)]} {
    set handle [open $::env(SPARE_USED)]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        set inst [$block findInst $line]
        if {$inst eq "NULL" || ![string match spare* $line]} {
            lappend unknown $line
        } else {
            dict set used $line $inst
        }
    }
    close $handle
    puts "INFO spare/used: [dict size $used] spares used by a fix"
}

# Macros
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macro_boxes]} { stop "no macro in $database" }
if {[catch {spare_macro_rows $block} macro_rows]} { stop "macro rows of $database: $macro_rows" }
puts "INFO spare/rows: macro rows with their halos at y [join [lmap row $macro_rows {format "%.1f to %.1f" {*}$row}] { and }] um"

# Logic cells, the share's base
set logic_cells 0
set spare_logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|tap|decap|diode)} [$master getName]]} continue
    incr logic_cells
    if {[string match spare* [$inst getName]]} { incr spare_logic }
}

# Places of the design's instances, for the centroids of the logic that each cluster serves
set logic_places {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [string match u_* [$inst getName]]} { lappend logic_places [$inst getName] {*}[centre $inst] }
}

# Each cluster: counts, tie, place
set spares {}
set ties {}
set diodes {}
set all_spares {}
dict for {cluster size} $clusters {
    set counted [dict create]
    set left [dict create]
    set cluster_ties {}
    set insts [expr {[dict exists $members $cluster] ? [dict get $members $cluster] : {}}]
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        lappend all_spares $inst
        if {[$inst getName] eq "spare_${cluster}_tie"} {
            if {$master eq $tie_cell} { lappend cluster_ties $inst }
            continue
        }
        dict incr counted $master
        if {![dict exists $used [$inst getName]]} {
            dict incr left [string map {sky130_fd_sc_hd__ ""} $master]
            if {$master eq $spare_diode_master} { lappend diodes $inst } else { lappend spares $inst }
        }
    }
    set wrong {}
    foreach master [lsort -unique [concat [dict keys $kit] [dict keys $counted]]] {
        set expected [expr {[dict exists $kit $master] ? [dict get $kit $master $size] : 0}]
        set found [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
        if {$found != $expected} { lappend wrong [format "%s %d of %d" [string map {sky130_fd_sc_hd__ ""} $master] $found $expected] }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $counted]]
    result [expr {[llength $wrong] == 0}] spare/$cluster/count "$total spares against a $size kit[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"
    result [expr {[llength $cluster_ties] == 1}] spare/$cluster/tie "[llength $cluster_ties] ties named spare_${cluster}_tie"
    lappend ties {*}$cluster_ties
    puts "INFO spare/$cluster/left: [join [lmap {cell count} [lsort -stride 2 -index 0 $left] {set cell "$count $cell"}] {, }]"
    if {![llength $insts]} {
        result 0 spare/$cluster/place "no spares"
        continue
    }

    # box, centre, and none in a macro row
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    set sum_x 0.0
    set sum_y 0.0
    set unplaced {}
    set on_macros {}
    set in_rows {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
        foreach macro $macro_boxes {
            lassign $macro u0 v0 u1 v1
            if {[$box xMin] < $u1 && $u0 < [$box xMax] && [$box yMin] < $v1 && $v0 < [$box yMax]} {
                lappend on_macros [$inst getName]
                break
            }
        }
        foreach row $macro_rows {
            lassign $row v0 v1
            if {[$box yMin] < round($v1 * $dbu) && round($v0 * $dbu) < [$box yMax]} { lappend in_rows [$inst getName] }
        }
    }
    set width [expr {($x1 - $x0) / double($dbu)}]
    set height [expr {($y1 - $y0) / double($dbu)}]
    set centre_x [expr {$sum_x / [llength $insts]}]
    set centre_y [expr {$sum_y / [llength $insts]}]
    set outside [lsort -unique [concat $unplaced $in_rows]]
    result [expr {[llength $outside] == 0}] spare/$cluster/place \
        "[llength $unplaced] spares unplaced, [llength $in_rows] in a macro row, [llength $on_macros] of them on a macro: [lrange $outside 0 9]"
    result [expr {$width <= $box_limit && $height <= $box_limit}] spare/$cluster/box \
        [format "%.1f x %.1f um, %.0f x %.0f um at most" $width $height $box_limit $box_limit]

    # distance to the logic it serves
    set found 0
    set logic_x 0.0
    set logic_y 0.0
    foreach {name x y} $logic_places {
        foreach pattern [dict get $patterns $cluster] {
            if {[string match $pattern $name]} {
                set logic_x [expr {$logic_x + $x}]
                set logic_y [expr {$logic_y + $y}]
                incr found
                break
            }
        }
    }
    if {$found == 0} {
        result 0 spare/$cluster/distance "no placed instance matches [dict get $patterns $cluster]"
        continue
    }
    set logic_x [expr {$logic_x / $found}]
    set logic_y [expr {$logic_y / $found}]
    set distance [expr {abs($centre_x - $logic_x) + abs($centre_y - $logic_y)}]
    result [expr {$distance <= $distance_limit}] spare/$cluster/distance [format \
        "centre %.1f %.1f, %.1f um from the centroid %.1f %.1f of %d instances, %.0f um at most" \
        $centre_x $centre_y $distance $logic_x $logic_y $found $distance_limit]
}
result [expr {[llength $unknown] == 0}] spare/used_names "[llength $unknown] names in the used list are no spare: [lrange $unknown 0 9]"

# Unused spares: inputs on a tie, outputs and diodes free
set untied {}
set driven {}
set inputs 0
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            incr inputs
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_cell} { set tied 1 }
                }
            }
            if {!$tied} { lappend untied [$inst getName]/[[$iterm getMTerm] getName] }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                lappend driven [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
foreach inst $diodes {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { lappend driven [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
result [expr {$inputs > 0 && [llength $untied] == 0}] spare/inputs "[llength $untied] of $inputs unused spare inputs not on a tie output: [lrange $untied 0 9]"
result [expr {[llength $spares] > 0 && [llength $driven] == 0}] spare/outputs "[llength $driven] unused spare outputs or diode pins connected: [lrange $driven 0 9]"

# dont_touch
# Flops are free on a placed database, since the clock stage's tree builder stops on a
# dont_touch flop, and held from the clock stage on.
set wrong {}
foreach inst $all_spares {
    set want [expr {$stage eq "held" || ![[$inst getMaster] isSequential]}]
    if {[$inst isDoNotTouch] != $want} { lappend wrong [$inst getName] }
}
result [expr {[llength $wrong] == 0}] spare/dont_touch "[llength $wrong] spares with the wrong dont_touch ($stage database): [lrange $wrong 0 9]"

# Share of the logic cells
set share [expr {$logic_cells ? 100.0 * $spare_logic / $logic_cells : 0.0}]
result [expr {$share >= $share_low && $share <= $share_high}] spare/share [format \
    "%d spare logic cells and ties of %d logic cells (no fill, tap, decap or diode), %.2f%%, %.0f%% to %.0f%%" \
    $spare_logic $logic_cells $share $share_low $share_high]

# Used flops on the chains
if {[dict size $used]} {
    set chained [dict create]
    set used_flops {}
    dict for {name inst} $used {
        if {[[$inst getMaster] isSequential]} { lappend used_flops $inst }
    }
    if {[llength $used_flops]} {
        if {![info exists ::env(SPARE_CHAINS)]} { stop "used spare flops but no chain list (SPARE_CHAINS)" }
        set handle [open $::env(SPARE_CHAINS)]
        foreach line [split [read $handle] "\n"] {
            if {[llength $line] == 3 && [string is integer -strict [lindex $line 0]]} { dict set chained [lindex $line 2] 1 }
        }
        close $handle
        if {![dict size $chained]} { stop "no chain in $::env(SPARE_CHAINS)" }
    }
    set unchained {}
    foreach inst $used_flops {
        set problems {}
        if {![dict exists $chained [$inst getName]]} { lappend problems "off the chains" }
        foreach pin {CLK SCE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                lappend problems "$pin free"
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_cell} { lappend problems "$pin on a tie" }
            }
        }
        if {[llength $problems]} { lappend unchained "[$inst getName] ([join $problems {, }])" }
    }
    result [expr {[llength $unchained] == 0}] spare/used "[llength $unchained] of [llength $used_flops] used spare flops not spliced into a chain: [join [lrange $unchained 0 9] {; }]"
}

# Base layers against the released database
if {[info exists ::env(SPARE_BASE)]} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(SPARE_BASE)
    set base_block [[$base_db getChip] getBlock]
    set changed {}
    set base_count 0
    foreach old [$base_block getInsts] {
        set name [$old getName]
        if {![string match spare* $name]} continue
        incr base_count
        set new [$block findInst $name]
        if {$new eq "NULL"} {
            lappend changed "$name removed"
            continue
        }
        set was "[[$old getMaster] getName] [$old getLocation] [$old getOrient]"
        set now "[[$new getMaster] getName] [$new getLocation] [$new getOrient]"
        if {$was ne $now} { lappend changed "$name was $was, is $now" }
    }
    foreach inst $all_spares {
        if {[$base_block findInst [$inst getName]] eq "NULL"} { lappend changed "[$inst getName] added" }
    }
    result [expr {$base_count > 0 && [llength $changed] == 0}] spare/base \
        "[llength $changed] of $base_count spares of [file tail $::env(SPARE_BASE)] changed: [join [lrange $changed 0 9] {; }]"
}

puts "$passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
