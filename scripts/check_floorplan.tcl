# Floorplan and scan check

set lane_db [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : "build/sma_lane/place.odb"}]
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/sma_top/place.odb"}]
set lane_settings [expr {[info exists ::env(LANE_SETTINGS)] ? $::env(LANE_SETTINGS) : "flow/settings_lane.tcl"}]
set top_settings [expr {[info exists ::env(TOP_SETTINGS)] ? $::env(TOP_SETTINGS) : "flow/settings_top.tcl"}]
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "lane top"}]

# Limits of the specification
set utilization_target 0.53
set utilization_tolerance 0.02
set strip_ratio_target 4.5
set strip_ratio_tolerance 0.02
set gap_limit 10.0
set slvt_limit 0.28
set chain_limit 300
set lane_top_layer M5
set row_height 0.27
set top_top_layer M7

set failures 0

proc result {ok name measured limit} {
  set word [expr {$ok ? "PASS" : "FAIL"}]
  puts [format "%-4s %-34s %-28s %s" $word $name $measured $limit]
  if {!$ok} {
    incr ::failures
  }
}

proc unreadable {name reason} {
  puts [format "FAIL %-34s %s" $name "cannot be read: $reason"]
  incr ::failures
}

# Read named numbers from a settings file without running the flow
proc read_settings {file names} {
  set values {}
  if {![file readable $file]} {
    foreach name $names {
      unreadable $name "$file is missing"
    }
    return $values
  }
  set reader [interp create -safe]
  $reader invokehidden source $file
  foreach name $names {
    if {[$reader eval [list info exists $name]]} {
      dict set values $name [$reader eval [list set $name]]
    } else {
      unreadable $name "not set in $file"
    }
  }
  interp delete $reader
  return $values
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return -1
  }
  return $number
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Count standard cells, taps and SLVT cells of a block
proc cell_census {block} {
  set area 0.0
  set count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match TAPCELL* $name]} {
      continue
    }
    incr count
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $area $count $slvt]
}

# Standard cells that lie inside a keep-out
proc cells_in_keepouts {block keepouts} {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [box_microns [$inst getBBox]]
    foreach keepout $keepouts {
      if {[overlaps $box $keepout]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  return $intruders
}

# Follow every chain from its scan input, once chains are stitched
proc check_chains {block} {
  set stitched 0
  set longest 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
      incr stitched
    }
  }
  if {$stitched == 0} {
    puts [format "%-4s %-34s %s" "----" "scan chain length" "chains not stitched yet, nothing to measure"]
    return
  }
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set length 0
    set net [$bterm getNet]
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          incr length
          set next [[$iterm getInst] findITerm QN]
          break
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net [$next getNet]
    }
    set longest [expr {max($longest, $length)}]
  }
  result [expr {$longest <= $::chain_limit}] "longest scan chain" "$longest flops" "at most $::chain_limit"
}

if {"lane" in $levels} {
  puts "Lane: $lane_db"
  set settings [read_settings $lane_settings {target_utilization routing_layers pin_layer supply_layer macro_halo}]
  if {[dict size $settings] == 5} {
    result [expr {abs([dict get $settings target_utilization] - $utilization_target) < 1e-6}] \
      "lane utilization setting" [dict get $settings target_utilization] $utilization_target
    set top_routing [lindex [split [dict get $settings routing_layers] -] end]
    result [expr {[layer_number $top_routing] >= 1 && [layer_number $top_routing] <= [layer_number $lane_top_layer]}] \
      "lane routing layers" [dict get $settings routing_layers] "up to $lane_top_layer"
    result [expr {[dict get $settings supply_layer] eq $lane_top_layer}] \
      "lane supply pin layer" [dict get $settings supply_layer] $lane_top_layer
  }

  if {![file readable $lane_db]} {
    unreadable "lane database" "$lane_db is missing"
  } else {
    set block [[[odb::read_db [odb::dbDatabase_create] $lane_db] getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set die [box_microns [$block getDieArea]]
    set core [box_microns [$block getCoreArea]]
    lassign $core core_x0 core_y0 core_x1 core_y1
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

    # Utilization over the core, taps and macros included
    lassign [cell_census $block] cell_area cell_count slvt_count
    set macro_area 0.0
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [box_microns [$inst getBBox]]
        set macro_area [expr {$macro_area + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
      }
    }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] "lane utilization" \
      [format "%.1f%%" [expr {100 * $utilization}]] [format "%.0f%% +/- %.0f points" [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

    # SLVT share of the cells
    if {$cell_count == 0} {
      unreadable "lane SLVT share" "no cells"
    } else {
      set share [expr {double($slvt_count) / $cell_count}]
      result [expr {$share <= $slvt_limit}] "lane SLVT share" [format "%.1f%% of %d" [expr {100 * $share}] $cell_count] \
        [format "at most %.0f%%" [expr {100 * $slvt_limit}]]
    }

    # Macros upright along the outer edge, pins towards the middle, keep-outs clear
    set lane_middle [expr {([lindex $die 0] + [lindex $die 2]) / 2}]
    set keepouts {}
    set macro_faults {}
    foreach inst $macros {
      set box [box_microns [$inst getBBox]]
      set orientation [$inst getOrient]
      set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
      set at_middle [expr {abs($centre - $lane_middle) < ([lindex $box 2] - [lindex $box 0]) / 2}]
      if {$orientation ni {R0 MY}} {
        lappend macro_faults "[$inst getName] is $orientation"
      } elseif {!$at_middle && ($centre < $lane_middle) != ($orientation eq "MY")} {
        lappend macro_faults "[$inst getName] faces away from the middle"
      }
      if {abs([lindex $box 1] - $core_y0) > $row_height} {
        lappend macro_faults "[$inst getName] is off the outer edge"
      }
      if {[lindex $box 0] < $core_x0 - 1e-6 || [lindex $box 2] > $core_x1 + 1e-6} {
        lappend macro_faults "[$inst getName] leaves the core"
      }
      foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_microns [$other getBBox]]]} {
          lappend macro_faults "[$inst getName] overlaps [$other getName]"
        }
      }
      lappend keepouts [grow $box [expr {[dict exists $settings macro_halo] ? [dict get $settings macro_halo] : 0}]]
    }
    result [expr {[llength $macros] == 5 && ![llength $macro_faults]}] "lane macro orientation and edge" \
      "[llength $macros] macros" [expr {[llength $macro_faults] ? [lindex $macro_faults 0] : "upright on the outer edge"}]
    set intruders [cells_in_keepouts $block $keepouts]
    result [expr {![llength $intruders]}] "lane macro keep-outs" "[llength $intruders] cells inside" \
      [expr {[llength $intruders] ? [lindex $intruders 0] : "none"}]

    # Signal pins on the spine edge, every pin within the lane's layers
    set off_edge {}
    set high_pins {}
    foreach bterm [$block getBTerms] {
      set box [box_microns [$bterm getBBox]]
      set layer ""
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          set layer [[$pin_box getTechLayer] getName]
        }
      }
      if {[layer_number $layer] < 0 || [layer_number $layer] > [layer_number $lane_top_layer]} {
        lappend high_pins [$bterm getName]
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {abs([lindex $box 3] - [lindex $die 3]) > 0.01} {
        lappend off_edge [$bterm getName]
      }
    }
    result [expr {![llength $off_edge]}] "lane pins on the spine edge" "[llength $off_edge] elsewhere" \
      [expr {[llength $off_edge] ? [lindex $off_edge 0] : "all on the north edge"}]
    result [expr {![llength $high_pins]}] "lane pin layers" "[llength $high_pins] above $lane_top_layer" "none"

    check_chains $block
  }
}

if {"top" in $levels} {
  puts "Top: $top_db"
  set settings [read_settings $top_settings {lane_gap spine_height routing_layers lane_halo strip_ratio}]
  if {[dict size $settings] == 5} {
    result [expr {[dict get $settings lane_gap] <= $gap_limit}] "planned gap between lanes" \
      "[dict get $settings lane_gap] um" "at most $gap_limit um"
    result [expr {[dict get $settings spine_height] <= $gap_limit}] "planned spine height" \
      "[dict get $settings spine_height] um" "at most $gap_limit um"
    result [expr {abs([dict get $settings strip_ratio] - $strip_ratio_target) < 1e-6}] "strip ratio setting" \
      [dict get $settings strip_ratio] $strip_ratio_target
    set top_routing [lindex [split [dict get $settings routing_layers] -] end]
    result [expr {[layer_number $top_routing] >= 1 && [layer_number $top_routing] <= [layer_number $top_top_layer]}] \
      "top routing layers" [dict get $settings routing_layers] "up to $top_top_layer"
  }

  if {![file readable $top_db]} {
    unreadable "top database" "$top_db is missing"
  } else {
    set block [[[odb::read_db [odb::dbDatabase_create] $top_db] getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set die [box_microns [$block getDieArea]]
    lassign $die die_x0 die_y0 die_x1 die_y1

    # Outline of the strip
    set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
    result [expr {abs($ratio - $strip_ratio_target) <= $strip_ratio_tolerance}] "strip outline ratio" \
      [format "%.3f (%.2f x %.2f um)" $ratio [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] \
      [format "%.1f +/- %.2f" $strip_ratio_target $strip_ratio_tolerance]

    # Lanes in two rows, R0 south and MX north of the spine
    set lanes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sma_lane"} {
        lappend lanes $inst
      }
    }
    result [expr {[llength $lanes] == 8}] "lane instances" [llength $lanes] 8
    set middle [expr {($die_y0 + $die_y1) / 2}]
    set orientation_faults {}
    foreach lane $lanes {
      set box [box_microns [$lane getBBox]]
      set south [expr {[lindex $box 3] <= $middle + 1e-6}]
      set expected [expr {$south ? "R0" : "MX"}]
      if {[$lane getOrient] ne $expected} {
        lappend orientation_faults "[$lane getName] is [$lane getOrient]"
      }
    }
    result [expr {![llength $orientation_faults]}] "lane orientation" "[llength $orientation_faults] wrong" \
      [expr {[llength $orientation_faults] ? [lindex $orientation_faults 0] : "R0 south, MX north"}]

    # Gaps between neighbouring lanes, east to west and north to south
    set widest_row_gap 0.0
    set widest_spine_gap 0.0
    set gap_faults {}
    foreach lane $lanes {
      set a [box_microns [$lane getBBox]]
      set nearest_east ""
      set nearest_north ""
      foreach other $lanes {
        if {$other eq $lane} continue
        set b [box_microns [$other getBBox]]
        if {[overlaps $a $b]} {
          lappend gap_faults "[$lane getName] overlaps [$other getName]"
        }
        set same_row [expr {[lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
        set same_column [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]}]
        if {$same_row && [lindex $b 0] >= [lindex $a 2] - 1e-6} {
          set gap [expr {[lindex $b 0] - [lindex $a 2]}]
          if {$nearest_east eq "" || $gap < $nearest_east} {
            set nearest_east $gap
          }
        }
        if {$same_column && [lindex $b 1] >= [lindex $a 3] - 1e-6} {
          set gap [expr {[lindex $b 1] - [lindex $a 3]}]
          if {$nearest_north eq "" || $gap < $nearest_north} {
            set nearest_north $gap
          }
        }
      }
      if {$nearest_east ne ""} {
        set widest_row_gap [expr {max($widest_row_gap, $nearest_east)}]
      }
      if {$nearest_north ne ""} {
        set widest_spine_gap [expr {max($widest_spine_gap, $nearest_north)}]
      }
    }
    result [expr {![llength $gap_faults] && $widest_row_gap > 0 && $widest_row_gap <= $gap_limit}] \
      "widest gap east to west" [format "%.3f um" $widest_row_gap] "at most $gap_limit um"
    result [expr {![llength $gap_faults] && $widest_spine_gap > 0 && $widest_spine_gap <= $gap_limit}] \
      "widest gap north to south (spine)" [format "%.3f um" $widest_spine_gap] "at most $gap_limit um"

    # Lane pins face the spine in both orientations
    set facing_faults {}
    foreach lane $lanes {
      set box [box_microns [$lane getBBox]]
      set spine_edge [expr {[$lane getOrient] eq "R0" ? [lindex $box 3] : [lindex $box 1]}]
      foreach iterm [$lane getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [box_microns [$iterm getBBox]]
        if {[lindex $pin_box 1] > $spine_edge + 0.01 || [lindex $pin_box 3] < $spine_edge - 0.01} {
          lappend facing_faults "[$lane getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    result [expr {![llength $facing_faults]}] "lane pins facing the spine" "[llength $facing_faults] elsewhere" \
      [expr {[llength $facing_faults] ? [lindex $facing_faults 0] : "all on the spine edge"}]

    # Keep-outs around the lanes
    set keepouts {}
    foreach lane $lanes {
      lappend keepouts [grow [box_microns [$lane getBBox]] [expr {[dict exists $settings lane_halo] ? [dict get $settings lane_halo] : 0}]]
    }
    set intruders [cells_in_keepouts $block $keepouts]
    result [expr {![llength $intruders]}] "lane keep-outs" "[llength $intruders] cells inside" \
      [expr {[llength $intruders] ? [lindex $intruders 0] : "none"}]

    # Top pins on the west and east edges, within M7
    set pin_faults {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set box [box_microns [$bterm getBBox]]
      set layer ""
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          set layer [[$pin_box getTechLayer] getName]
        }
      }
      set west [expr {abs([lindex $box 0] - $die_x0) < 0.01}]
      set east [expr {abs([lindex $box 2] - $die_x1) < 0.01}]
      set name [$bterm getName]
      set want_east [expr {[string match res_* $name] || [string match ovf_* $name]}]
      if {($want_east && !$east) || (!$want_east && !$west) || [layer_number $layer] > [layer_number $top_top_layer]} {
        lappend pin_faults $name
      }
    }
    result [expr {![llength $pin_faults]}] "top pin sides and layers" "[llength $pin_faults] misplaced" \
      [expr {[llength $pin_faults] ? [lindex $pin_faults 0] : "rows west, results east"}]

    # Leave M8 and M9 free for the power mesh
    set mesh_layers_used {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
          if {[$wire_box isVia]} continue
          set layer [[$wire_box getTechLayer] getName]
          if {[layer_number $layer] > [layer_number $top_top_layer] && $layer ni $mesh_layers_used} {
            lappend mesh_layers_used $layer
          }
        }
      }
    }
    puts [format "%-4s %-34s %s" "----" "supply layers above $top_top_layer" \
      [expr {[llength $mesh_layers_used] ? $mesh_layers_used : "none yet, left for the bump mesh"}]]

    # SLVT share of the top's own cells
    lassign [cell_census $block] cell_area cell_count slvt_count
    if {$cell_count == 0} {
      unreadable "top SLVT share" "no cells"
    } else {
      set share [expr {double($slvt_count) / $cell_count}]
      result [expr {$share <= $slvt_limit}] "top SLVT share" [format "%.1f%% of %d" [expr {100 * $share}] $cell_count] \
        [format "at most %.0f%%" [expr {100 * $slvt_limit}]]
    }

    check_chains $block
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
