# Hand-off views of phb_buffer, one session for each corner or mode:
#   VIEW_CORNER=ss|ff      Liberty model and SPEF of that corner (with ss also LEF and netlist)
#   VIEW_MODE=func|shift   constraints of that mode, after both corners
source flow/settings.tcl
set_thread_count $thread_count
set view_out $out_dir/views_out
file mkdir $view_out
read_db $out_dir/eco/patched.odb
set ::clock_tree_built 1

# Constraints of one mode
# The port delays name the register nearest the mean clock arrival, so both corners and their
# extracted parasitics are loaded to pick one register that holds at ss and ff alike.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    define_corners ss ff
    foreach corner {ss ff} {
        read_liberty -corner $corner $cell_liberty($corner)
        foreach lib $sram_libs {
            read_liberty -corner $corner $lib
        }
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $view_out/phb_buffer_$corner.spef
    }
    read_sdc constraints/phb_buffer_$mode.sdc
    write_sdc -no_timestamp $view_out/phb_buffer_$mode.sdc
    exit
}

# One corner alone
# With both corners loaded, the fast model takes the slow clock-to-output and hides hold
# misses at the top, so each corner gets a session of its own.
set corner $::env(VIEW_CORNER)
read_liberty $cell_liberty($corner)
foreach lib $sram_libs {
    read_liberty $lib
}

# write_timing_model counts the driving cell of the clock port into every arc, so the model
# is timed from a copy of the functional constraints without set_driving_cell.
set in [open constraints/phb_buffer_func.sdc]
set constraints [read $in]
close $in
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set model_sdc $view_out/model_$corner.sdc
set out [open $model_sdc w]
puts $out $constraints
close $out
read_sdc $model_sdc
file delete $model_sdc

# Parasitics
# Extraction does not annotate the timer, so the written SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules($corner)
write_spef $view_out/phb_buffer_$corner.spef
read_spef $view_out/phb_buffer_$corner.spef

# Timing model
report_worst_slack -max
report_worst_slack -min
set model $view_out/phb_buffer_$corner.lib
write_timing_model -library_name phb_buffer_$corner -cell_name phb_buffer $model

# Model repairs
# The writer leaves the area without its semicolon and makes the supply ports plain inputs
# with a capacitance, so the area is closed and VPWR and VGND become pg_pins of the corner's
# voltage, as in the cell libraries.
set in [open $model]
set text [read $in]
close $in
regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set edits [list \
    {(\n\s*area : [0-9.]+) *\n} "\\1;\n" \
    {(\n\s*nom_voltage[^\n]*\n)} "\\1  voltage_map(\"VPWR\", $voltage);\n  voltage_map(\"VGND\", 0.0);\n" \
    {pin\("VPWR"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n} \
        "pg_pin(\"VPWR\") {\n      pg_type : primary_power;\n      voltage_name : \"VPWR\";\n" \
    {pin\("VGND"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n} \
        "pg_pin(\"VGND\") {\n      pg_type : primary_ground;\n      voltage_name : \"VGND\";\n"]
foreach {pattern replacement} $edits {
    if {![regsub $pattern $text $replacement text]} {
        error "$model: no match for $pattern"
    }
}
set out [open $model w]
puts -nonewline $out $text
close $out

# Abstract and netlist
# Physical-only cells stay out of the netlist, since they have no function.
if {$corner eq "ss"} {
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $view_out/phb_buffer.v
    write_abstract_lef -bloat_occupied_layers $view_out/phb_buffer.lef
}
