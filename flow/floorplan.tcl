# Floorplan

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/platform.tcl
file mkdir $build/reports

# Read the netlist
read_technology
if {$level eq "top"} {
  source flow/lane_abstract_copy.tcl
  set lane_obstruction [write_lane_abstract_copy $::env(LANE_DIR)/sma_lane.lef $build/sma_lane_top.lef]
  read_lef $build/sma_lane_top.lef
}
read_corners
read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

suppress_message PPL 70

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Track positions of a layer, in microns
proc track_positions {layer_name direction} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set positions {}
  foreach value [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend positions [microns $value]
  }
  return $positions
}

# Expand pin patterns into port names, buses in bit order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        lappend matched [list $base $index $name]
      } else {
        lappend matched [list $name 0 $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $matched]] {
      if {[lindex $entry 2] ni $names} {
        lappend names [lindex $entry 2]
      }
    }
  }
  return $names
}

# Spread pins evenly along one edge between two positions, on free tracks of the layers
proc place_edge_pins {names edge layers from to {blocked {}}} {
  set vertical [expr {$edge in {top bottom}}]
  set slots {}
  foreach layer $layers {
    foreach position [track_positions $layer [expr {$vertical ? "x" : "y"}]] {
      if {$position < $from || $position >= $to} {
        continue
      }
      set free 1
      foreach range $blocked {
        if {$position >= [lindex $range 0] && $position <= [lindex $range 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $position $layer]
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "[llength $slots] tracks between $from and $to um on $edge, $count pins"
  }
  set die [$::block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set stride [expr {double([llength $slots]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $stride)}]] position layer
    set size [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
    switch $edge {
      top    { set location [list $position $height]; set pin_size [list $size 0.384] }
      bottom { set location [list $position 0]; set pin_size [list $size 0.384] }
      left   { set location [list 0 $position]; set pin_size [list 0.384 $size] }
      right  { set location [list $width $position]; set pin_size [list 0.384 $size] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $pin_size -force_to_die_boundary -placed_status
  }
}

if {$level eq "lane"} {

  # Sum the synthesized cells, counting each flop at its scan size
  set cell_area 0.0
  set macro_area 0.0
  set scan_growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
      set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }

  # Solve for the outline, taps included, then snap it to sites and rows
  set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
  set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
  set grown_cells [expr {($cell_area + $scan_growth) * (1.0 + $placement_growth)}]
  set core_area [expr {($grown_cells + $macro_area) / $target_utilization}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set height [expr {sqrt($core_area / $lane_aspect)}]
    set width [expr {$lane_aspect * $height}]
    set tap_count [expr {($height / $row_height) * (2 + $width / 25.0)}]
    set core_area [expr {($grown_cells + $tap_count * $tap_area + $macro_area) / $target_utilization}]
  }
  set width [snap_up [expr {sqrt($core_area * $lane_aspect)}] $placement_grid_x]
  set core_height [snap_up [expr {$width / $lane_aspect}] $row_height]
  set height [expr {$core_height + 2 * $core_margin}]
  puts [format "Lane cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
  puts [format "Lane outline %.3f x %.3f um, core %.3f x %.3f um" $width $height $width $core_height]
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # Stand the data stores along the outer edge, each with its pins towards the middle
  set data_stores {}
  set tag_stores {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeregfile_128x64 { lappend data_stores [$inst getName] }
      fakeregfile_64x64 { lappend tag_stores [$inst getName] }
    }
  }
  if {[llength $data_stores] != [llength $data_store_columns] || [llength $tag_stores] != 1} {
    error "expected [llength $data_store_columns] data stores and one tag store, found $data_stores $tag_stores"
  }
  set data_stores [lsort -dictionary $data_stores]
  foreach name [concat $data_stores $tag_stores] column [concat $data_store_columns $tag_store_column] {
    set master [[$block findInst $name] getMaster]
    set macro_width [microns [$master getWidth]]
    set x [expr {$column >= 1.0 ? $width - $macro_width : floor($column * ($width - $macro_width) / $site_width) * $site_width}]
    set orientation [expr {$x + $macro_width / 2 < $width / 2 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $core_margin] -orientation $orientation
    puts "Placed $name at $x $orientation"
  }

  # Keep pins off the supply straps
  set blocked {}
  for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
    lappend blocked [list [expr {$x - 0.15}] [expr {$x + 2 * $strap_width + $strap_spacing + 0.15}]]
  }

  # Line the pins up along the spine edge, one group after another
  set all_names [ordered_ports *]
  set placed {}
  set group_names {}
  foreach patterns $pin_groups {
    set names [ordered_ports $patterns]
    lappend group_names $names
    lappend placed {*}$names
  }
  foreach name $all_names {
    if {$name ni $placed} {
      error "port $name is in no pin group"
    }
  }
  set margin 1.0
  set span [expr {$width - 2 * $margin}]
  set from $margin
  foreach names $group_names {
    set to [expr {$from + $span * [llength $names] / [llength $placed]}]
    place_edge_pins $names top [list $pin_layer] $from $to $blocked
    set from $to
  }

  # Cut rows around the macros and add taps
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

} else {

  # Size the strip around two rows of lanes
  set lane_master [[ord::get_db] findMaster sma_lane]
  set lane_width [microns [$lane_master getWidth]]
  set lane_height [microns [$lane_master getHeight]]
  set height [expr {2 * $lane_height + $spine_height + 2 * $core_margin}]
  set row_width [expr {$lanes_per_row * $lane_width + ($lanes_per_row - 1) * $lane_gap}]
  set ends_width [snap_up [expr {$strip_ratio * $height - $row_width}] $placement_grid_x]
  set west_width [snap_up [expr {$west_end_share * $ends_width}] $placement_grid_x]
  set east_width [expr {$ends_width - $west_width}]
  set width [expr {$row_width + $ends_width}]
  puts [format "Lane %.3f x %.3f um, west end %.3f um, east end %.3f um, strip %.3f x %.3f um, ratio %.3f" \
    $lane_width $lane_height $west_width $east_width $width $height [expr {$width / $height}]]
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # Place lane pairs from west to east, the even lane of each pair south of the spine in R0
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sma_lane"} {
      lappend lanes [$inst getName]
    }
  }
  if {[llength $lanes] != 2 * $lanes_per_row} {
    error "expected [expr {2 * $lanes_per_row}] lanes, found [llength $lanes]"
  }
  set north_y [expr {$core_margin + $lane_height + $spine_height}]
  foreach name $lanes {
    if {![regexp {gen_lane\\?\[(\d+)\\?\]} $name -> index]} {
      error "cannot read the lane index of $name"
    }
    set pair [expr {$index / 2}]
    set x [expr {$west_width + $pair * ($lane_width + $lane_gap)}]
    if {$index % 2 == 0} {
      place_macro -macro_name $name -location [list $x $core_margin] -orientation R0
    } else {
      place_macro -macro_name $name -location [list $x $north_y] -orientation MX
    }
    puts "Placed $name at $x"
  }

  # Rows in at the west end, results out at the east end
  set all_names [ordered_ports *]
  set west_names [ordered_ports $west_pins]
  set east_names [ordered_ports $east_pins]
  foreach name $all_names {
    if {$name ni $west_names && $name ni $east_names} {
      error "port $name has no side"
    }
  }
  place_edge_pins $west_names left $pin_layers_horizontal 2.0 [expr {$height - 2.0}]
  place_edge_pins $east_names right $pin_layers_horizontal 2.0 [expr {$height - 2.0}]

  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $lane_halo -halo_width_y $lane_halo

  # Obstruct each lane's M5 below its pin strip, in place of the abstract's own obstruction
  place_lane_obstructions $block $lane_obstruction
}

# Record the outline
set die [$block getDieArea]
set channel [open $build/reports/floorplan.txt w]
puts $channel [format "die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "%s %s %.3f %.3f %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
  }
}
close $channel

write_db $build/floorplan.odb
