# Timing ECO on the routed database

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/settings_${level}_route.tcl
source flow/settings_${level}_eco.tcl
source flow/platform.tcl
file mkdir $build/reports

read_db $build/route.odb

# A level whose repair is done before its detailed route may pass its routed database through
if {[info exists eco_pass_through] && $eco_pass_through} {
  puts "ECO passed through: eco_pass_through is 1"
  write_db $build/eco.odb
  exit
}
read_corners
set block [ord::get_db_block]
set_flow_wire_rc
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set dont_use_masters {}
foreach pattern $dont_use_cells {
  lappend dont_use_masters {*}[get_lib_cells */$pattern]
}
set_dont_use $dont_use_masters
# The hold delay cells stay out of the slew and setup repairs, and are allowed only for hold.
# With them allowed, the top ECO of commit f27c884 made 92 of its 93 slew repeaters HB1xp67, which
# after routing drove 24.7 to 44.0 fF against 23.04 fF and put 1.1 ns edges on the setup paths.

# Time the routed wires with sign-off's own parasitics
# Never extract in this session. Extraction alters the routed wires, after which the router met
# 768,412 markers in its first pass and crashed. Sign-off's files also carry its via resistance.
set parasitics [file dirname $build]/signoff/$design/parasitics
if {[info exists ::env(ECO_PARASITICS)]} {
  set parasitics $::env(ECO_PARASITICS)
}
proc eco_read_parasitics {} {
  global parasitics
  foreach {corner file} {slow SS fast FF} {
    if {![file exists $parasitics/$file.spef]} {
      error "$parasitics/$file.spef is missing, run the lane's sign-off on the routed lane first"
    }
    read_spef -corner $corner $parasitics/$file.spef
  }
}
eco_read_parasitics

# Where the level's ECO settings ask for it (eco_estimate_new_nets), the repairs time the nets
# that the ECO makes on a placement estimate (flow/eco_estimate.tcl)
set eco_estimate [expr {[info exists eco_estimate_new_nets] && $eco_estimate_new_nets}]
if {$eco_estimate} {
  source flow/eco_estimate.tcl
}
set ::clock_tree_built 1
set ::eco_crossing_hold 1
read_sdc constraints/$design/eco.sdc
set_propagated_clock [all_clocks]
report_stage "routed"
report_corner_slack

# Record every net's pins and every cell's place, to find the nets that the edits touch
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

remove_fillers
set pins_before [net_pins $block]
set places_before [cell_places $block]
global_route -start_incremental -congestion_iterations $global_route_iterations -allow_congestion
set dbu [$block getDbUnitsPerMicron]

# Clock the first flop of each ring scan chain from the ring delay chain
# That flop takes its scan input from a port timed at the mean clock arrival, but it stands
# beside the ring clock port and hangs on a ring leaf about 90 um away, so it is clocked late
# and with a slow edge. A buffer of its own on the delay chain beside it clocks it about 140 ps
# earlier at SS, well within the skew that the ring ports allow.
# The top clocks its ring chains from a tree of its own, so this is the lane's alone.
if {$level eq "lane"} {
  set ring_scan_advance_ps 140
  set ring_chain {}
  set net [[$block findBTerm ring_clk] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    set net [[$buffer findITerm Y] getNet]
    lappend ring_chain [list $net [get_property [sta::find_pin [$buffer getName]/Y] arrival_max_rise]]
  }

  set clock_master [[ord::get_db] findMaster $clock_root_buffer]
  set ring_scan_flops 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set flop [$iterm getInst]
      if {[$flop findITerm CLK] eq "NULL"} {
        continue
      }
      set clock_pin [sta::find_pin [$flop getName]/CLK]
      if {[get_name [get_property $clock_pin clocks]] ne "ring_clk"} {
        continue
      }
      set arrival [get_property $clock_pin arrival_max_rise]
      set tap ""
      foreach entry $ring_chain {
        lassign $entry chain_net chain_arrival
        if {$chain_arrival <= $arrival - $ring_scan_advance_ps} {
          set tap $chain_net
        }
      }
      if {$tap eq ""} {
        puts "Left [$flop getName], with no tap on the ring delay chain $ring_scan_advance_ps ps ahead"
        continue
      }
      # Name the buffer apart from its net, because SPEF maps both kinds of name in one table.
      set buffer [odb::dbInst_create $block $clock_master eco_ring_scan_buffer_$ring_scan_flops]
      $buffer setLocation {*}[$flop getLocation]
      $buffer setPlacementStatus PLACED
      set clock_net [odb::dbNet_create $block eco_ring_scan_clock_$ring_scan_flops]
      $clock_net setSigType CLOCK
      [$buffer findITerm A] connect $tap
      [$buffer findITerm Y] connect $clock_net
      set clock_iterm [$flop findITerm CLK]
      $clock_iterm disconnect
      $clock_iterm connect $clock_net
      puts [format "Clocked %s from %s, %.1f ps ahead" [$flop getName] [$tap getName] \
        [expr {$arrival - [get_property [sta::find_pin [$flop getName]/CLK] arrival_max_rise]}]]
      incr ring_scan_flops
    }
  }
}

# Strengthen the clock leaves whose sinks see slow edges
# Sign-off holds clock pins to 60 ps at TT. The limit is applied here at SS, which reads 5 to 15%
# slower on these wires, less a margin for the wires that the ECO reroutes (eco_clock_slew_ps).
# Leaves on BUFx8 are resized first. A sink still over the limit then gets a buffer beside it,
# since a far sink's edge is set by its wire, which a larger driver hardly helps (a lane pin read
# 64.3 ps at TT behind a resized leaf). SRAM clock pins are left to their own balanced tree: a
# buffer put in front of one delayed its clock by 53 ps and broke hold at the SRAM's inputs.
proc slow_clock_sinks {limit_ps} {
  set slow_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $limit_ps} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      dict lappend slow_sinks [get_full_name $driver] $pin
    }
  }
  return $slow_sinks
}

dict for {driver sinks} [slow_clock_sinks $eco_clock_slew_ps] {
  set instance [[sta::find_pin $driver] instance]
  if {[regexp {^BUFx8_} [get_property $instance ref_name]]} {
    replace_cell $instance $clock_root_buffer
    puts "Resized $driver for [llength $sinks] clock pins"
  }
}
dict for {driver sinks} [slow_clock_sinks $eco_clock_slew_ps] {
  set instance [[sta::find_pin $driver] instance]
  set master [get_property $instance ref_name]
  if {![regexp {^BUF} $master]} {
    puts "Left [llength $sinks] clock pins of $driver ($master)"
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[sta::sta_to_db_pin $sink] getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $sinks]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins $sinks \
    -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
    -buffer_name eco_clock_leaf -net_name eco_clock_leaf
  puts "Buffered $count clock pins of $driver"
}

# Buffer every input port that meets logic directly
# Scan inputs are joined to their chain's first flop after placement, so the port buffering of
# the placement stage never saw them.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  lassign [[lindex $loads 0] getAvgXY] found x y
  regsub -all {[][]} [$bterm getName] _ name
  insert_buffer -buffer_cell $port_buffer -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_port_$name -net_name eco_port_$name
  incr port_buffers
}
puts "Buffered $port_buffers input ports"

# Swap the clock gates whose enables are within the setup margin to SLVT
# The gates sit high in the tree, so their enables get little time, and the RVT gate's setup
# time of about 73 ps at SS is the largest term that repair cannot touch.
proc swap_slow_clock_gates {} {
  global eco_setup_margin_ps
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $eco_setup_margin_ps] {
    set pin [$path_end pin]
    set instance [$pin instance]
    set master [get_property $instance ref_name]
    if {[get_name [$pin port]] eq "ENA" && [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL faster]} {
      replace_cell $instance $faster
      puts "Swapped [get_full_name $instance] from $master to $faster"
    }
  }
}

# Repair slew, setup and hold on sign-off's parasitics
# The new and rerouted nets have no parasitics here, so every repair keeps a margin.
# With the estimate (flow/eco_estimate.tcl) the clock gates are swapped on the routed timing
# before it is put in, since a cell swapped in place once it is on stops the next repair
# (EST-0104), and the drivers that the slew repair leaves over the limit are buffered after it.
set eco_slew_margin_percent 5
if {$eco_estimate} {
  swap_slow_clock_gates
  eco_estimate_parasitics
}
repair_design_flow -slew_margin $eco_slew_margin_percent
if {$eco_estimate} {
  eco_buffer_slew_drivers
} else {
  swap_slow_clock_gates
}
# The top's setup repair stops after a fixed number of moves, like its repair after the tree
set repair_limit {}
if {[info exists eco_repair_iterations]} {
  set repair_limit [list -max_iterations $eco_repair_iterations -skip_last_gasp]
}
# With the estimate, the setup repair keeps every buffer. On the routed top of the build of commit
# bdac084 it stopped on GRT-0703 (an error of the incremental global route) in its first move, with
# buffer removal first in its sequence; without buffer removal it ran, and took the ECO's reading
# from -78.3 to +5.1 ps at SS.
if {$eco_estimate} {
  lappend repair_limit -skip_buffer_removal
}
if {[info exists eco_repair_iterations] && $eco_repair_iterations == 0} {
  puts "Setup repair skipped: eco_repair_iterations is 0"
} else {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes 10 -repair_tns 100 {*}$repair_limit
}

# Hold delay cells come from flow/platform.tcl
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_delay_rounds 3

# Delay each hold endpoint on its own pin first where its setup slack allows
# Hold repair buffers a driver for all of its hold loads and weighs that against their setup slack
# at FF, not against the buffer's delay at SS. On the lane a shared HB4 (111 ps at SS) then landed
# on a data-store write path, which sign-off read at -0.7 ps. A cell at the pin delays only that
# endpoint. Each cell goes beside its pin and is kept in the largest size whose endpoint keeps
# eco_hold_pin_setup_margin_ps at SS, or removed, and hold repair takes what is left.
# SRAM pins are left to hold repair: an HB1 legalized away from a write-data pin drove 5.3 fF and
# took 75 ps at SS in sign-off (-0.3 ps setup), where the ECO, without the new wire, had left 15.
if {[info exists eco_hold_pin_setup_margin_ps]} {
  set refused [dict create]
  set pin_cells [dict create]
  for {set round 1} {$round <= $hold_delay_rounds} {incr round} {
    set hold_pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $eco_hold_margin_ps] {
      set pin [$path_end pin]
      if {![dict exists $refused [get_full_name $pin]] && ![[sta::sta_to_db_inst [$pin instance]] isBlock]} {
        lappend hold_pins $pin
      }
    }
    set delayed 0
    foreach pin $hold_pins {
      set lacking [expr {$eco_hold_margin_ps - [get_property $pin slack_min]}]
      set setup_slack [get_property $pin slack_max]
      set pin_name [get_full_name $pin]
      set cells_before [expr {[dict exists $pin_cells $pin_name] ? [dict get $pin_cells $pin_name] : 0}]
      set pin_margin [expr {$eco_hold_pin_setup_margin_ps * ($cells_before + 1)}]
      set sizes {}
      foreach {cell fast_delay slow_delay} $hold_delay_cells {
        if {$setup_slack - $slow_delay < $pin_margin} {
          break
        }
        set sizes [linsert $sizes 0 $cell]
        if {$fast_delay >= $lacking} {
          break
        }
      }
      if {$lacking <= 0 || ![llength $sizes]} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {$eco_estimate} {
        set kept [eco_delay_pin $pin $sizes $pin_margin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      } else {
        insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_hold_pin -net_name eco_hold_pin
        set cell_instance [[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] instance]
        set kept 0
        foreach cell $sizes {
          replace_cell $cell_instance $cell
          if {[get_property $pin slack_max] >= $pin_margin} {
            set kept 1
            break
          }
        }
        if {!$kept} {
          remove_buffers [get_full_name $cell_instance]
        }
      }
      if {$kept} {
        incr delayed
        dict set pin_cells $pin_name [expr {$cells_before + 1}]
      } else {
        dict set refused [get_full_name $pin] 1
      }
    }
    puts "Hold pin round $round: $delayed of [llength $hold_pins] pins within the margin delayed,\
      [dict size $refused] left to hold repair"
    if {$delayed == 0} {
      break
    }
  }
}

set hold_buffer_percent 5
if {[info exists eco_hold_buffer_percent]} {
  set hold_buffer_percent $eco_hold_buffer_percent
}
repair_hold_within $eco_hold_margin_ps $hold_buffer_percent

# Delay the data pins that hold repair left
# Hold repair can stop (RSZ-0064) on endpoints whose own setup slack would still take a delay,
# since it buffers a driver for all of its hold loads at once. Each such pin gets a delay cell of
# its own, the smallest that covers what it lacks at FF, where its setup slack takes that cell's
# delay at SS.
for {set round 1} {$round <= $hold_delay_rounds} {incr round} {
  set hold_pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $eco_hold_margin_ps] {
    lappend hold_pins [$path_end pin]
  }
  set delayed 0
  foreach pin $hold_pins {
    set lacking [expr {$eco_hold_margin_ps - [get_property $pin slack_min]}]
    set setup_slack [get_property $pin slack_max]
    set chosen ""
    foreach {cell fast_delay slow_delay} $hold_delay_cells {
      if {$setup_slack - $slow_delay < $eco_setup_margin_ps} {
        break
      }
      set chosen $cell
      if {$fast_delay >= $lacking} {
        break
      }
    }
    if {$lacking <= 0 || $chosen eq ""} {
      continue
    }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell $chosen -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_delay -net_name eco_hold_delay
    incr delayed
  }
  puts "Hold delay round $round: $delayed of [llength $hold_pins] pins within the margin delayed"
  if {$delayed == 0} {
    break
  }
}
report_stage "repair"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Legalize the new and resized cells alone
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# Keep free sites beside the delay cells
# On the lane of commit 288459f the router left 62 violations, most of them M2 shorts and
# end-of-line keep-outs between the nets of new delay cells and their neighbours' pins.
# Padding by master would also apply to the locked delay cells of earlier stages, which then fail
# the legalizer's padding check, so only the unlocked ones get it.
if {[info exists eco_delay_cell_padding_sites]} {
  set delay_masters [lmap {cell fast slow} $hold_delay_cells {set cell}]
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" && [[$inst getMaster] getName] in $delay_masters} {
      lappend padded [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $padded] \
    -left $eco_delay_cell_padding_sites -right $eco_delay_cell_padding_sites
  puts "Padded [llength $padded] delay cells by $eco_delay_cell_padding_sites sites"
}
# Keep the edit's cells clear of the instances whose pins the router found no access to in an
# earlier run of this stage (route_in_detail): a placement blockage covers each, grown on every
# side by a row and a half, while the edit is legalized. The file holds one line for each stop.
# An instance that has stopped two runs or more also has the wires of all its nets destroyed
# before the detailed route (eco_access_nets below), since keeping the edit clear of it did not
# help: the top of commit deca3e9 stopped on the same pin with the edit kept 1.5 to 7.5 rows away.
set access_failures $build/eco_access_failures.txt
set keep_clear [dict create]
if {[file exists $access_failures]} {
  set channel [open $access_failures]
  foreach name [split [string trim [read $channel]] "\n"] {
    dict incr keep_clear $name
  }
  close $channel
}
set keep_clear_blockages {}
set eco_access_nets {}
foreach name [lsort [dict keys $keep_clear]] {
  set stops [dict get $keep_clear $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_access_failures.txt names $name, which the routed database does not hold"
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  set box [$inst getBBox]
  set reach [expr {([$box yMax] - [$box yMin]) * 3 / 2}]
  lappend keep_clear_blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] \
    [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  puts "Keeping the edit's cells clear of $name by 1.5 rows, after $stops stops on it"
  if {$stops >= 2} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend eco_access_nets [$net getName]
      }
    }
  }
}
detailed_placement
foreach blockage $keep_clear_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Find every net whose pins changed or whose cells moved or changed size
set places_after [cell_places $block]
set pins_after [net_pins $block]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
set changed_cells {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    set inst [$block findInst $name]
    lappend changed_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
}
set touched [lsort -unique $touched]

# Reroute them globally
proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

destroy_wires $block $touched
puts "Rerouting [llength $touched] nets"
# Like the route stage's repair, the incremental route takes the stage's rounds and may overflow.
# Without them it may take up to 50 rounds; at the top that call ran about 95 minutes for 9,720 nets.
global_route -end_incremental -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $build/reports/congestion_eco.rpt

# Hold every other routed net as fixed shapes while the detailed router works
# The detailed router takes no regular net's wires as fixed and routes every net that has a guide
# anew, so its first iteration repeats the whole route. That is cheap in the lane but takes most
# of two hours at the top, which holds its routes (eco_hold_routes). A net made special meanwhile,
# with its wires copied into special wires, its own wire set aside and its guides dropped, stays
# as it was. A net with a wire on M1 to M3 over a new, moved or resized cell is rerouted instead,
# because that wire can block the cell's pins. Clock nets stay held, so that the tree keeps its
# skew.
proc over_cells {cells bucket x0 y0 x1 y1} {
  for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
    for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
      if {![dict exists $cells $column,$row]} {
        continue
      }
      foreach box [dict get $cells $column,$row] {
        lassign $box cell_x0 cell_y0 cell_x1 cell_y1
        if {$x0 < $cell_x1 && $x1 > $cell_x0 && $y0 < $cell_y1 && $y1 > $cell_y0} {
          return 1
        }
      }
    }
  }
  return 0
}

proc hold_nets {block names changed_cells} {
  set skip [dict create]
  foreach name $names {
    dict set skip $name 1
  }
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {5 * $dbu}]
  set halo [expr {$dbu / 5}]
  set cells [dict create]
  foreach inst $changed_cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
      for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
        dict lappend cells $column,$row [list $x0 $y0 $x1 $y1]
      }
    }
  }

  set held {}
  set released {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set shapes {}
    set blocking 0
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
          lappend shapes [list $via {*}[$shape getViaXY]]
        } else {
          set layer [$shape getTechLayer]
          set level [$layer getRoutingLevel]
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {$level <= 3 && !$clock && [over_cells $cells $bucket [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          set blocking 1
          break
        }
      }
      if {$blocking} {
        break
      }
    }
    if {$blocking} {
      odb::dbWire_destroy $wire
      lappend released [$net getName]
      continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $special_wire {*}$shape NONE
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  puts "Holding [llength $held] routed nets, rerouting [llength $released] more over changed cells"
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# Free held nets for rerouting, with their guides back
proc free_nets {held names} {
  set kept {}
  foreach entry $held {
    lassign $entry net wire guides
    if {[lsearch -exact $names [$net getName]] < 0} {
      lappend kept $entry
      continue
    }
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    odb::dbWire_destroy $wire
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
  }
  return $kept
}

proc read_violations {report} {
  set names {}
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^\s*violation type} $text]
    foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      foreach source $sources {
        if {[regsub {^net:} $source {} name]} {
          lappend names $name
        }
      }
    }
  }
  return [list $count [lsort -unique $names]]
}

# Route in detail, stopping the stage on a pin without access
# On the lane of commit 288459f the router stopped with DRT-1231 (a pin without an access point)
# on a flop's scan enable, in its third iteration, after the ECO had put delay cells in the rows
# above and below the flop. Routing again in the same session, with the net's wires destroyed,
# either stopped on the same pin or, with the stored access points dropped or the cells moved,
# ended with 57 to 66 violations, since the second route started from the first one's remains.
# The stage therefore records the instance that the router names in eco_access_failures.txt and
# exits with status 3, and flow/eco_attempts.sh runs it again from the routed database; the next
# run keeps its new and moved cells clear of every instance recorded, and routes anew the nets of
# an instance recorded twice. The router names the pin only in its log, so the log is copied into
# a string as it is written.
# Both stops examined (the lane's on u_pipeline.result[70], in the third iteration; the top's on a
# gather skid's entry_data[49], in the first) were on the scan enable of an SDFHx1 whose M2 shape
# reaches 5 nm (lane) and 11 nm (top) left of a boundary of the router's 570 nm routing cells
# (x = 41,040 and 498,750 nm), while the lane flop's stored access point lies 9 nm right of it.
# The route stage routed both flops, in the same places, without a stop.
proc route_in_detail {block report iterations failures_file} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  set failing {}
  foreach pattern {{No access point for (\S+)/(\S+)} {Pin (\S+)/(\S+) does not have access point}} {
    foreach {match inst_name pin_name} [regexp -all -inline $pattern $log] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst ne "NULL"} {
        lappend failing [$inst getName]
      }
    }
  }
  set failing [lsort -unique $failing]
  if {![llength $failing]} {
    error "DRT-1231 named no instance that this script can find: [regexp -all -inline -line {^.*DRT-1231.*$} $log]"
  }
  set channel [open $failures_file a]
  foreach name $failing {
    puts $channel $name
  }
  close $channel
  puts "DRT-1231 on [join $failing {, }]: recorded for the next run of the stage"
  exit 3
}

# Destroy the wires of the nets of every instance that has stopped two runs, keeping their guides,
# so that the router routes them anew. On the placed edit of the top of commit deca3e9, a detailed
# route that destroyed the wires of the five nets of the flop on which all six runs had stopped
# ended its first iteration with 8,469 markers and no pin without access, where every run had
# stopped in that iteration.
set eco_access_nets [lsort -unique $eco_access_nets]
destroy_wires $block $eco_access_nets
if {[llength $eco_access_nets]} {
  puts "Destroyed the wires of [llength $eco_access_nets] nets of instances that stopped two runs or more"
}

# Keep the placed and globally routed edit for inspection of a failed detailed route
write_db $build/eco_placed.odb

set held_nets {}
if {$eco_hold_routes} {
  set held_nets [hold_nets $block $touched $changed_cells]
}
set drc_report $build/reports/eco_drc.rpt
route_in_detail $block $drc_report $detail_route_iterations $access_failures
lassign [read_violations $drc_report] drc_count violation_nets

# Route once more with the held nets that take part in a violation freed
# The router cannot move a held net, so a violation against one stays to the last iteration.
if {$drc_count > 0} {
  set held_names [lmap entry $held_nets {[lindex $entry 0] getName}]
  set freed {}
  foreach name $violation_nets {
    if {[lsearch -exact $held_names $name] >= 0} {
      lappend freed $name
    }
  }
  puts "ECO detailed route violations: $drc_count, freeing [llength $freed] held nets: $freed"
  if {[llength $freed]} {
    set held_nets [free_nets $held_nets $freed]
    route_in_detail $block $drc_report $detail_route_iterations $access_failures
    lassign [read_violations $drc_report] drc_count violation_nets
  }
}
puts "ECO detailed route violations: $drc_count"
release_nets $held_nets

# Fill every free site and tie the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/eco.odb
