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
  add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset $mesh_offset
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
  define_pdn_grid -name lanes -voltage_domains Core -macro -cells sma_lane \
    -halo "$lane_halo $lane_halo $lane_halo $lane_halo"
  add_pdn_connect -grid lanes -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
