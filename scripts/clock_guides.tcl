# HCLK arrivals at ss on a global route of a clock stage's database, for trials of the tree
#   CLOCK_GUIDES_ODB=build/flow/5_cts.odb openroad -exit -no_init -threads 4 scripts/clock_guides.tcl
# The route is made as the routing stage makes its first one. It is an estimate for comparing
# trees on one placement, not a sign-off figure. The latest sink read 0.18 ns later on it than
# at sign-off in release 1.2, 0.26 ns earlier in run release_1_3h, and within 0.02 ns of the
# extraction after the ECO reroute in run release_1_3j.

proc give_up {message} {
    puts "clock guides: FAIL $message"
    exit 1
}

if {![info exists ::env(CLOCK_GUIDES_ODB)]} { give_up "CLOCK_GUIDES_ODB is not set" }
if {![file isfile $::env(CLOCK_GUIDES_ODB)]} { give_up "missing file $::env(CLOCK_GUIDES_ODB)" }
source flow/settings.tcl
source flow/clock_trunk.tcl
source flow/clock_layers.tcl
read_db $::env(CLOCK_GUIDES_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $::env(CLOCK_GUIDES_ODB)" }

# Corners and constraints
define_corners ss ff
foreach corner {ss ff} {
    read_liberty -corner $corner $cell_liberty($corner)
    foreach lib $sram_libs { read_liberty -corner $corner $lib }
    set_layer_rc_from_rules $corner $rc_rules($corner)
}
set ::clock_tree_built 1
read_sdc constraints/phb_buffer_func.sdc
unset_case_analysis [get_ports scan_en]

# Global route
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.55
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3-met5 0.0
global_route -congestion_iterations 30 -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set scene [sta::find_scenes ss]

# Sinks
set arrivals {}
foreach pin [all_registers -clock HCLK -clock_pins] {
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise] $pin]
}
if {![llength $arrivals]} { give_up "no HCLK clock pins" }
set arrivals [lsort -real -index 1 -decreasing $arrivals]
puts [format "clock guides: %d HCLK sinks, latest %.3f ns at %s, earliest %.3f ns at %s" [llength $arrivals] \
    [lindex $arrivals 0 1] [lindex $arrivals 0 0] [lindex $arrivals end 1] [lindex $arrivals end 0]]

# Path to the latest sink, back to its regional gate or the trunk
set iterm [sta::sta_to_db_pin [lindex $arrivals 0 2]]
while {$iterm ne "NULL"} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    set net [$iterm getNet]
    puts [format "clock guides:   %-44s %.3f ns, slew %.3f ns, input net %s %.0f fF" $name \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
        [$net getName] [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e15}]]
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    set iterm NULL
    if {$driver eq "NULL" || [string match *dlclkp* [[$driver getMaster] getName]]} break
    if {![regexp {__(clk)?(buf|inv)} [[$driver getMaster] getName]]} break
    set iterm [$driver findITerm A]
}

# Heaviest clock nets that drive no register
set loads {}
foreach net [clock_nets $block {hclk pclk sclk}] {
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} { set leaf 1 }
    }
    if {$leaf} continue
    lappend loads [list [$net getName] [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e15}]]
}
foreach row [lrange [lsort -real -index 1 -decreasing $loads] 0 9] {
    puts [format "clock guides:   %-40s %4.0f fF" {*}$row]
}
