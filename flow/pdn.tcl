# Power grid

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
read_db $build/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

if {$level eq "lane"} {

  # Rails on M1 and M2, straps on M5 that the top reaches from M6
  define_pdn_grid -name lane -voltage_domains Core -pins $supply_layer
  add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid lane -layers {M1 M2}
  add_pdn_connect -grid lane -layers {M2 M5}

  # Drop from the M5 straps onto the SRAM rails on M4
  define_pdn_grid -name sram -voltage_domains Core -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
    -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
  add_pdn_connect -grid sram -layers {M4 M5}

} else {

  # Rails on M1 and M2 in the spine and the ends, M5 straps, M6 and M7 over the whole strip, and
  # the bump mesh on M8 and M9
  define_pdn_grid -name top -voltage_domains Core
  add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset $mesh_offset
  add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch $m7_pitch -offset $mesh_offset

  # Cross the middle of each row of lanes with a pair of M6 stripes
  # The IR analysis draws a lane's current from the middle of each of its M5 straps, which lay up
  # to 7.5 um from the nearest M6 stripe of the mesh (1.9% of drop along the strap alone). Each
  # stripe of the pair lies 0.192 um from that middle.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sma_lane"} {
      set box [$inst getBBox]
      lappend middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set middles [lsort -real -unique $middles]
  if {[llength $middles] != 2} {
    error "expected two rows of lanes, found middles at $middles"
  }
  set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set middle_pitch [expr {[lindex $middles 1] - [lindex $middles 0]}]
  set middle_offset [expr {[lindex $middles 0] - $core_bottom - 0.192}]
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $middle_pitch \
    -offset $middle_offset -starts_with GROUND

  add_pdn_connect -grid top -layers {M1 M2}
  add_pdn_connect -grid top -layers {M2 M5}
  add_pdn_connect -grid top -layers {M5 M6}

  add_pdn_stripe -grid top -layer M8 -width $bump_mesh_width -spacing $bump_mesh_spacing \
    -pitch $bump_mesh_pitch -offset $bump_mesh_offset
  add_pdn_stripe -grid top -layer M9 -width $bump_mesh_width -spacing $bump_mesh_spacing \
    -pitch $bump_mesh_pitch -offset $bump_mesh_offset

  # Space the M6 to M7 vias apart, because the stock arrays break the V6 spacing rule
  add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid top -layers {M7 M8}

  # Space the M8 to M9 vias apart, because the stock arrays break the wire rules in the GDS
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Reach the lane straps on M5 from M6
  # Above and below a lane the halo is narrower than the rows' own halo, so that the spine's M5
  # straps reach its outermost rails. With the full halo the grid generator trimmed each strap
  # back to the second rail, and the outer rails, 20 nm from the lanes' edges, were fed only
  # along the strip from its ends (sign-off read a 20% VDD drop there).
  define_pdn_grid -name lanes -voltage_domains Core -macro -cells sma_lane \
    -halo "$lane_halo $lane_grid_halo_y $lane_halo $lane_grid_halo_y"
  add_pdn_connect -grid lanes -layers {M5 M6}
}

pdngen

# Pull the supply stripes on the pin layers back from the edges where the pins sit
# The grid generator runs the top's M6 stripes from edge to edge and makes a supply pin where each
# meets the edge, and the signal pins on M6 at both ends overlap those: sign-off traced 36 of them
# as shorts to VDD or VSS. The stripes now stop the core margin inside the edge, where no via
# joins them to the mesh, and their edge pins go. The lane's pin layers carry no stripes that
# reach its edges.
if {[info exists pin_layers_horizontal]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keep_out [expr {round($core_margin * [$block getDbUnitsPerMicron])}]
  set west [expr {[$die xMin] + $keep_out}]
  set east [expr {[$die xMax] - $keep_out}]
  set trimmed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      set boxes [$swire getWires]
      foreach sbox $boxes {
        if {[$sbox isVia]} {
          continue
        }
        set layer [$sbox getTechLayer]
        if {[$layer getName] ni $pin_layers_horizontal} {
          continue
        }
        set x1 [$sbox xMin]
        set x2 [$sbox xMax]
        if {$x1 >= $west && $x2 <= $east} {
          continue
        }
        set y1 [$sbox yMin]
        set y2 [$sbox yMax]
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $layer [expr {max($x1, $west)}] $y1 [expr {min($x2, $east)}] $y2 $shape
        incr trimmed
      }
    }
  }
  puts "Pulled $trimmed supply stripe ends back from the pin edges"

  # The grid generator also made supply pins where those stripes met the edge, and they overlap
  # the signal pins on the same layer. The supplies enter through the bump mesh.
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] in $pin_layers_horizontal} {
          incr removed
        } else {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $kept] == [llength [$bpin getBoxes]]} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach entry $kept {
        odb::dbBox_create $bpin {*}$entry
      }
      $bpin setPlacementStatus $status
    }
  }
  puts "Removed $removed supply pin shapes on the signal pin layers"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
