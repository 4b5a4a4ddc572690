# Top trunks and branch heads

# Find the lanes and the spine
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

# Region of a top sink by its place along the strip
# Each station sits in the spine beside its pair and in the gap east of it, the port registers
# west of the first lane column and the output stages east of the last.
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set column_west($pair) [[$lane_inst([expr {2 * $pair}]) getBBox] xMin]
}
set last_column_east [[$lane_inst([expr {$lane_count - 2}]) getBBox] xMax]

proc strip_region {x} {
  global pair_count column_west last_column_east
  if {$x < $column_west(0)} {
    return west
  }
  if {$x > $last_column_east} {
    return east
  }
  set region station0
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    if {$x >= $column_west($pair)} {
      set region station$pair
    }
  }
  return $region
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

# Name of the buffer that drives a set of loads after insert_buffer, which may add a number
proc load_driver {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}

# Tap a trunk from the lanes of a list of pairs, nearest first
# Each pair's tap drives the clock pins of both its lanes, so that the pair shares one arrival,
# and a trunk buffer beside it carries the clock on to the pairs further out.
proc build_trunk {clock pairs} {
  global lane_pins tap_location_of tap_net trunk_buffer
  foreach pair $pairs {
    set even $lane_pins($clock,[expr {2 * $pair}])
    set odd $lane_pins($clock,[expr {2 * $pair + 1}])
    set tap_net($clock,station$pair) [$even getNet]
    insert_buffer -buffer_cell $trunk_buffer -load_pins [sta_pins [list $even $odd]] \
      -location $tap_location_of($clock,$pair) -buffer_name ${clock}_tap_$pair -net_name ${clock}_tap_$pair
    set further {}
    foreach next [lrange $pairs [expr {[lsearch $pairs $pair] + 1}] end] {
      lappend further $lane_pins($clock,[expr {2 * $next}]) $lane_pins($clock,[expr {2 * $next + 1}])
    }
    if {[llength $further]} {
      insert_buffer -buffer_cell $trunk_buffer -load_pins [sta_pins $further] \
        -location $tap_location_of($clock,$pair) -buffer_name ${clock}_trunk_$pair -net_name ${clock}_trunk_$pair
    }
  }
}

# Build the trunks of each clock from the middle of the strip
# A trunk from the west end along the spine put the last pair 300 ps after the first, and every
# region had to wait for it, so that neighbouring stations shared little of their tree. Fed from
# the middle, the pairs and regions sit at most two taps from the centre and need little delay.
set branch_heads [dict create]
set die [$block getDieArea]
foreach {clock mux} {clk u_core_clock_mux ring_clk u_ring_clock_mux} {
  set mux_loads [lmap iterm [[[[$block findInst $mux.u_cell] findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {continue}
    $iterm getInst
  }]
  if {[llength $mux_loads] != 1} {
    error "the $clock mux drives [llength $mux_loads] cells, expected its output buffer"
  }
  set muxes($clock) [lindex $mux_loads 0]
  set roots($clock) [[$muxes($clock) findITerm Y] getNet]
  set root $roots($clock)

  # Sort the top's own sinks into regions before the lanes join the root
  set region_loads [dict create]
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend region_loads [strip_region $x] $iterm
  }
  dict for {region loads} $region_loads {
    puts "$clock $region: [llength $loads] sinks on the root"
  }

  # Place the taps on the spine beside each pair's clock pins
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    lassign [$lane_pins($clock,[expr {2 * $pair}]) getAvgXY] found pin_x pin_y
    set tap_location_of($clock,$pair) [list [expr {double($pin_x) / $dbu}] $spine_y]
    set tap_location_of($clock,station$pair) $tap_location_of($clock,$pair)
  }
  set east_first [expr {$pair_count / 2}]
  set center_x [expr {([lindex $tap_location_of($clock,[expr {$east_first - 1}]) 0] + \
    [lindex $tap_location_of($clock,$east_first) 0]) / 2}]
  set tap_location_of($clock,west) [list [expr {double($column_west(0)) / 2 / $dbu}] $spine_y]
  set tap_location_of($clock,east) [list [expr {double($last_column_east + [$die xMax]) / 2 / $dbu}] $spine_y]

  # Carry the clock to the middle, then tap a trunk each way
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    $lane_pins($clock,$lane) connect $root
  }
  estimate_parasitics -placement
  set loads [sta_pins [lmap lane [lsort -integer [array names lane_inst]] {set lane_pins($clock,$lane)}]]
  insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [list $center_x $spine_y] \
    -buffer_name ${clock}_trunk_center -net_name ${clock}_trunk_center
  set east_pairs {}
  for {set pair $east_first} {$pair < $pair_count} {incr pair} {
    lappend east_pairs $pair
  }
  set west_pairs {}
  for {set pair [expr {$east_first - 1}]} {$pair >= 0} {incr pair -1} {
    lappend west_pairs $pair
  }
  build_trunk $clock $east_pairs
  build_trunk $clock $west_pairs
  set tap_net($clock,west) $tap_net($clock,station0)
  set tap_net($clock,east) $tap_net($clock,station[expr {$pair_count - 1}])

  # Hang each region's sinks on a head beside its trunk tap
  # The tree builder then builds one local tree under each head, and the balancing delay of a
  # region goes in front of its head, where every flop of the region shares it.
  dict for {region iterms} $region_loads {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap_net($clock,$region)
    }
    insert_buffer -buffer_cell $branch_head_buffer -load_pins [sta_pins $iterms] \
      -location $tap_location_of($clock,$region) -buffer_name ${clock}_branch_$region \
      -net_name ${clock}_branch_$region
    dict set branch_heads $clock $region [[load_driver [lindex $iterms 0]] getName]
  }
  estimate_parasitics -placement
}
puts "Branch heads: $branch_heads"
