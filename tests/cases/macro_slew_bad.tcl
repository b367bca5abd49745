# Deliberate test bug: the driver of one SRAM address pin moved 200 um toward the core centre
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set driver ""
foreach inst [$block getInsts] {
    if {$driver ne "" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm {addr0[1]}]
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [regexp {__(buf|inv)_} [[[$other getInst] getMaster] getName]]} {
            set driver [$other getInst]
            set pin "[$inst getName]/addr0\[1\]"
        }
    }
}
if {$driver eq ""} { error "no addr0\[1\] pin with a driver of its own found" }
lassign [$driver getLocation] x y
set step [expr {200 * $dbu * ($x < $centre_x ? 1 : -1)}]
$driver setPlacementStatus PLACED
$driver setLocation [expr {$x + $step}] $y
puts "moved [$driver getName] 200 um from $pin"
write_db $::env(BAD_ODB)
