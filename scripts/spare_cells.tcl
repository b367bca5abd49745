# Spare cells of a database against the specification's tables
#   openroad -exit -no_init scripts/spare_cells.tcl  (env: SPARE_ODB, optionally SPARE_SPEC)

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

# Specification tables
# The section's simple tables are read by their first heading, Cell (the kits) and Cluster.
set spec [expr {[info exists ::env(SPARE_SPEC)] ? $::env(SPARE_SPEC) : "doc/specification.rst"}]
if {![info exists ::env(SPARE_ODB)]} { stop "SPARE_ODB is not set" }
set database $::env(SPARE_ODB)
foreach path [list $spec $database] {
    if {![file exists $path]} { stop "missing file $path" }
}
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
foreach row [dict get $tables Cluster] {
    if {![regexp {^(\w+)\s+(north|middle|south)\s+(full|half)\s} $row -> cluster band size]} { stop "unparsed cluster row: $row" }
    dict set clusters $cluster $size
}
if {![dict size $kit] || ![dict size $clusters]} { stop "empty kit or cluster table" }
puts "INFO specification: [dict size $kit] cells in the kit, [dict size $clusters] clusters"

# Spares by cluster
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tie_cell sky130_fd_sc_hd__conb_1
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

# Counts and ties
set spares {}
set ties {}
dict for {cluster size} $clusters {
    set counted [dict create]
    set cluster_ties {}
    set insts [expr {[dict exists $members $cluster] ? [dict get $members $cluster] : {}}]
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {[$inst getName] eq "spare_${cluster}_tie"} {
            if {$master eq $tie_cell} { lappend cluster_ties $inst }
            continue
        }
        dict incr counted $master
        lappend spares $inst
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

    # where the legalizer left it
    if {[llength $insts]} {
        set xs {}
        set ys {}
        foreach inst $insts {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        puts [format "INFO spare/%s: %d cells, centre %.1f %.1f, spread %.1f x %.1f um" $cluster [llength $insts] \
            [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
            [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    }
}

# Inputs on a tie, outputs free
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
result [expr {$inputs > 0 && [llength $untied] == 0}] spare/inputs "[llength $untied] of $inputs spare inputs not on a tie output: [lrange $untied 0 9]"
result [expr {[llength $spares] > 0 && [llength $driven] == 0}] spare/outputs "[llength $driven] spare outputs drive a load: [lrange $driven 0 9]"

# dont_touch on gates and ties, never on flops
set wrong {}
foreach inst [concat $spares $ties] {
    if {[$inst isDoNotTouch] == [[$inst getMaster] isSequential]} { lappend wrong [$inst getName] }
}
result [expr {[llength $wrong] == 0}] spare/dont_touch "[llength $wrong] spares with the wrong dont_touch: [lrange $wrong 0 9]"

# Placed, and none in a macro row
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
}
set rows {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {[llength $rows] && $y0 <= [lindex $rows end 1]} {
        lset rows end 1 [expr {max([lindex $rows end 1], $y1)}]
    } else {
        lappend rows $span
    }
}
set unplaced {}
set inside {}
foreach inst [concat $spares $ties] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    set box [$inst getBBox]
    foreach row $rows {
        if {[$box yMax] > [lindex $row 0] && [$box yMin] < [lindex $row 1]} { lappend inside [$inst getName] }
    }
}
result [expr {[llength $rows] == 2 && [llength $unplaced] == 0 && [llength $inside] == 0}] spare/bands \
    "[llength $rows] macro rows, [llength $unplaced] spares unplaced, [llength $inside] in a macro row: [lrange [concat $unplaced $inside] 0 9]"

puts "$passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
