# Lane abstract and timing views

set build $::env(BUILD_DIR)
set view $::env(VIEW)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
source flow/settings_lane.tcl
source flow/platform.tcl

# Write the views from the final lane, or from the placed lane where only placement is run
read_db $build/$stage.odb

if {$view eq "lef"} {

  # Obstruct every layer that the lane routes on, so that the top keeps to M6 and above over it
  write_abstract_lef -bloat_occupied_layers $build/sma_lane.lef
  exit
}

# Load one corner alone, so that the view keeps that corner's own clock-to-output
read_corners [list $view]
if {$stage eq "final"} {
  read_spef $build/final.spef
  set ::clock_tree_built 1
} else {
  set_flow_wire_rc
  estimate_parasitics -placement
}

# Time the ports without the driving cell, which the view would count into every arc
set ::lane_view_session 1
read_sdc constraints/sma_lane/func.sdc
write_timing_model -library_name sma_lane_$view -cell_name sma_lane $build/sma_lane_$view.lib
