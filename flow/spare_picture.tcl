# Spare-cell map: QT_QPA_PLATFORM=offscreen openroad -gui flow/spare_picture.tcl
# (env SPARE_PICTURE_ODB and SPARE_PICTURE_PNG, by default the placed database and build/flow/spare_cells.png)
source flow/settings.tcl
set database [expr {[info exists ::env(SPARE_PICTURE_ODB)] ? $::env(SPARE_PICTURE_ODB) : "$out_dir/3_place.odb"}]
set picture [expr {[info exists ::env(SPARE_PICTURE_PNG)] ? $::env(SPARE_PICTURE_PNG) : "$out_dir/spare_cells.png"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Clusters highlighted, each named beside it
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_tie$} [$inst getName] -> cluster]} continue
    dict set boxes $cluster {Inf Inf -Inf -Inf}
}
foreach inst [$block getInsts] {
    dict for {cluster box} $boxes {
        if {![string match spare_${cluster}_* [$inst getName]]} continue
        lassign $box x0 y0 x1 y1
        set cell [$inst getBBox]
        dict set boxes $cluster [list [expr {min($x0, [$cell xMin] / double($dbu))}] [expr {min($y0, [$cell yMin] / double($dbu))}] \
            [expr {max($x1, [$cell xMax] / double($dbu))}] [expr {max($y1, [$cell yMax] / double($dbu))}]]
    }
}
select -type Inst -name spare_* -highlight 0
dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    set x [expr {min(max(($x0 + $x1) / 2, 90.0), $die_x1 - 90.0)}]
    set y [expr {$y1 + 25.0}]
    if {$y > $die_y1 - 10.0} {
        set x [expr {$x1 + 90.0}]
        set y [expr {($y0 + $y1) / 2}]
    }
    gui::add_label $x $y $cluster
}
save_image -area [list 0 0 $die_x1 $die_y1] -width 1600 $picture
