# Synthesis

set block $::env(BLOCK)
set build_dir build/$block
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$block/setup.tcl

set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
if {[info exists extra_libs(slow_1p08V_125C)]} {
  lappend slow_libs {*}$extra_libs(slow_1p08V_125C)
}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}

# read the kit cells as black boxes
foreach lib $slow_libs {
  yosys read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL
if {[llength $::env(RTL_FILES)] == 0} {
  error "no RTL files for $block"
}
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
yosys read_slang {*}$slang_args {*}$::env(RTL_FILES)
yosys setattr -unset init
yosys hierarchy -check -top $top

# map register arrays to flip-flops
# Map arrays here, ahead of the memory passes in synth. Those join neighbouring
# elements into wider words and number the flip-flops by word, which puts RTL
# names on the wrong bits (u_feeder.capture[1] held elements 2 and 3).
yosys memory_map

# keep the kit cells that the RTL instantiates
yosys setattr -set keep 1 t:sg13g2_*

# elaborate and flatten
yosys synth -flatten -top $top -run :fine
yosys synth -top $top -noabc -run fine:
yosys abc

# Clean up with -keepdc. ABC shows that some flip-flops without a reset always
# load a constant (recip_er[5]), and a plain opt would replace them with it,
# although the RTL register holds that value only after its first load.
yosys opt -fast -keepdc
yosys opt -purge -keepdc

# map flip-flops
# Registers are named after the nets they drive, so that equivalence
# checking can pair them with the RTL.
yosys splitnets
yosys rename -wire t:*DFF*
yosys dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
yosys opt

# map logic
# ABC maps against the slow corner for the clock period. The area script
# gives faster logic on this kit than the speed script.
yosys setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
yosys abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
  -constr $build_dir/abc.constr -D $synth_clock_ps

# clean up
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X

# report and write
yosys tee -o $build_dir/reports/synth_check.txt check
yosys tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
yosys check -assert -mapped
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "\[flow\] $block synthesized, statistics in $build_dir/reports/synth_stat.txt"
