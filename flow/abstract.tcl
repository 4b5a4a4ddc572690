# Lane abstract and timing views

set build $::env(BUILD_DIR)
set view $::env(VIEW)
source flow/settings_lane.tcl
source flow/platform.tcl

if {$view eq "lef"} {
  read_db $build/place.odb

  # Obstruct every layer that the lane routes on, so that the top keeps to M6 and above over it
  write_abstract_lef -bloat_occupied_layers $build/sma_lane.lef
  exit
}

# Load one corner alone, so that the view keeps that corner's own clock-to-output
read_db $build/place.odb
read_corners [list $view]
set ::lane_view_session 1
read_sdc constraints/sma_lane/func.sdc
set_flow_wire_rc
estimate_parasitics -placement
write_timing_model -library_name sma_lane_$view -cell_name sma_lane $build/sma_lane_$view.lib
