# Scan chain stitching

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/platform.tcl
file mkdir $build/reports

read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set max_chain_length 300

# Load timing, so that the nets that stitching lengthens can be repaired
read_corners
read_sdc constraints/$design/flow.sdc
set_flow_wire_rc
set_routing_layers -signal $routing_layers -clock $routing_layers
set dont_use_masters {}
foreach pattern $dont_use_cells {
  lappend dont_use_masters {*}[get_lib_cells */$pattern]
}
set_dont_use $dont_use_masters

proc report_violations {name} {
  puts "== $name"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
}

estimate_parasitics -placement
report_violations "before stitching"

# Read the chain counts from the package
set package [read [open rtl/sma_pkg.sv]]
foreach name {LANE_COUNT LANE_SCAN_CHAINS TOP_SCAN_CHAINS} {
  if {![regexp "localparam int $name = (\\d+);" $package -> value]} {
    error "$name not found in rtl/sma_pkg.sv"
  }
  set package_value($name) $value
}

# Pick the scan ports of this level
# At the top the lanes' bits are wired through the lane instances in the RTL, so only the
# top's own bits, which follow the lanes', are stitched here.
if {$level eq "lane"} {
  set first_port 0
  set port_count $package_value(LANE_SCAN_CHAINS)
} else {
  set first_port [expr {$package_value(LANE_COUNT) * $package_value(LANE_SCAN_CHAINS)}]
  set port_count $package_value(TOP_SCAN_CHAINS)
}
set ports {}
for {set bit $first_port} {$bit < $first_port + $port_count} {incr bit} {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port bit $bit not found"
  }
  lappend ports $bit
}
puts "$level: stitching onto scan ports $first_port to [expr {$first_port + $port_count - 1}]"

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Follow a net back through buffers, inverters, clock gates and the functional leg of a
# clock mux to the input port that drives it
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^ICG} {set pin CLK}
      {^(BUF|INV|HB|CKINV)} {set pin A}
      {^AO22} {set pin A1}
      default {return ""}
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

# Collect the scan flops by clock domain
# A clock gate's registers belong to the clock that feeds the gate.
set domain_of_port {clk core ring_clk ring}
set clock_cache [dict create]
set flops [dict create core {} ring {}]
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $master]} {
    lappend unscanned [$inst getName]
    continue
  }
  if {![regexp {^SDFH} $master]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set key [$clock_net getName]
  if {![dict exists $clock_cache $key]} {
    dict set clock_cache $key [source_port $clock_net]
  }
  set port [dict get $clock_cache $key]
  if {![dict exists $domain_of_port $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which is neither clk nor ring_clk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops [dict get $domain_of_port $port] [list $inst $x $y]
}
if {[llength $unscanned]} {
  error "[llength $unscanned] flops have no scan twin, for example [lrange $unscanned 0 4]"
}
foreach domain {core ring} {
  puts "$domain domain: [llength [dict get $flops $domain]] scan flops"
}

# Share the ports between the domains
# The ring chains keep fixed ports, because the timing constraints give each scan port the
# clock of its chain by port index. The core chains take every other port.
if {$level eq "lane"} {
  set ring_ports {1}
} else {
  set ring_ports {212}
}
set core_ports {}
foreach bit $ports {
  if {$bit ni $ring_ports} {
    lappend core_ports $bit
  }
}
if {[llength $core_ports] + [llength $ring_ports] != $port_count} {
  error "ring scan ports $ring_ports are not all ports of this level"
}
set ring_count [llength [dict get $flops ring]]
set core_count [llength [dict get $flops core]]
if {$ring_count == 0 || $ring_count > [llength $ring_ports] * $max_chain_length} {
  error "$ring_count ring flops do not fit the ring chains on ports $ring_ports"
}
if {$core_count > [llength $core_ports] * $max_chain_length} {
  error "$core_count core flops do not fit the [llength $core_ports] core ports"
}
set chains_of [dict create core [expr {min([llength $core_ports], $core_count)}] \
  ring [llength $ring_ports]]
set ports_of [dict create core $core_ports ring $ring_ports]
puts "ring chains on scan ports $ring_ports"

# Cut a group of flops into balanced clusters, halving across the longer side each time
proc bisect {members count} {
  if {$count <= 1} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set lower_count [expr {$count / 2}]
  set split [expr {int(round(double([llength $members]) * $lower_count / $count))}]
  return [concat [bisect [lrange $sorted 0 $split-1] $lower_count] \
    [bisect [lrange $sorted $split end] [expr {$count - $lower_count}]]]
}

set clusters {}
foreach domain {core ring} {
  set chains [dict get $chains_of $domain]
  if {$chains == 0} {
    continue
  }
  foreach members [bisect [dict get $flops $domain] $chains] {
    lappend clusters [list $domain $members]
  }
}

# Pair clusters with the ports of their domain, cheapest first
# A chain enters its cluster on the west side. It leaves on the east side, or turns back and
# leaves on the west side where the scan output is nearer that side (the top's ports are all
# at the west end). The cost is the wire from scan_in to the entry plus that from the exit to
# scan_out. Distances are taken in the lane's own frame, and an MX copy keeps them.
set pairs {}
set index 0
foreach cluster $clusters {
  set members [lindex $cluster 1]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  foreach bit [dict get $ports_of [lindex $cluster 0]] {
    lassign [pin_center [$block findBTerm "scan_in\[$bit\]"]] in_x in_y
    lassign [pin_center [$block findBTerm "scan_out\[$bit\]"]] out_x out_y
    set turns [expr {abs($out_x - $west) < abs($out_x - $east)}]
    set exit [expr {$turns ? $west : $east}]
    set cost [expr {abs($in_x - $west) + abs($in_y - $middle) + abs($out_x - $exit) + abs($out_y - $middle)}]
    lappend pairs [list $cost $index $bit $turns]
  }
  incr index
}
set port_of [dict create]
set turns_of [dict create]
set taken [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair cost index bit turns
  if {[dict exists $port_of $index] || [dict exists $taken $bit]} {
    continue
  }
  dict set port_of $index $bit
  dict set turns_of $index $turns
  dict set taken $bit 1
}

# Order each cluster as a serpentine of columns from west to east
# A column width of sqrt(2A/n) makes the step along a column about as long as the step across it.
proc serpentine {members start_high} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set west [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column_width [expr {max(1.0, sqrt(2.0 * $width * $height / [llength $members]))}]
  set columns [dict create]
  foreach member $members {
    dict lappend columns [expr {int(([lindex $member 1] - $west) / $column_width)}] $member
  }
  set order {}
  set downward $start_high
  foreach column [lsort -integer [dict keys $columns]] {
    if {$downward} {
      lappend order {*}[lsort -integer -decreasing -index 2 [dict get $columns $column]]
    } else {
      lappend order {*}[lsort -integer -index 2 [dict get $columns $column]]
    }
    set downward [expr {!$downward}]
  }
  return $order
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Make a port's net, creating it when the port has none
proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Order every cluster
set order_of [dict create]
dict for {index bit} $port_of {
  set members [lindex $clusters $index 1]
  lassign [pin_center [$block findBTerm "scan_in\[$bit\]"]] in_x in_y
  set ys [lmap member $members {lindex $member 2}]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {[dict get $turns_of $index]} {
    set sorted [lsort -integer -index 2 $members]
    set half [expr {[llength $sorted] / 2}]
    set lower [lrange $sorted 0 $half-1]
    set upper [lrange $sorted $half end]
    if {$in_y > $middle} {
      set order [concat [serpentine $upper 1] [lreverse [serpentine $lower 1]]]
    } else {
      set order [concat [serpentine $lower 0] [lreverse [serpentine $upper 0]]]
    }
  } else {
    set order [serpentine $members [expr {$in_y > $middle}]]
  }
  dict set order_of $index $order
}

# Take the flop of a domain nearest a point out of another chain, if it is nearer than limit
# Heads and tails stay put, and a tail is never a synchroniser's first stage.
proc borrow_flop {index point limit for_tail} {
  global order_of clusters
  set domain [lindex $clusters $index 0]
  set ends [dict create]
  foreach order [dict values $order_of] {
    dict set ends [lindex $order 0 0] 1
    dict set ends [lindex $order end 0] 1
  }
  set best ""
  set best_distance $limit
  dict for {other order} $order_of {
    if {$other == $index || [lindex $clusters $other 0] ne $domain} {
      continue
    }
    set position 0
    foreach member $order {
      set inst [lindex $member 0]
      set gap [distance $point [lrange $member 1 2]]
      if {$gap < $best_distance && ![dict exists $ends $inst] &&
          !($for_tail && [string match *first_stage* [$inst getName]])} {
        set best [list $other $position]
        set best_distance $gap
      }
      incr position
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best other position
  set order [dict get $order_of $other]
  dict set order_of $other [lreplace $order $position $position]
  return [lindex $order $position]
}

# Bring far chain ends next to their ports
# The top's ports are all at the west end, so a chain through the east end would otherwise
# start and end there. Its long hops then run between two flops, which have the whole period,
# and not through a port, whose budget is 40% of it.
set reach [expr {50 * $dbu}]
set borrowed 0
foreach index [dict keys $port_of] {
  set bit [dict get $port_of $index]
  set in_point [pin_center [$block findBTerm "scan_in\[$bit\]"]]
  set out_point [pin_center [$block findBTerm "scan_out\[$bit\]"]]
  set order [dict get $order_of $index]
  set head_gap [distance $in_point [lrange [lindex $order 0] 1 2]]
  if {$head_gap > $reach && [llength $order] < $max_chain_length} {
    set member [borrow_flop $index $in_point $head_gap 0]
    if {$member ne ""} {
      set order [linsert $order 0 $member]
      incr borrowed
    }
  }
  set tail_gap [distance $out_point [lrange [lindex $order end] 1 2]]
  if {$tail_gap > $reach && [llength $order] < $max_chain_length} {
    set member [borrow_flop $index $out_point $tail_gap 1]
    if {$member ne ""} {
      lappend order $member
      incr borrowed
    }
  }
  dict set order_of $index $order
}

# Stitch every chain
set scan_enable_port [$block findBTerm scan_en]
set added 0
set removed_ties 0
set moved_ends 0
set chain_rows {}
set order_rows {}
dict for {index bit} $port_of {
  set domain [lindex $clusters $index 0]
  set order [dict get $order_of $index]
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$bit\]"]

  # Keep a synchroniser's first stage off the tail, because the crossings check fails a chain
  # that ends there. The nearest other flop takes its place at the end.
  if {[string match *first_stage* [[lindex $order end 0] getName]]} {
    for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
      if {![string match *first_stage* [[lindex $order $position 0] getName]]} {
        break
      }
    }
    if {$position < 0} {
      error "chain on scan port $bit holds only synchroniser first stages"
    }
    set tail [lindex $order $position]
    set order [linsert [lreplace $order $position $position] end $tail]
    incr moved_ends
  }

  # Join the scan input to the head
  set net [port_net $block $in_port]
  if {[llength [$net getITerms]] > 0} {
    error "scan_in\[$bit\] already has loads"
  }
  set previous [pin_center $in_port]
  set wire 0
  set position 0
  foreach member $order {
    lassign $member inst x y
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set wire [expr {$wire + [distance $previous [list $x $y]]}]
    set previous [list $x $y]
    incr position
    lappend order_rows [format "%-5d %-6s %5d %s" $bit $domain $position [$inst getName]]

    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $qn connect $net
    }
  }

  # Find what drives the scan output, through the port buffer
  set out_net [port_net $block $out_port]
  set driver [net_driver $out_net]
  set port_buffer "NULL"
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
    set driver [net_driver [[$port_buffer findITerm A] getNet]]
  }

  # Remove the tie that held the output low
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![regexp {^TIE} [[$tie getMaster] getName]]} {
      error "scan_out\[$bit\] is driven by [$tie getName], not by a tie cell"
    }
    set tie_net [$driver getNet]
    odb::dbInst_destroy $tie
    if {$port_buffer ne "NULL"} {
      [$port_buffer findITerm A] disconnect
      odb::dbNet_destroy $tie_net
    }
    incr removed_ties
  }

  # Join the tail to the scan output
  # An output net with no buffer gets one, so that the tail's own net stays inside the block.
  if {$port_buffer eq "NULL"} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set port_buffer [odb::dbInst_create $block $master "scan_out_buffer_$bit"]
    $port_buffer setLocation [lindex $previous 0] [lindex $previous 1]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm Y] connect $out_net
    incr added
  } elseif {[[$port_buffer findITerm A] getNet] ne "NULL"} {
    [$port_buffer findITerm A] disconnect
  }
  [$port_buffer findITerm A] connect $net
  lassign [pin_center $out_port] out_x out_y
  set wire [expr {$wire + [distance $previous [list $out_x $out_y]]}]

  # Each SDFH passes its scan input on inverted, so a chain of odd length inverts
  set length [llength $order]
  set inverts [expr {$length % 2 ? "yes" : "no"}]
  lappend chain_rows [list $bit $domain $length $inverts [expr {$wire / $dbu}] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# Check that every scan enable comes from scan_en
# The swap at placement put SE on scan_en, and repair may have buffered it since.
set open_enables 0
set enable_cache [dict create]
foreach domain {core ring} {
  foreach member [dict get $flops $domain] {
    set inst [lindex $member 0]
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL"} {
      $se connect [port_net $block $scan_enable_port]
      incr open_enables
      continue
    }
    if {![dict exists $enable_cache [$net getName]]} {
      dict set enable_cache [$net getName] [source_port $net]
    }
    if {[dict get $enable_cache [$net getName]] ne "scan_en"} {
      error "SE of [$inst getName] is not driven from scan_en"
    }
  }
}
puts "$open_enables open SE pins joined to scan_en"

# Repair the nets that stitching lengthened
# A chain tail carries its functional load and the wire to scan_out, and at the top the hops
# to and from the east end cross the strip.
estimate_parasitics -placement
report_violations "after stitching"
set cells_before [llength [$block getInsts]]
repair_design_flow
incr added [expr {[llength [$block getInsts]] - $cells_before}]

# Legalize what was added, and join supplies
if {$added > 0} {
  detailed_placement
  check_placement -verbose
}
global_connect
estimate_parasitics -placement
report_violations "after repair"

# Write the chain report
set unused {}
foreach bit $ports {
  if {![dict exists $taken $bit]} {
    lappend unused $bit
  }
}
set report [open $build/reports/scan_chains.txt w]
puts $report "# Scan chains of $::env(LEVEL), generated by flow/scan_stitch.tcl from $build/place.odb"
puts $report "# wire_um is the Manhattan length from scan_in through every flop to scan_out."
puts $report [format "%-5s %-6s %6s %-7s %8s  %s" chain domain length inverts wire_um "first_flop last_flop"]
set longest 0
set total 0
foreach row [lsort -integer -index 0 $chain_rows] {
  lassign $row bit domain length inverts wire first last
  puts $report [format "%-5d %-6s %6d %-7s %8.1f  %s %s" $bit $domain $length $inverts $wire $first $last]
  set longest [expr {max($longest, $length)}]
  incr total $length
}
foreach bit $unused {
  puts $report [format "%-5d %-6s %6d %-7s %8s  %s" $bit none 0 no - "unused: scan_in open, scan_out tied low"]
}
puts $report "# chains [llength $chain_rows], flops $total, longest $longest, limit $max_chain_length"
foreach domain {core ring} {
  puts $report "# $domain chains [dict get $chains_of $domain], flops [llength [dict get $flops $domain]]"
}
puts $report "# flops moved to a far chain's end from another chain: $borrowed"
puts $report "# synchroniser first stages moved off a chain end: $moved_ends"
close $report

set order_file [open $build/reports/scan_order.txt w]
puts $order_file "# Scan order of $::env(LEVEL), generated by flow/scan_stitch.tcl; position 1 is next to scan_in"
puts $order_file [format "%-5s %-6s %5s %s" chain domain position flop]
puts $order_file [join $order_rows "\n"]
close $order_file

puts "Stitched [llength $chain_rows] chains of $total flops, longest $longest"
puts "Moved $borrowed flops to a far chain's end, and $moved_ends synchroniser stages off a chain end"
puts "Removed $removed_ties tie cells and added $added cells"
if {$longest > $max_chain_length} {
  error "a chain holds $longest flops, over the limit of $max_chain_length"
}

write_db $build/scan.odb
