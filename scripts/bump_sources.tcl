# Bump feed points for the IR check

set build $::env(BUILD_DIR)
set output $::env(OUTPUT)
source flow/settings_top.tcl
read_db $build/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Collect the M9 straps of each net as x ranges
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
  if {![llength $straps($net_name)]} {
    error "no M9 straps on $net_name in $build/pdn.odb"
  }
}

# Place each bump and feed every strap of its net under the pad
# Columns run evenly from bump_edge inside each end, and rows are centred on the strip.
set column_pitch [expr {($width - 2 * $bump_edge) / ($bump_columns - 1)}]
set half [expr {$bump_size / 2}]
set points(VDD) {}
set points(VSS) {}
for {set column 0} {$column < $bump_columns} {incr column} {
  set x [expr {$bump_edge + $column * $column_pitch}]
  for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$height / 2 + ($row - ($bump_rows - 1) / 2.0) * $bump_row_pitch}]
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set fed 0
    foreach strap $straps($net_name) {
      lassign $strap low high
      set centre [expr {($low + $high) / 2}]
      if {$centre < $x - $half || $centre > $x + $half} {
        continue
      }
      foreach offset [list [expr {-$half + 2.0}] 0.0 [expr {$half - 2.0}]] {
        lappend points($net_name) [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
      }
      incr fed
    }
    if {!$fed} {
      error [format "bump %d,%d of %s at %.1f um has no strap under it" $column $row $net_name $x]
    }
  }
}

# Write the configuration
set channel [open $output w]
puts $channel "# Bump feed points for the IR check, written by scripts/bump_sources.tcl from the top's"
puts $channel "# power grid and the bump pattern in flow/settings_top.tcl"
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \["
  puts $channel "  [join $points($net_name) ",\n  "]"
  puts $channel "\]"
}
close $channel
puts "Wrote [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points to $output"
