# Clock tree

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/platform.tcl
file mkdir $build/reports

# Start from the stitched scan database when there is one
set source_db $build/place.odb
if {[file exists $build/scan.odb]} {
  set source_db $build/scan.odb
}
puts "Reading $source_db"
read_db $source_db
read_corners
read_sdc constraints/$design/flow.sdc
set_flow_wire_rc
set_routing_layers -signal $routing_layers -clock $routing_layers

# Bar the platform's excluded cells, but free the HB delay cells for hold repair
set dont_use_masters {}
foreach pattern $dont_use_cells {
  lappend dont_use_masters {*}[get_lib_cells */$pattern]
}
set_dont_use $dont_use_masters
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Take the SRAM clock pins off the clock nets
# The tree builder would put the macros on a tree of their own and clock them well ahead of the
# flops. They get branches of their own once the tree is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin_name has no clock net"
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Detached [llength $sram_clock_pins] SRAM clock pins"

# Build the trees for clk and ring_clk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -apply_ndr none -dont_use_dummy_load

# Collect the nets of a clock tree through its buffers
# The search stops at clock gates, because an SRAM must never be hung on a gated clock.
proc ungated_clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets {*}[ungated_clock_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc arrival_ps {pin} {
  return [get_property $pin arrival_max_rise]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Legalize the tree's buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Hang each SRAM on its own branch, delayed to the median flop latency of its clock plus a skew
# The flops of the core clock sit almost all behind clock gates near the SRAMs, and the ungated
# leaves are far away, so each macro gets a buffer chain from the nearest ungated net that is
# early enough. The chain is lengthened one buffer at a time until the macro is within
# clock_latency_tolerance_ps of its target.
set sram_count 0
foreach {first second} $sram_clock_pins {
  lassign $first rclk_iterm net_name
  lassign $second wclk_iterm
  set inst [$rclk_iterm getInst]
  set inst_name [$inst getName]
  set root [$block findNet $net_name]
  set flop_arrivals {}
  foreach pin [all_registers -clock [get_clocks $net_name] -clock_pins] {
    lappend flop_arrivals [arrival_ps $pin]
  }
  set target [expr {[median $flop_arrivals] + $sram_clock_skew_ps}]

  # Choose the nearest driver that leaves room for at least one buffer
  lassign [$rclk_iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set best $root
  set best_distance 0.0
  set nearest 1e12
  foreach net [ungated_clock_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[arrival_ps $driver_pin] > $target - $sram_branch_room_ps} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$distance < $nearest} {
      set best $net
      set best_distance $distance
      set nearest $distance
    }
  }
  $rclk_iterm connect $best
  $wclk_iterm connect $best
  estimate_parasitics -placement

  # Place the chain just outside the macro edge that carries the clock pins
  set box [$inst getBBox]
  set offset [expr {int(($macro_halo + 1.0) * $dbu)}]
  set chain_x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $offset : [$box xMax] + $offset}]
  set location [list [expr {double($chain_x) / $dbu}] [expr {double($y) / $dbu}]]
  set rclk_pin [sta::find_pin $inst_name/rclk]
  set load_pins [list $rclk_pin [sta::find_pin $inst_name/wclk]]
  for {set stage 0} {$stage < $sram_branch_max_buffers} {incr stage} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $load_pins -location $location \
      -buffer_name sram_clock_${sram_count}_$stage -net_name sram_clock_${sram_count}_$stage
    estimate_parasitics -placement
    set arrival [arrival_ps $rclk_pin]
    if {$arrival >= $target - $clock_latency_tolerance_ps} {
      break
    }
  }
  puts [format "%s: %d buffers from %s (%.1f um), %.1f ps against a target of %.1f ps" $inst_name \
    [expr {$stage + 1}] [$best getName] $best_distance $arrival $target]
  incr sram_count
}

# Delay the ring tree to the core tree
# In shift mode both clock ports carry scan_clk, so ring flops launched about 170 ps ahead of the
# core flops miss hold into the synchronisers and at ring_out. The ring clock is slow, and its
# crossings are bounded without clock latency, so the added insertion delay costs nothing there.
set core_median [median [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {arrival_ps $pin}]]
set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_pins [all_registers -clock [get_clocks ring_clk] -clock_pins]
set ring_x [[[$block findBTerm ring_clk] getBBox] xCenter]
set ring_location [list [expr {double($ring_x) / $dbu}] [expr {double([[$block getDieArea] yMax]) / $dbu - 2.0}]]
for {set stage 0} {$stage < $ring_delay_max_buffers} {incr stage} {
  set ring_median [median [lmap pin $ring_pins {arrival_ps $pin}]]
  if {$ring_median >= $core_median - $clock_latency_tolerance_ps} {
    break
  }
  set loads {}
  foreach iterm [$ring_port_net getITerms] {
    lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -location $ring_location \
    -buffer_name ring_clock_delay_$stage -net_name ring_clock_delay_$stage
  estimate_parasitics -placement
}
puts [format "ring_clk: %d delay buffers, median %.1f ps against the core median of %.1f ps" \
  $stage [median [lmap pin $ring_pins {arrival_ps $pin}]] $core_median]

# Legalize the SRAM branches
detailed_placement

# Read the constraints again so that port delays follow the built tree
set ::clock_tree_built 1
read_sdc constraints/$design/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "clock tree"

# Record insertion delay and skew per clock
set report $build/reports/cts_clocks.txt
sta::redirect_file_begin $report
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    puts "== $clock at $corner"
    report_clock_latency -clocks $clock -scenes $corner -digits 1
  }
}
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
sta::redirect_file_end
exec cat $report >@ stdout

# Repair setup, then hold with a margin for routing and flat timing at the top
repair_timing -setup -setup_margin $setup_margin_ps -max_passes 6 -repair_tns 50
puts "Repairing hold with $hold_margin_ps ps of margin"
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 25
detailed_placement
estimate_parasitics -placement
repair_design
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
