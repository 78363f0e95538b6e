# Yosys synthesis of brx for sky130_fd_sc_hd at the slow corner
yosys -import

set start [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file join $root build brx]
set work_dir [file join $root build synth]
file mkdir $out_dir $work_dir

# Sources in the order design.json gives
set handle [open [file join $root design.json]]
set design [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
    error "design.json has no files list"
}
set sources {}
foreach {quoted path} [regexp -all -inline {"([^"]+)"} $listed] {
    lappend sources [file join $root $path]
}

# Libraries
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# Cells kept out of the logic
# Enable flops are left out because their scan twins (sedfxtp) cost twice
# the delay of a plain scan flop behind a mux. Clock buffers and delay cells
# stay free for the tree and hold repair.
set dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__*edfxtp_*
    sky130_fd_sc_hd__*edfxbp_*
    sky130_fd_sc_hd__dfbbn_*
    sky130_fd_sc_hd__dfbbp_*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__clkbuf_*
    sky130_fd_sc_hd__clkinv*
    sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__*_0
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Elaboration
# Each instance keeps its own module until the count per unit is taken.
set slang_args [list --best-effort-hierarchy --ignore-assertions --top brx -D SYNTHESIS]
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend slang_args -G LANES=$::env(LANES)
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top brx

# Kit cells from the RTL (clock muxes, clock gates) and the banks stay as written
setattr -set keep 1 {t:sky130_fd_sc_hd__*} {t:sky130_sram_*}

# Generic synthesis
synth -top brx -booth -noabc

# Flop names
# Splitting the nets first lets each flop take the name of its own bit, so
# that equivalence and the SDC find registers by their RTL names.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}

# Mapping
# The delay target leaves about a quarter of the clk_core period for wires,
# the tree and the 5% derate.
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge
abc -liberty $cell_lib -D 10000 {*}$dont_use_args
opt_clean -purge

# Count per unit
tee -q -o [file join $work_dir stat_units.json] stat -json -liberty $cell_lib

# Flat netlist
flatten
opt_clean -purge
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert
tee -q -o [file join $work_dir stat_flat.json] stat -json -liberty $cell_lib
tee -q -o [file join $work_dir stat_flat.txt] stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir synth.v]

# Cells per unit
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
puts [exec $python [file join $root flow synth_report.py] \
    --units [file join $work_dir stat_units.json] --flat [file join $work_dir stat_flat.json] \
    --liberty $cell_lib --seconds [expr {[clock seconds] - $start}] \
    --output [file join $out_dir synth_cells.txt]]
