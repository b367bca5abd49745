# Supply feed points of phb_buffer for the sign-off configuration's [power] table
#   POWER_ODB=build/flow/2_pdn.odb openroad -exit -no_init scripts/power_sources.tcl
# Prints one point at the middle of each supply pin, on the pin's layer, in the TOML form
# that signoff/phb_buffer.toml carries. With POWER_TOML set, the points are compared with
# that file's instead, and any difference fails.
proc give_up {message} {
    puts "power sources: FAIL: $message"
    exit 1
}
if {![info exists ::env(POWER_ODB)] || ![file exists $::env(POWER_ODB)]} { give_up "no database in POWER_ODB" }
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set text "\[power\]\n"
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { give_up "no net $name" }
    set points {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend points [format {["%s", %.2f, %.2f]} [[$box getTechLayer] getName] \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
    }
    if {![llength $points]} { give_up "$name has no pins" }
    append text "sources.$name = \[\n"
    foreach point [lsort -dictionary $points] {
        append text "    $point,\n"
    }
    append text "\]\n"
}

if {![info exists ::env(POWER_TOML)]} {
    puts -nonewline $text
    exit 0
}
if {![file exists $::env(POWER_TOML)]} { give_up "missing file $::env(POWER_TOML)" }
set in [open $::env(POWER_TOML)]
set toml [read $in]
close $in
set start [string first "\[power\]\n" $toml]
if {$start < 0} { give_up "no \[power\] table in $::env(POWER_TOML)" }
set committed [string range $toml $start [expr {$start + [string length $text] - 1}]]
if {$committed ne $text} { give_up "the \[power\] sources of $::env(POWER_TOML) differ from the pins of $::env(POWER_ODB)" }
puts "power sources: PASS, [regexp -all {\["met} $text] points match the supply pins of $::env(POWER_ODB)"
