# Final database and timing

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/settings_${level}_route.tcl
source flow/platform.tcl
file mkdir $build/reports

# Start from the ECO database where the Makefile names it
set source route
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
read_db $build/$source.odb
read_corners

# Fill every free site and tie the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Rename each net that shares its name with a cell
# insert_buffer can give a buffer and its output net the same name, which a Verilog reader refuses.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared a cell's name"

# Write the database and DEF before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract with the platform's rules, one set for both corners
set rc_rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef

# Read the parasitics at each corner, then the constraints as after the tree
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design/flow.sdc
set_propagated_clock [all_clocks]

report_stage "final"
report_corner_slack
set report $build/reports/final_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $report
set summary $build/reports/final_summary.txt
sta::redirect_file_begin $summary
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_design_area
sta::redirect_file_end
report_worst_paths $build/reports/final_paths.txt 10
exec cat $summary >@ stdout

# Record the median clock arrival at the flops, which the level above balances against
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set channel [open $build/reports/clock_latency.txt w]
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  puts $channel [format "%s slow %.1f" $clock [median $arrivals]]
}
close $channel
exec cat $build/reports/clock_latency.txt >@ stdout

# Draw the routed layout
exec klayout -zz -r flow/picture.py -rd flow_home=$::env(FLOW_HOME) -rd def_file=$build/final.def \
  -rd image=$build/reports/final.png -rd width=1800 -rd height=[expr {$level eq "top" ? 460 : 820}] \
  -rd extra_lefs=[expr {$level eq "top" ? [file normalize $build/sma_lane_top.lef] : ""}] >@ stdout 2>@ stderr
