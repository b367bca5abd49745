# Flat synthesis of phb_buffer: yosys -c flow/synth.tcl, from the repository root
yosys -import
source flow/settings.tcl

set top phb_buffer
set lines [expr {[info exists ::env(LINES)] ? $::env(LINES) : 64}]
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir

# Cells and macros as black boxes
read_liberty -lib -ignore_miss_func $cell_liberty(ss)
foreach lib $sram_libs {
    read_liberty -lib $lib
}

# RTL
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top -G LINES=$lines {*}$rtl_files
hierarchy -check -top $top

# The RTL instantiates kit cells in its clock gates and clock muxes, which must survive exactly as written
setattr -set keep 1 t:sky130_fd_sc_hd__sdlclkp_* t:sky130_fd_sc_hd__mux2_* t:sky130_sram_*

# Coarse and fine synthesis, still by module
synth -top $top -noabc -run :check
opt_clean -purge

# Flops take the name of the register they hold before the hierarchy goes, because a flattened
# register drives nets of several names and the renaming would otherwise pick any of them
splitnets
yosys rename -wire t:\$_*DFF* t:\$_*SR*
flatten -noscopeinfo
opt -full

# The full optimization after flattening can leave a word-level mux, which abc never sees
techmap
opt -fast
opt_clean -purge

# Flops
set dont_use_args {}
foreach cell $synth_dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_liberty(ss) {*}$dont_use_args
opt

# Logic, mapped for delay at the slow corner
setundef -zero
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $channel "set_load 0.02"
close $channel
abc -script flow/abc.script -liberty $cell_liberty(ss) {*}$dont_use_args -constr $constraints -D 12500
opt_clean -purge

# Ties and netlist clean-up
hilomap -singleton -hicell $tie_master HI -locell $tie_master LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert

# Every cell left must be a kit cell or a macro
select -assert-none {t:$*}

# Statistics with and without buffers
set stats $out_dir/synth_stats.txt
set lib_args [list -liberty $cell_liberty(ss)]
foreach lib $sram_libs {
    lappend lib_args -liberty $lib
}
tee -q -o $stats stat -top $top {*}$lib_args
tee -q -a $stats log "Without buffers:"
tee -q -a $stats stat {*}$lib_args c:* t:sky130_fd_sc_hd__buf_* %d t:sky130_fd_sc_hd__clkbuf_* %d

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
