# Top tree balance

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
report_trunks "tree built"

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

# Split the spread leaf nets
# A small local tree gets few leaves whatever its clustering diameter: the east end's 17 register
# sinks hung on two leaves, one of which carried the result skid's read pointer copies over 80 um
# along the east edge. Its far pins came 30 to 50 ps after the near ones, the ECO then buffered the
# two slowest edges, and those port registers ended 70 to 78 ps after the port registers' mean
# arrival (the record 'Top ECO and sign-off of the repeater build'). Each leaf whose sinks span
# more than clock_leaf_split_span in either direction is cut into clusters within that span, each
# behind a buffer at its centre, so that every sink of the leaf keeps one buffer more and the
# groups are balanced below as before. The span is set here rather than with the top's settings,
# which every stage of the top reads.
set clock_leaf_split_span 40
proc leaf_span_um {sinks} {
  global dbu
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {double(max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $dbu}]
}

proc leaf_nets {} {
  global block
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|HB)} [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {$leaf && [llength $sinks] >= 2} {
      dict set leaves [$net getName] $sinks
    }
  }
  return $leaves
}

proc report_leaf_spans {stage} {
  global clock_leaf_split_span
  set spans [lsort -real [lmap {name sinks} [leaf_nets] {leaf_span_um $sinks}]]
  set over [llength [lmap span $spans {if {$span <= $clock_leaf_split_span} {continue}; set span}]]
  puts [format "%s: %d clock leaf nets, widest %.1f um, %d wider than %.1f um" $stage [llength $spans] \
    [lindex $spans end] $over $clock_leaf_split_span]
}

report_leaf_spans "leaves built"
set span_dbu [expr {round($clock_leaf_split_span * $dbu)}]
set leaf_buffers 0
set split_leaves 0
dict for {name sinks} [leaf_nets] {
  set clusters [gate_clusters $sinks $span_dbu 1]
  if {[llength $clusters] < 2} {
    continue
  }
  incr split_leaves
  foreach cluster $clusters {
    set x [expr {double([tcl::mathfunc::min {*}[lmap sink $cluster {lindex $sink 1}]] +
      [tcl::mathfunc::max {*}[lmap sink $cluster {lindex $sink 1}]]) / 2 / $dbu}]
    set y [expr {double([tcl::mathfunc::min {*}[lmap sink $cluster {lindex $sink 2}]] +
      [tcl::mathfunc::max {*}[lmap sink $cluster {lindex $sink 2}]]) / 2 / $dbu}]
    set buffer_name clock_leaf_split_$leaf_buffers
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [sta_pins [lmap sink $cluster {lindex $sink 0}]] \
      -location [list $x $y] -buffer_name $buffer_name -net_name $buffer_name
    incr leaf_buffers
  }
}
estimate_parasitics -placement
puts "Split $split_leaves clock leaf nets behind $leaf_buffers buffers"
report_leaf_spans "leaves split"

# Find the region head above a clock pin
# The walk goes up through buffers and clock gates until it meets a head of flow/cts_top_branches.tcl.
set head_region [dict create]
dict for {clock heads} $branch_heads {
  dict for {region name} $heads {
    dict set head_region $name $region
  }
}

proc region_of_net {net} {
  global head_region region_cache
  set name [$net getName]
  if {[info exists region_cache($name)]} {
    return $region_cache($name)
  }
  set region ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[dict exists $head_region [$cell getName]]} {
      set region [dict get $head_region [$cell getName]]
    } elseif {[string match ICG* $master]} {
      set region [region_of_net [[$cell findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set region [region_of_net [[$cell findITerm A] getNet]]
    }
  }
  set region_cache($name) $region
  return $region
}

proc region_of_pin {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [region_of_net [[$inst findITerm CLK] getNet]]
}

proc region_pins {clock region} {
  return [lmap pin [flop_clock_pins $clock] {
    if {[region_of_pin $pin] ne $region} {continue}
    set pin
  }]
}

proc region_median {clock region} {
  return [median [lmap pin [region_pins $clock $region] {arrival_ps $pin}]]
}

proc report_regions {stage} {
  global branch_heads
  foreach clock {clk ring_clk} {
    set parts {}
    foreach region [dict keys [dict get $branch_heads $clock]] {
      lappend parts [format "%s %.1f" $region [region_median $clock $region]]
    }
    puts "$stage, $clock region medians: [join $parts {, }] ps"
  }
}

# Check that every flop has found its region
array unset region_cache
foreach clock {clk ring_clk} {
  set lost [lmap pin [flop_clock_pins $clock] {
    if {[region_of_pin $pin] ne ""} {continue}
    get_full_name $pin
  }]
  if {[llength $lost]} {
    error "[llength $lost] $clock flops hang on no region head, such as [lrange $lost 0 4]"
  }
}
report_regions "tree built"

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

# Delay each group of flops that shares a balance point to the latest group of its region
# The groups of one region hang on one local tree, so they differ by a clock gate and a short
# branch at most. Each chain is sized from the delay of one clock buffer driving another, and
# topped up twice.
proc balance_groups {clock} {
  global block clock_delay_buffer clock_latency_tolerance_ps balance_max_buffers
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [dict create]
    set loads [dict create]
    set point_region [dict create]
    foreach pin [flop_clock_pins $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set point [balance_point $inst]
      dict lappend arrivals $point [arrival_ps $pin]
      dict set point_region $point [region_of_pin $pin]
      if {[lindex $point 0] eq "gate"} {
        dict set loads $point [list [sta::find_pin [lindex $point 1]/CLK]]
      } else {
        dict lappend loads $point $pin
      }
    }
    set medians [dict map {point values} $arrivals {median $values}]
    set targets [dict create]
    dict for {point median} $medians {
      set region [dict get $point_region $point]
      if {![dict exists $targets $region] || $median > [dict get $targets $region]} {
        dict set targets $region $median
      }
    }
    set spread [lmap {region target} $targets {
      set low [tcl::mathfunc::min {*}[dict values [dict filter $medians script {point median} {
        expr {[dict get $point_region $point] eq $region}
      }]]]
      format "%s %.1f-%.1f" $region $low $target
    }]
    puts [format "%s, round %d: %d groups, %s ps" $clock $round [dict size $medians] [join $spread {, }]]
    set index 0
    dict for {point median} $medians {
      set target [dict get $targets [dict get $point_region $point]]
      set count [expr {min($balance_max_buffers, int(($target - $median) / 20.0))}]
      if {$target - $median < $clock_latency_tolerance_ps} {
        set count 0
      }
      # The chain sits at the centre of its loads, so that its last buffer drives a local net
      set pins [dict get $loads $point]
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set location [list \
        [expr {double([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 / $dbu}] \
        [expr {double([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 / $dbu}]]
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

set balance_max_buffers 8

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

# Delay a region's head, or a pair's lane pins, by one buffer beside the trunk tap
proc delay_head {clock region stage} {
  global clock_delay_buffer branch_heads tap_location_of block
  set head [$block findInst [dict get $branch_heads $clock $region]]
  set loads [sta_pins [list [$head findITerm A]]]
  set name ${clock}_branch_${region}_delay_${::balance_pass}_$stage
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -location $tap_location_of($clock,$region) \
    -buffer_name $name -net_name $name
}

proc delay_pair {clock pair stage} {
  global clock_delay_buffer lane_pins tap_location_of
  set loads [sta_pins [list $lane_pins($clock,[expr {2 * $pair}]) $lane_pins($clock,[expr {2 * $pair + 1}])]]
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -location $tap_location_of($clock,$pair) \
    -buffer_name ${clock}_pair_${pair}_delay_${::balance_pass}_$stage \
    -net_name ${clock}_pair_${pair}_delay_${::balance_pass}_$stage
}

# Balance the groups inside each region, then every region and lane pair to one latency
# The target is the latest of the regions' medians and the lanes' flops, a lane latency below
# their pins. Both clocks meet it, because in shift mode both carry scan_clk and the crossings
# between them become same-clock paths.
proc balance_trees {} {
  global lane_latency pair_count branch_heads region_max_buffers lane_branch_max_buffers
  foreach clock {clk ring_clk} {
    set added [balance_groups $clock]
    puts "$clock groups: $added delay buffers"
  }
  report_regions "groups balanced"

  set target 0.0
  foreach clock {clk ring_clk} {
    foreach region [dict keys [dict get $branch_heads $clock]] {
      set target [expr {max($target, [region_median $clock $region])}]
    }
    for {set pair 0} {$pair < $pair_count} {incr pair} {
      set target [expr {max($target, [lane_arrival $clock $pair] + $lane_latency($clock))}]
    }
  }
  puts [format "latency target: %.1f ps" $target]

  foreach clock {clk ring_clk} {
    foreach region [dict keys [dict get $branch_heads $clock]] {
      set added [pad_until [list region_median $clock $region] $target $region_max_buffers \
        [list delay_head $clock $region]]
      puts [format "%s %s: %d delay buffers, median %.1f ps against %.1f ps" $clock $region $added \
        [region_median $clock $region] $target]
    }
    set lane_target [expr {$target - $lane_latency($clock)}]
    for {set pair 0} {$pair < $pair_count} {incr pair} {
      set added [pad_until [list lane_arrival $clock $pair] $lane_target $lane_branch_max_buffers \
        [list delay_pair $clock $pair]]
      puts [format "%s pair %d: %d delay buffers, pins at %.1f ps against a target of %.1f ps" $clock $pair \
        $added [lane_arrival $clock $pair] $lane_target]
    }
  }
  report_trunks "trees balanced"
  report_regions "trees balanced"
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
# Each pin takes the median shift of its region, or of its lane pair, rather than its own
# A single pin's shift follows the detours of one congested global route, which move with any
# buffer that the balancing adds (one leaf read 184 ps in one round and 66 ps in the next), while
# the shift of a whole local tree is steady.
proc shift_keys {} {
  global lane_pins
  set keys [dict create]
  foreach clock {clk ring_clk} {
    foreach pin [flop_clock_pins $clock] {
      dict set keys [get_full_name $pin] "$clock [region_of_pin $pin]"
    }
  }
  foreach key [array names lane_pins] {
    lassign [split $key ,] clock lane
    set pin [lindex [sta_pins [list $lane_pins($key)]] 0]
    dict set keys [get_full_name $pin] "$clock pair [expr {$lane / 2}]"
  }
  return $keys
}

for {set balance_pass 1} {$balance_pass <= $balance_routed_rounds} {incr balance_pass} {
  set routed [routed_arrivals]
  set shifts {}
  set key_shifts [dict create]
  set pin_keys [shift_keys]
  foreach pin [clock_sink_pins] {
    set name [get_full_name $pin]
    set shift [expr {[dict get $routed $name] - [get_property $pin arrival_max_rise]}]
    dict lappend key_shifts [dict get $pin_keys $name] $shift
    lappend shifts $shift
  }
  set key_medians [dict map {key values} $key_shifts {median $values}]
  dict for {name key} $pin_keys {
    dict set arrival_offsets $name [dict get $key_medians $key]
  }
  set shifts [lsort -real $shifts]
  puts [format "global routes, round %d: clock arrivals move by %.1f to %.1f ps, median %.1f ps" \
    $balance_pass [lindex $shifts 0] [lindex $shifts end] [median $shifts]]
  dict for {key median} $key_medians {
    puts [format "  %s: %.1f ps" $key $median]
  }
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
