# Lane SRAM branches and ring delay

# Hang each SRAM on its own branch, delayed to the median flop latency of its clock plus a skew
# The flops of the core clock sit almost all behind clock gates near the SRAMs, and the ungated
# leaves are far away, so each macro gets a buffer chain from the nearest ungated net that is
# early enough. The chain is lengthened one buffer at a time until the macro is within
# clock_latency_tolerance_ps of its target.
set sram_count 0
foreach {first second} $macro_clock_pins {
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

