# Synthesis of tsq_top, with the event partitions and the SRAMs as black boxes
yosys -import
source flow/common/settings.tcl

set design tsq_top
set out_dir $::env(BUILD_DIR)
set period_ps 12200
set slow_lib [liberty_file slow]
set sram_lib $out_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set rtl_files $::env(RTL_FILES)

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Kit cells, SRAM and RTL
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib

# The partition is hardened on its own, so the top sees only its ports. We elaborate it first and keep
# its interface as a black box, which the top's own read then links to in place of its source.
read_slang --threads $thread_count --top tsq_event {*}$rtl_files
blackbox tsq_event
read_slang --threads $thread_count --top $design {*}[lsearch -all -inline -not $rtl_files */tsq_event.sv]
hierarchy -check -top $design

# Coarse synthesis
synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:check

# Register names
# Cells and nets keep the names of the RTL registers, which the scan stitcher, the floorplan's queries and
# signoff's equivalence check read.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Flops
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $channel "set_load 10"
close $channel
abc -D $period_ps -liberty $slow_lib {*}$dont_use_args -constr $constraints \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Cleanup and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
# insbuf numbers its buffers in the order in which the connections reach it, and that order varies
# from one run to the next, so the same netlist came out with other buffer names in about one run in ten.
# Naming each buffer after the net that it drives makes the netlist repeat.
yosys rename -wire -suffix _tie {n:$auto$insbuf*}
check -assert -mapped

# Netlist and reports
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
tee -o $out_dir/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib
