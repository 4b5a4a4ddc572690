# Top abstract for the chip

read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]

# Make the bump mesh's M9 straps supply pins
# The grid is built without pins, so the supplies' only pins are where the M1, M2 and M8 stripes
# meet the die edge. The chip's bumps land on the M9 straps, which must then be pins. The change
# stays in this session, and the build's database is left as it is.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "no net and pin $name in the top"
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    error "no M9 straps on $name"
  }
  puts "$name: $straps M9 straps made pins"
}

# Obstruct every layer that the top routes on, as the lane's abstract does
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
puts "Wrote $::env(OUTPUT)"
