# Timing repair after the clock tree

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/platform.tcl
file mkdir $build/reports

read_db $build/cts_tree.odb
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
set_routing_layers -signal $routing_layers -clock $routing_layers

set dont_use_masters {}
foreach pattern $dont_use_cells {
  lappend dont_use_masters {*}[get_lib_cells */$pattern]
}
set_dont_use $dont_use_masters
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement

# Repair setup, then hold with a margin for routing and flat timing at the top
# The top's setup repair stops after a fixed number of moves and skips its last phase. Without
# that flag it had not ended 12 minutes after the moves that took 98 s with it.
set repair_limit {}
if {[info exists setup_repair_iterations]} {
  set repair_limit [list -max_iterations $setup_repair_iterations -skip_last_gasp]
}
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $setup_repair_passes \
  -repair_tns $setup_repair_tns_percent {*}$repair_limit
puts "Repairing hold with $hold_margin_ps ps of margin"
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 25
detailed_placement
estimate_parasitics -placement
repair_design_flow
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage "timing repair after the tree"

# Report setup at SS and hold at FF
set report $build/reports/cts_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $report
set summary $build/reports/cts_summary.txt
sta::redirect_file_begin $summary
report_corner_slack
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_design_area >> $summary
report_worst_paths $build/reports/cts_paths.txt 10
exec cat $summary >@ stdout

write_db $build/cts.odb
