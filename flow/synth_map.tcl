# Generic synthesis and mapping to ASAP7

file mkdir $build/reports

# Flatten and optimize
synth -flatten -top $design -run :fine
synth -top $design -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name every flop after the register that it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops to DFFHQN, which has a scan twin
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set flop_library [lsearch -inline $slow_libraries *SEQ_LVT_SS*]
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero

# Map logic for delay over the three threshold flavours
set liberty_args {}
foreach file $slow_libraries {
  lappend liberty_args -liberty $file
}
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write the netlist
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

# Measure the share of SLVT cells
set kit_cells [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"]]
set slvt_cells [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_SL]] "\n"]]
set share [format "SLVT %d of %d cells, %.1f%%" $slvt_cells $kit_cells [expr {100.0 * $slvt_cells / $kit_cells}]]
puts $share
set channel [open $build/reports/synth_vt.txt w]
puts $channel $share
close $channel
write_verilog -noexpr -nohex -nodec -noattr $build/synth.v
