# Top synthesis

yosys -import
source flow/settings_top.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set slow_libraries [liberty_files slow]

# Read the kit and the SRAM views as black boxes
foreach file $slow_libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Elaborate the top with the lane as a black box
set black_box_args {}
foreach module $black_boxes {
  lappend black_box_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$black_box_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

source flow/synth_map.tcl

# Drop the parameters that elaboration left on the lane instances, since the lane is hardened with its defaults
set channel [open $build/synth.v]
set netlist [read $channel]
close $channel
foreach module $black_boxes {
  regsub -all "\n  $module #\\(\n(?:    \\.\\w+\\(\[^)\]*\\),?\n)+  \\) " $netlist "\n  $module " netlist
}
set channel [open $build/synth.v w]
puts -nonewline $channel $netlist
close $channel
