# Placement regions of the top
#
# The top is synthesized flat, so only registers and clock gates keep their module's name. Left
# to itself, the placer spread the ingress registers and the crossbar along the spine and the
# stations over two or three lane columns each, and 1,505 signal nets then crossed one lane
# column, more than M6 over the lanes could carry. Here every register goes to the region of its
# module: each station to the spine beside its pair and the gap east of it, the output stages to
# the east end, the rest to the west end. Every other cell follows the nearest named register
# through the netlist. The regions guide the first global placement only. The placement for
# timing starts from it without them, because the buffers that its repair adds belong to no
# region and were placed in the gaps between the lane columns.

# Region of a named cell, or "" for a cell that synthesis or repair named
proc top_region_of_name {name} {
  regsub -all {\\} $name {} name
  if {[regexp {^gen_station\[(\d+)\]\.} $name -> k]} {
    return station$k
  }
  if {[regexp {^credit_return\[(\d+)\]} $name -> l]} {
    return station[expr {$l / 2}]
  }
  if {[regexp {^(u_result_stage|u_overflow_stage|u_output|res_|ovf_|rst_east)} $name]} {
    return east
  }
  if {[string match {_*} $name] || [regexp {^(place|rebuffer|clone|split|wire|input|output|load_slew|hold|max_cap|max_length|fanout|PHY_|TAP|FILL|tie)} $name]} {
    return ""
  }
  return west
}

# Assign every standard cell to a region
# Named registers are the seeds. A breadth-first walk over nets of small fanout then gives each
# other cell the region of the nearest seed, so that the crossbar follows the ingress registers
# and a gather node's multiplexers follow their station.
proc top_assign_regions {block} {
  # The crossbar's output registers belong to the west end, although synthesis names most of
  # them after the station's net that they drive. They are found through their clock gates.
  set crossbar_registers [dict create]
  foreach gate [$block getInsts] {
    if {[string match {u_scatter.gen_lane*.u_row.u_clock_gate.u_cell} [$gate getName]]} {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        dict set crossbar_registers [$iterm getInst] 1
      }
    }
  }
  set region_of [dict create]
  set frontier {}
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
      continue
    }
    set region [top_region_of_name [$inst getName]]
    if {[dict exists $crossbar_registers $inst]} {
      set region west
    }
    if {$region ne ""} {
      dict set region_of $inst $region
      lappend frontier $inst
    } else {
      lappend free $inst
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set region [dict get $region_of $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {![dict exists $region_of $cell]} {
            set master [$cell getMaster]
            if {[$master isBlock] || [$cell isFixed] || [$master getType] ne "CORE"} {
              continue
            }
            dict set region_of $cell $region
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  # Cells that no walk reaches, such as ties on wide nets, stay at the west end
  foreach inst $free {
    if {![dict exists $region_of $inst]} {
      dict set region_of $inst west
    }
  }
  return $region_of
}

# Build the regions from the lane placements and fill them
proc top_create_regions {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set columns {}
  set spine_bottom 0
  set spine_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sma_lane"} {
      continue
    }
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    if {[$inst getOrient] eq "R0"} {
      set spine_bottom [$box yMax]
    } else {
      set spine_top [$box yMin]
    }
  }
  set columns [lsort -unique -integer -index 0 $columns]
  set column_count [llength $columns]

  set ::top_groups [dict create]

  # Stations: the spine beside the pair, up to the next pair
  # The placer bounds a region by its outline, so each region is one rectangle. The gaps between
  # the lane columns belong to no region and stay empty while the regions stand: cells left to
  # the placer's own region had spread the west end's arbiter into them, 400 um from its ports.
  # Placement blockages there did not serve, because the placer counts each blockage into the
  # area of every region.
  set boxes [dict create]
  for {set k 0} {$k < $column_count} {incr k} {
    lassign [lindex $columns $k] left right
    if {$k + 1 < $column_count} {
      set next_left [lindex $columns [expr {$k + 1}] 0]
      dict set boxes station$k [list $left $spine_bottom $next_left $spine_top]
    } else {
      dict set boxes station$k [list $left $spine_bottom $right $spine_top]
    }
  }
  set last_right [lindex $columns end 1]
  dict set boxes east [list $last_right [$core yMin] [$core xMax] [$core yMax]]
  dict set boxes west [list [$core xMin] [$core yMin] [lindex $columns 0 0] [$core yMax]]

  # Every cell has a region, so that none is left to the gaps between the lane columns
  dict for {name box} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set ::top_groups $name [odb::dbGroup_create $region $name]
  }

  set region_of [top_assign_regions $block]
  set count [dict create]
  dict for {inst name} $region_of {
    [dict get $::top_groups $name] addInst $inst
    dict incr count $name
  }
  dict for {name n} $count {
    puts "Region $name: $n cells"
  }
}

proc top_remove_regions {block} {
  dict for {name group} $::top_groups {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set ::top_groups [dict create]
}
