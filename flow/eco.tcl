# Timing ECO on the routed database

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/platform.tcl
file mkdir $build/reports

read_db $build/route.odb

# A level whose repair is done before its detailed route passes its routed database through
# At the top each detailed routing iteration takes about 24 minutes, and the ECO's detailed route
# repeats the whole of it however few nets changed, so the top repairs slew and hold after its
# global route instead (flow/route.tcl).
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
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Time the routed wires with sign-off's own parasitics
# Never extract in this session. Extraction alters the routed wires, after which the router met
# 768,412 markers in its first pass and crashed. Sign-off's files also carry its via resistance.
set parasitics [file dirname $build]/signoff/$design/parasitics
if {[info exists ::env(ECO_PARASITICS)]} {
  set parasitics $::env(ECO_PARASITICS)
}
foreach {corner file} {slow SS fast FF} {
  if {![file exists $parasitics/$file.spef]} {
    error "$parasitics/$file.spef is missing, run the lane's sign-off on the routed lane first"
  }
  read_spef -corner $corner $parasitics/$file.spef
}
set ::clock_tree_built 1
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
# slower on these wires, to keep a margin. Leaves on BUFx8 are resized, and the far sinks of a
# larger buffer get a buffer beside them.
set clock_pin_slew_ps 60
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_pin_slew_ps} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend slow_sinks [get_full_name $driver] $pin
  }
}
dict for {driver sinks} $slow_sinks {
  set instance [[sta::find_pin $driver] instance]
  set master [get_property $instance ref_name]
  if {[regexp {^BUFx8_} $master]} {
    replace_cell $instance $clock_root_buffer
    puts "Resized $driver for [llength $sinks] clock pins"
  } elseif {[regexp {^BUF} $master]} {
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [[sta::sta_to_db_inst [$sink instance]] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set count [llength $sinks]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $sinks \
      -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
      -buffer_name eco_clock_leaf -net_name eco_clock_leaf
    puts "Buffered $count clock pins of $driver"
  } else {
    puts "Left [llength $sinks] clock pins of $driver ($master)"
  }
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

# Repair slew, setup and hold on sign-off's parasitics
# The new and rerouted nets have no parasitics here, so every repair keeps a margin.
set eco_slew_margin_percent 5
repair_design -slew_margin $eco_slew_margin_percent

# Swap the clock gates whose enables are within the setup margin to SLVT
# The gates sit high in the tree, so their enables get little time, and the RVT gate's setup
# time of about 73 ps at SS is the largest term that repair cannot touch.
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
# The top's setup repair stops after a fixed number of moves, like its repair after the tree
set repair_limit {}
if {[info exists eco_repair_iterations]} {
  set repair_limit [list -max_iterations $eco_repair_iterations -skip_last_gasp]
}
if {[info exists eco_repair_iterations] && $eco_repair_iterations == 0} {
  puts "Setup repair skipped: eco_repair_iterations is 0"
} else {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes 10 -repair_tns 100 {*}$repair_limit
}
set hold_buffer_percent 5
if {[info exists eco_hold_buffer_percent]} {
  set hold_buffer_percent $eco_hold_buffer_percent
}
repair_hold_within $eco_hold_margin_ps $hold_buffer_percent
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
detailed_placement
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
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
}
set touched [lsort -unique $touched]

# Reroute them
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

# Route in detail, clearing the nets of pins without access and routing again once
# The router can stop with DRT-1231 on a pin that has lost its access point, on a net that was
# not touched. The wires of that pin's net are then destroyed as well.
set drc_report $build/reports/eco_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1} message]} {
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  set names {}
  foreach {match inst_name pin_name} [regexp -all -inline {No access point for (\S+)/(\S+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
      lappend names [[[$inst findITerm $pin_name] getNet] getName]
    }
  }
  puts "Rerouting [llength $names] more nets after DRT-1231: $names"
  destroy_wires $block $names
  detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1
}
set drc_count 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "ECO detailed route violations: $drc_count"

# Fill every free site and tie the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/eco.odb
