# Final database and timing

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/platform.tcl
file mkdir $build/reports

# Start from the ECO database where the Makefile names it
set source route
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
read_db $build/$source.odb
read_corners

# Pull the supply stripes on the pin layers back from the edges where the pins sit
# The grid generator runs the top's M6 stripes from edge to edge and makes a supply pin where each
# meets the edge, and the signal pins on M6 at both ends overlap those: sign-off traced 36 of them
# as shorts to VDD or VSS. The stripes now stop the core margin inside the edge, where no via
# joins them to the mesh, and their edge pins go. The lane's pin layers carry no stripes that
# reach its edges.
if {[info exists pin_layers_horizontal]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keep_out [expr {round($core_margin * [$block getDbUnitsPerMicron])}]
  set west [expr {[$die xMin] + $keep_out}]
  set east [expr {[$die xMax] - $keep_out}]
  set trimmed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      set boxes [$swire getWires]
      foreach sbox $boxes {
        if {[$sbox isVia]} {
          continue
        }
        set layer [$sbox getTechLayer]
        if {[$layer getName] ni $pin_layers_horizontal} {
          continue
        }
        set x1 [$sbox xMin]
        set x2 [$sbox xMax]
        if {$x1 >= $west && $x2 <= $east} {
          continue
        }
        set y1 [$sbox yMin]
        set y2 [$sbox yMax]
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $layer [expr {max($x1, $west)}] $y1 [expr {min($x2, $east)}] $y2 $shape
        incr trimmed
      }
    }
  }
  puts "Pulled $trimmed supply stripe ends back from the pin edges"

  # The grid generator also made supply pins where those stripes met the edge, and they overlap
  # the signal pins on the same layer. The supplies enter through the bump mesh.
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] in $pin_layers_horizontal} {
          incr removed
        } else {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $kept] == [llength [$bpin getBoxes]]} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach entry $kept {
        odb::dbBox_create $bpin {*}$entry
      }
      $bpin setPlacementStatus $status
    }
  }
  puts "Removed $removed supply pin shapes on the signal pin layers"
}

# Fill every free site and tie the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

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
