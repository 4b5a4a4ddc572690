# Placement

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/platform.tcl
file mkdir $build/reports

read_db $build/pdn.odb
read_corners

# Read the constraints and stop on any name that matches nothing
sta::redirect_string_begin
read_sdc constraints/$design/flow.sdc
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
if {[regexp -nocase {not found|no match} $sdc_messages]} {
  error "flow.sdc names an object that does not exist"
}

# Set up estimates and the cells that repair may use
set_flow_wire_rc
set_routing_layers -signal $routing_layers -clock $routing_layers
set dont_use_masters {}
foreach pattern $dont_use_cells {
  lappend dont_use_masters {*}[get_lib_cells */$pattern]
}
set_dont_use $dont_use_masters

# Stop on unclocked registers, unconstrained endpoints and loops
# Scan outputs are driven low until the chains are stitched, so they alone are let pass.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts $setup_messages
set setup_faults {}
foreach line [split $setup_messages "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  if {[string match scan_out* $line]} {
    continue
  }
  lappend setup_faults $line
}
if {[llength $setup_faults]} {
  error "check_setup is not clean: [lrange $setup_faults 0 4]"
}

# Stop on a macro that is unplaced, leaves the core or overlaps another
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro [$macro getName] overlaps [$other getName]"
    }
  }
}
puts "[llength $macros] macros fixed inside the core without overlap"

# Give every constant input a tie cell of its own, so that no tie drives a long net
foreach tie_pin {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie_pin] 0]
}
global_connect

# Hold the scan clock muxes beside their clock pins
# Left to the placer, the core mux landed far from its pin, and the wire buffers and the mux
# driving a long net put 335 ps ahead of the clock tree.
set held_cells {}
if {$level eq "top"} {
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set core_bottom [[$block getCoreArea] yMin]
  foreach {mux pin_name} {u_core_clock_mux clk u_ring_clock_mux ring_clk} {
    set pin_y [[[$block findBTerm $pin_name] getBBox] yCenter]
    set y [expr {$core_bottom + (($pin_y - $core_bottom) / $row) * $row}]
    set x [expr {2 * $site}]
    foreach cell {u_select_inverter u_cell} {
      set inst [$block findInst $mux.$cell]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held_cells $inst
      set x [expr {$x + [[$inst getMaster] getWidth] + $site}]
    }
  }
}

# Spread the cells, at the top inside the regions of their modules
if {$level eq "top"} {
  source flow/place_regions.tcl
  top_create_regions $block
}
global_placement -density $place_density -pad_left 1 -pad_right 1
report_stage "global placement"
if {$level eq "top"} {
  top_remove_regions $block
}

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  write_db $build/global_place.odb
  exit
}

source flow/scan_swap.tcl

# Keep repair off the nets around the clock muxes
# Repair took the mux output for a data net before the tree, cloned a mux and buffered the clock
# ports, which split the ring tree and put the clock ahead of the flops by hundreds of ps. The
# tree stage buffers the mux outputs, so the hold is released at the end of placement. It
# starts after the scan swap, which reconnects the flops' clock pins. The mux cells stay free,
# because their select net is test_mode, which the port buffer must be able to take.
set held_clock_nets {}
if {$level eq "top"} {
  foreach mux {u_core_clock_mux u_ring_clock_mux} {
    foreach pin_name {A1 B1 Y} {
      set net [[[$block findInst $mux.u_cell] findITerm $pin_name] getNet]
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_clock_nets $net
      }
    }
  }
}

# Put a buffer at every port that switches, so that each pin meets one cell beside it
# The tool leaves clock ports to the tree, whose root buffer stands at the port.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design_flow
global_connect
report_stage "repair_design"

# Pull the crossbar output registers back to the west end
# The spread placement leaves some of them beside the stations that they feed, which puts the
# long hop inside the grant loop. Each is moved onto the gate that drives its input and held there
# while the placement for timing runs. Synthesis names some of them after the station's net, so
# they are found through the clock gates of the crossbar registers.
set held_registers {}
if {$level eq "top"} {
  foreach gate [$block getInsts] {
    if {![string match {u_scatter.gen_lane*.u_row.u_clock_gate.u_cell} [$gate getName]]} {
      continue
    }
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set register [$iterm getInst]
      if {$register eq $gate || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set driver [[[$register findITerm D] getNet] getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      lappend held_registers $register
    }
  }
  puts "Held [llength $held_registers] crossbar output registers at the west end"
}

# Place again for timing, from the spread placement
global_placement -skip_initial_place -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage "timing-driven placement"

# Legalize, repair the nets that the new placement stretched, then setup, and legalize again
foreach cell [concat $held_registers $held_cells] {
  $cell setPlacementStatus PLACED
}
if {$level eq "top"} {
  # A few cells that the regions pushed against a lane lie farther from a free site than the
  # default search reaches.
  detailed_placement -max_displacement {2000 400}
} else {
  detailed_placement
}
estimate_parasitics -placement
repair_design_flow
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin_ps -max_passes 6 -repair_tns 50

# Repair the slew of gates that timing repair cloned, then legalize
# Legalizing moves a few drivers away from their loads, so the nets are checked once more.
estimate_parasitics -placement
repair_design_flow
detailed_placement
estimate_parasitics -placement
repair_design_flow
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing at SS for setup and FF for hold
report_stage "detailed placement"
set report $build/reports/place_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $report
report_worst_slack -max > $build/reports/place_summary.txt
report_tns -max >> $build/reports/place_summary.txt
report_worst_slack -min >> $build/reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/place_summary.txt
report_design_area >> $build/reports/place_summary.txt
report_worst_paths $build/reports/place_paths.txt 10

# Release the clock nets for the tree
foreach net $held_clock_nets {
  $net setDoNotTouch 0
}

write_db $build/place.odb
write_verilog $build/place.v

# Draw the placed layout
write_def $build/place.def
set extra_lefs [expr {$level eq "top" ? [file normalize $build/sma_lane_top.lef] : ""}]
exec klayout -zz -r flow/picture.py -rd flow_home=$::env(FLOW_HOME) -rd def_file=$build/place.def \
  -rd image=$build/reports/place.png -rd width=1800 -rd height=[expr {$level eq "top" ? 460 : 820}] \
  -rd extra_lefs=$extra_lefs >@ stdout 2>@ stderr
