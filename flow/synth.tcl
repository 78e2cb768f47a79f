yosys -import
source flow/settings.tcl
file mkdir $flow_dir

# LIBRARIES
set synth_libs [lsearch -all -inline $slow_libs *_[lindex $synth_vt 0]VT_*]
foreach lib $synth_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $macro_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Carry chains get a parallel prefix structure: the stock ripple carry of a
# 58-bit address adder alone is about 23 levels at the slow corner.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Flops are named after the register bit they hold, so that sign-off and
# the scan stitcher find them by their RTL names.
splitnets
yosys rename -wire {t:$_DFF*}
yosys rename -wire {t:$_SDFF*}

# MAPPING
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib_synth {*}$dont_use_args
opt

set constraints $flow_dir/synth.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# REPORTS
tee -o $flow_dir/synth_check.txt check
tee -o $flow_dir/synth_stat.txt stat {*}$liberty_args
set flops [tee -q -s result.string select -list t:DFF* t:SDF*]
set flop_count [llength [lsearch -all -inline -not [split $flops "\n"] {}]]
set channel [open $flow_dir/synth_flops.txt w]
puts $channel "flops $flop_count"
close $channel
log "FLOPS $flop_count"

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
