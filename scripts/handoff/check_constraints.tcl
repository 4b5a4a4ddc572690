# Hand-off netlist and SDC check

set block $::env(BLOCK)
set mode $::env(MODE)
set handoff [file normalize $::env(HANDOFF_DIR)]
source flow/platform.tcl

# Link the hand-off netlist with the kit at SS, and the hand-off lane views at the top
read_technology
foreach file [liberty_files slow] {
  read_liberty $file
}
if {$block eq "sma_top"} {
  read_lef $handoff/lef/sma_lane.lef
  read_liberty $handoff/lib/sma_lane_slow.lib
}
read_verilog $handoff/netlist/$block.v
link_design $block

# Read the mode's SDC from outside the repository
cd $::env(WORK_DIR)
sta::redirect_string_begin
set status [catch {read_sdc $handoff/sdc/${block}_$mode.sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
set clocks [llength [all_clocks]]
if {$status == 0 && $warnings == 0 && $clocks > 0} {
  puts "PASS $block $mode: ${block}_$mode.sdc reads on the netlist with no warning, $clocks clocks"
  exit 0
}
puts "FAIL $block $mode: ${block}_$mode.sdc [expr {$status ? "stops: $message" : "reads"}], $warnings warnings, $clocks clocks"
exit 1
