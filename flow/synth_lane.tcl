# Lane synthesis

yosys -import
source flow/settings_lane.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set slow_libraries [liberty_files slow]

# Read the kit and the SRAM views as black boxes
foreach file $slow_libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Elaborate the lane
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

source flow/synth_map.tcl
