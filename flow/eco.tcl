# Timing ECO on the routed database

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/platform.tcl
file mkdir $build/reports

read_db $build/route.odb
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

# Time the routed wires
# One set of extraction rules serves both corners, as in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_routed.spef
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

set pins_before [net_pins $block]
set places_before [cell_places $block]
global_route -start_incremental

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
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  if {![llength $loads]} {
    continue
  }
  set load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  regsub -all {[][]} [$bterm getName] _ name
  insert_buffer -buffer_cell $port_buffer -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_port_$name -net_name eco_port_$name
  incr port_buffers
}
puts "Buffered $port_buffers input ports"

# Repair slew, setup and hold on the extracted wires
repair_design
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes 10 -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 5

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
global_connect

# Reroute every net whose pins changed or whose cells moved or changed size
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
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouting [llength $touched] nets"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

set drc_report $build/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1
set drc_count 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "ECO detailed route violations: $drc_count"

write_db $build/eco.odb
