# Top lane trunks and tree balance

# Read the lanes' own clock latency
# The lane's final stage records the median clock arrival at its flops for each clock at SS.
set latency_file $::env(LANE_DIR)/reports/clock_latency.txt
if {![file exists $latency_file]} {
  error "$latency_file is missing: the lane's final stage writes it"
}
set channel [open $latency_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+) slow ([0-9.]+)$} $line -> clock value]} {
    set lane_latency($clock) $value
  }
}
close $channel
foreach clock {clk ring_clk} {
  if {![info exists lane_latency($clock)]} {
    error "$latency_file gives no slow latency for $clock"
  }
  puts [format "lane latency of %s: %.1f ps" $clock $lane_latency($clock)]
}

# Find the spine and the lane pins of each clock
set dbu [$block getDbUnitsPerMicron]
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  set inst [$iterm getInst]
  if {![regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "cannot read the lane index of [$inst getName]"
  }
  set pin_name [[$iterm getMTerm] getName]
  set lane_pins($pin_name,$lane) $iterm
  set lane_inst($lane) $inst
}
set south_top [[$lane_inst(0) getBBox] yMax]
set north_bottom [[$lane_inst(1) getBBox] yMin]
set spine_y [expr {double($south_top + $north_bottom) / 2 / $dbu}]
set lane_count [array size lane_inst]
set pair_count [expr {$lane_count / 2}]

# Clock arrival at SS, plus the difference that the global routes made at this pin, once measured
set arrival_offsets [dict create]
proc arrival_ps {pin} {
  global arrival_offsets
  set value [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {[dict exists $arrival_offsets $name]} {
    set value [expr {$value + [dict get $arrival_offsets $name]}]
  }
  return $value
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

# Build a trunk along the spine for each clock, with a tap at each station
# The trunk leaves the clock mux beside the tree's root and takes a buffer at every station. Each
# station's tap drives the clock pins of both lanes of its pair, so that the pair shares one
# arrival.
set muxes(clk) [$block findInst u_core_clock_mux.u_cell]
set muxes(ring_clk) [$block findInst u_ring_clock_mux.u_cell]
foreach clock {clk ring_clk} {
  set roots($clock) [[$muxes($clock) findITerm Y] getNet]
  set root $roots($clock)
  set mux_location($clock) [lmap value [$muxes($clock) getLocation] {expr {double($value) / $dbu}}]
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    $lane_pins($clock,$lane) connect $root
  }
  estimate_parasitics -placement
  set loads [sta_pins [lmap lane [lsort -integer [array names lane_inst]] {set lane_pins($clock,$lane)}]]
  insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location $mux_location($clock) \
    -buffer_name ${clock}_trunk_west -net_name ${clock}_trunk_west
  # Find the trunk's first buffer from its loads, because the tool may add a number to the name
  set trunk_driver [[$lane_pins($clock,0) getNet] getFirstOutput]
  set trunk_inputs($clock) [list [sta::find_pin [[$trunk_driver getInst] getName]/A]]
  puts "$clock trunk starts at [[$trunk_driver getInst] getName]"
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    set even $lane_pins($clock,[expr {2 * $pair}])
    set odd $lane_pins($clock,[expr {2 * $pair + 1}])
    lassign [$even getAvgXY] found pin_x pin_y
    set tap_location [list [expr {double($pin_x) / $dbu}] $spine_y]
    insert_buffer -buffer_cell $trunk_buffer -load_pins [sta_pins [list $even $odd]] \
      -location $tap_location -buffer_name ${clock}_tap_$pair -net_name ${clock}_tap_$pair
    set tap_location_of($clock,$pair) $tap_location
    if {$pair < $pair_count - 1} {
      set east {}
      for {set lane [expr {2 * $pair + 2}]} {$lane < $lane_count} {incr lane} {
        lappend east $lane_pins($clock,$lane)
      }
      insert_buffer -buffer_cell $trunk_buffer -load_pins [sta_pins $east] \
        -location $tap_location -buffer_name ${clock}_trunk_$pair -net_name ${clock}_trunk_$pair
    }
  }
  estimate_parasitics -placement
}

proc lane_arrival {clock pair} {
  global lane_pins
  return [arrival_ps [lindex [sta_pins [list $lane_pins($clock,[expr {2 * $pair}])]] 0]]
}

proc report_trunks {stage} {
  global pair_count lane_latency
  foreach clock {clk ring_clk} {
    set arrivals {}
    for {set pair 0} {$pair < $pair_count} {incr pair} {
      lappend arrivals [format %.1f [lane_arrival $clock $pair]]
    }
    puts [format "%s, %s: flop median %.1f ps, lane pins %s ps, lane flops at about %.1f ps" $stage $clock \
      [flop_median $clock] [join $arrivals " "] [expr {[lindex $arrivals end] + $lane_latency($clock)}]]
  }
}
report_trunks "trunks built"

# Take out the tree builder's balancing buffers
# The builder balances the gated branches by its own delay estimates, which left the top's flop
# groups spread from 770 to 1,290 ps. The groups are balanced again below from timed arrivals.
set balancing_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend balancing_buffers [$inst getName]
  }
}
if {[llength $balancing_buffers]} {
  remove_buffers {*}$balancing_buffers
}
puts "Removed [llength $balancing_buffers] balancing buffers of the tree builder"

# Repeat the long clock wires
# The wire from the core mux's buffer to the tree's root kept one repeater over about 300 um, with
# slews of 357 and 444 ps at SS against 320 ps, and 117 ps of delay at FF on the global routes.
repair_clock_nets -max_wire_length $clock_max_wire_length_um
estimate_parasitics -placement

# Find the pins where a flop's clock branch can be delayed alone
# Behind a clock gate, that is the gate's clock pin. Otherwise it is the flop's own clock pin,
# grouped with the other flops of its leaf net, because a buffer higher up the tree also drives
# other branches.
proc balance_point {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [list gate [$cell getName]]
    }
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      break
    }
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
  return [list leaf [$net getName]]
}

# Delay each group of flops that shares a balance point to the latest group of its clock
# Each chain is sized from the delay of one clock buffer driving another, and topped up twice.
proc balance_groups {clock} {
  global block clock_delay_buffer clock_latency_tolerance_ps balance_max_buffers
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [dict create]
    set loads [dict create]
    foreach pin [flop_clock_pins $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set point [balance_point $inst]
      dict lappend arrivals $point [arrival_ps $pin]
      if {[lindex $point 0] eq "gate"} {
        dict set loads $point [list [sta::find_pin [lindex $point 1]/CLK]]
      } else {
        dict lappend loads $point $pin
      }
    }
    set medians [dict map {point values} $arrivals {median $values}]
    set target [tcl::mathfunc::max {*}[dict values $medians]]
    set earliest [tcl::mathfunc::min {*}[dict values $medians]]
    puts [format "%s, round %d: %d groups from %.1f to %.1f ps" $clock $round [dict size $medians] $earliest $target]
    set index 0
    dict for {point median} $medians {
      set count [expr {min($balance_max_buffers, int(($target - $median) / 20.0))}]
      if {$target - $median < $clock_latency_tolerance_ps} {
        set count 0
      }
      set pins [dict get $loads $point]
      set first [sta::sta_to_db_inst [[lindex $pins 0] instance]]
      set location [lmap value [$first getLocation] {expr {double($value) / $dbu}}]
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        set name ${clock}_group_${::balance_pass}_${round}_${index}_$buffer
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pins -location $location \
          -buffer_name $name -net_name $name
        incr added
      }
      incr index
    }
    estimate_parasitics -placement
  }
  return $added
}

set balance_max_buffers 16

# Add clock buffers in batches until a measure reaches its target
# Each batch is sized from the delay per buffer that the last one gave, because one timing
# update of the top takes the better part of a minute.
proc pad_until {measure target limit insert} {
  global clock_latency_tolerance_ps
  set added 0
  set step 16.0
  while {$added < $limit} {
    set now [uplevel 1 $measure]
    set gap [expr {$target - $clock_latency_tolerance_ps - $now}]
    if {$gap <= 0} {
      break
    }
    set count [expr {min($limit - $added, max(1, int($gap / $step)))}]
    for {set index 0} {$index < $count} {incr index} {
      uplevel 1 [list {*}$insert $added]
      incr added
    }
    estimate_parasitics -placement
    set step [expr {max(4.0, ([uplevel 1 $measure] - $now) / $count)}]
  }
  return $added
}

proc delay_tree {clock stage} {
  global roots trunk_inputs mux_location
  delay_root $roots($clock) $trunk_inputs($clock) $mux_location($clock) ${clock}_tree_delay_${::balance_pass}_$stage 0
}

proc delay_pair {clock pair stage} {
  global clock_delay_buffer lane_pins tap_location_of
  set loads [sta_pins [list $lane_pins($clock,[expr {2 * $pair}]) $lane_pins($clock,[expr {2 * $pair + 1}])]]
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -location $tap_location_of($clock,$pair) \
    -buffer_name ${clock}_pair_${pair}_delay_${::balance_pass}_$stage \
    -net_name ${clock}_pair_${pair}_delay_${::balance_pass}_$stage
}

# Balance the groups of each clock, then the top's trees against the lanes and each other
proc balance_trees {} {
  global lane_latency pair_count top_delay_max_buffers ring_delay_max_buffers lane_branch_max_buffers
  foreach clock {clk ring_clk} {
    set added [balance_groups $clock]
    puts "$clock groups: $added delay buffers"
  }
  report_trunks "groups balanced"

  # Delay the top's own trees until the farthest lane's flops can match them
  # The lanes' flops sit a whole lane tree below their pins, so the top's flops must be clocked
  # that much after the latest tap. Both trees move together, because in shift mode both carry
  # scan_clk and the crossings between them become same-clock paths.
  set latest 0.0
  foreach clock {clk ring_clk} {
    for {set pair 0} {$pair < $pair_count} {incr pair} {
      set latest [expr {max($latest, [lane_arrival $clock $pair] + $lane_latency($clock))}]
    }
  }
  set added [pad_until {flop_median clk} $latest $top_delay_max_buffers {delay_tree clk}]
  puts [format "clk tree: %d delay buffers, flop median %.1f ps against %.1f ps for the latest lane" \
    $added [flop_median clk] $latest]

  # Delay the ring tree to the core tree
  set core_median [flop_median clk]
  set added [pad_until {flop_median ring_clk} $core_median $ring_delay_max_buffers {delay_tree ring_clk}]
  puts [format "ring_clk tree: %d delay buffers, flop median %.1f ps against the core median of %.1f ps" \
    $added [flop_median ring_clk] $core_median]

  # Pad each station's tap until its lanes' flops meet the core median
  foreach clock {clk ring_clk} {
    set target [expr {$core_median - $lane_latency($clock)}]
    for {set pair 0} {$pair < $pair_count} {incr pair} {
      set added [pad_until [list lane_arrival $clock $pair] $target $lane_branch_max_buffers \
        [list delay_pair $clock $pair]]
      puts [format "%s pair %d: %d delay buffers, pins at %.1f ps against a target of %.1f ps" $clock $pair \
        $added [lane_arrival $clock $pair] $target]
    }
  }
  report_trunks "trees balanced"
}

set balance_pass 0
balance_trees

# Balance again against the global routes
# The estimates put every clock wire on M5 along a straight path, while the global router takes the
# long trunk and tree wires onto M4 to M7 and around congestion. On the top's first global routes
# the flops' clock arrivals moved by -75 to +98 ps from the estimates, and FF hold fell from +0.7
# to -289 ps. So the trees are routed globally, each clock pin keeps the difference between its
# routed and its estimated arrival, and the balancing runs again on the estimates plus those
# differences. The last round's routes report what is left.
proc clock_sink_pins {} {
  global lane_pins
  set pins {}
  foreach clock {clk ring_clk} {
    lappend pins {*}[flop_clock_pins $clock]
  }
  foreach key [array names lane_pins] {
    lappend pins {*}[sta_pins [list $lane_pins($key)]]
  }
  return $pins
}

proc routed_arrivals {} {
  global global_route_adjustments
  foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 2 -allow_congestion
  estimate_parasitics -global_routing
  set arrivals [dict create]
  foreach pin [clock_sink_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  estimate_parasitics -placement
  return $arrivals
}

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
for {set balance_pass 1} {$balance_pass <= $balance_routed_rounds} {incr balance_pass} {
  set routed [routed_arrivals]
  set shifts {}
  foreach pin [clock_sink_pins] {
    set name [get_full_name $pin]
    set shift [expr {[dict get $routed $name] - [get_property $pin arrival_max_rise]}]
    dict set arrival_offsets $name $shift
    lappend shifts $shift
  }
  set shifts [lsort -real $shifts]
  puts [format "global routes, round %d: clock arrivals move by %.1f to %.1f ps, median %.1f ps" \
    $balance_pass [lindex $shifts 0] [lindex $shifts end] [median $shifts]]
  report_trunks "global routes, round $balance_pass"
  balance_trees
}

# Report the balance on the last routes
set routed [routed_arrivals]
set arrival_offsets [dict create]
foreach clock {clk ring_clk} {
  set values [lmap pin [flop_clock_pins $clock] {dict get $routed [get_full_name $pin]}]
  set values [lsort -real $values]
  set count [llength $values]
  puts [format "%s on global routes: flops from %.1f to %.1f ps, 5%% to 95%% %.1f to %.1f ps, median %.1f ps" \
    $clock [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 20}]] \
    [lindex $values [expr {$count * 19 / 20}]] [median $values]]
  set lane_values {}
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    lappend lane_values [format %.1f [dict get $routed [get_full_name [lindex [sta_pins [list $lane_pins($clock,[expr {2 * $pair}])]] 0]]]]
  }
  puts "$clock on global routes: lane pins [join $lane_values { }] ps, lane flops about [format %.1f [expr {[lindex $lane_values end] + $lane_latency($clock)}]] ps"
}
