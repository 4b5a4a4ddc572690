# Routing

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/settings_${level}_route.tcl
source flow/platform.tcl
file mkdir $build/reports

read_db $build/cts.odb
read_corners
set ::clock_tree_built 1
# Where the level's settings ask for it (budget_reference_on_wire), the port budgets' reference
# register is picked on a placement estimate, as sign-off picks it on its extraction. Without any
# wire the pick can fall on another register than sign-off's.
if {[info exists budget_reference_on_wire] && $budget_reference_on_wire} {
  set_flow_wire_rc
  estimate_parasitics -placement
}
read_sdc constraints/$design/flow.sdc
set_propagated_clock [all_clocks]
set_flow_wire_rc
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set dont_use_masters {}
foreach pattern $dont_use_cells {
  lappend dont_use_masters {*}[get_lib_cells */$pattern]
}
set_dont_use $dont_use_masters
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Route globally with reduced layer capacity
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $build/reports/congestion.rpt
file delete -force $congestion_report
global_route -guide_file $build/route.guide -congestion_iterations $global_route_iterations \
  -congestion_report_file $congestion_report -allow_congestion -verbose

# Stop before detailed routing on any overflow
# With -allow_congestion the router finishes and lists each overflowing tile in the report.
set overflow_count 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow_count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "Global route overflow markers: $overflow_count"
if {$overflow_count > $max_global_overflow} {
  write_db $build/global_route_failed.odb
  error "global routing overflows in $overflow_count places, see $congestion_report"
}

estimate_parasitics -global_routing
report_stage "global route"
report_corner_slack

# Repair what the routed wires broke, rerouting only the changed nets
# Each incremental call is given the stage's rounds and leave to overflow. Without them it may
# take up to 50 rounds and allows no overflow, and on the congested top one pass of repair_design
# had not ended after 40 minutes, inside that rerouting.
if {![info exists route_repair] || $route_repair} {
  global_route -start_incremental -congestion_iterations $global_route_iterations -allow_congestion
  # The detailed routes and sign-off's extraction read slews above the global route's estimate
  # (route_slew_margin_percent in the level's routing settings)
  set slew_margin {}
  if {[info exists route_slew_margin_percent]} {
    set slew_margin [list -slew_margin $route_slew_margin_percent -cap_margin $route_slew_margin_percent]
  }
  repair_design_flow {*}$slew_margin
  set repair_limit {}
  if {[info exists route_repair_iterations]} {
    set repair_limit [list -max_iterations $route_repair_iterations -skip_last_gasp]
  }
  repair_timing -setup -setup_margin $route_setup_margin_ps -max_passes $route_repair_passes \
    -repair_tns $route_repair_tns_percent {*}$repair_limit
  set hold_buffer_percent 25
  if {[info exists route_hold_buffer_percent]} {
    set hold_buffer_percent $route_hold_buffer_percent
  }
  if {$hold_buffer_percent > 0} {
    repair_hold_within $hold_margin_ps $hold_buffer_percent
  } else {
    puts "Hold repair after global route skipped: route_hold_buffer_percent is 0"
  }
  if {[info exists route_port_hold_rounds] && $route_port_hold_rounds > 0} {
    delay_hold_pins $hold_margin_ps $route_setup_margin_ps $route_port_hold_rounds 1
  }
  # A repeater that repair puts on a long wire can land over a lane, further from free rows
  # than the legalizer's default window, which failed on one slew buffer at the top (DPL-0036).
  if {[info exists route_repair_max_displacement]} {
    detailed_placement -max_displacement $route_repair_max_displacement
  } else {
    detailed_placement
  }
  global_route -end_incremental -congestion_iterations $global_route_iterations -allow_congestion \
    -congestion_report_file $build/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_stage "repair after global route"
  report_corner_slack
  report_check_types -max_slew -max_capacitance -max_fanout -violators
} else {
  puts "Repair after global route skipped: route_repair is 0"
}

# Judge timing before the long detailed route
# Read each slack before the next search, which frees the paths of the last one.
set setup_paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
set setup_slack [expr {[[lindex $setup_paths 0] slack] * 1e12}]
set hold_paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
set hold_slack [expr {[[lindex $hold_paths 0] slack] * 1e12}]
write_db $build/global_route.odb
if {$setup_slack < -$route_slack_limit_ps || $hold_slack < -$route_slack_limit_ps} {
  error [format "timing after global route is %.1f ps setup, %.1f ps hold, beyond %d ps" \
    $setup_slack $hold_slack $route_slack_limit_ps]
}

# Check antennas and repair only where the technology has rules
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas
}

# Route in detail
set drc_report $build/reports/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations \
  -save_guide_updates -verbose 1

set drc_count 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "Detailed route violations: $drc_count"

write_db $build/route.odb
