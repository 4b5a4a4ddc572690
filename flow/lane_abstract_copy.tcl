# Run-time copy of the lane abstract for the top
#
# The lane abstract obstructs the lane's top layer, M5, over the whole lane. The global router
# takes such an obstruction of a block's top layer to cost the layer above too: with it, M6 over
# the lanes kept 46% of its tracks (1,308,492 resources on M6 without the supply grid, against
# 2,337,072 with the lanes taken out). The top therefore reads a copy whose M5 obstruction covers
# only the strip of the pins along the spine edge, and obstructs the rest of each lane's M5 in its
# own database. The lanes stay covered on M5 in full. The hand-off abstract is the lane's own.

# Width of the strip along the pin edge that the copy keeps obstructed, in um
set lane_pin_strip 1.0

# Write the copy and return the M5 obstruction that it leaves to the top, in the lane's own
# coordinates: {x_min y_min x_max y_max}
proc write_lane_abstract_copy {source target} {
  global lane_pin_strip
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "no SIZE in $source"
  }
  set pattern {(\n    LAYER M5 ;\n     RECT  )([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)( ;)}
  set start [string first "\n  OBS" $text]
  if {$start < 0 || ![regexp -start $start -indices $pattern $text whole] ||
      ![regexp -start $start $pattern $text -> head x0 y0 x1 y1 tail]} {
    error "no single M5 obstruction in $source"
  }
  if {$x0 != 0 || $x1 != $width || $y1 != $height} {
    error "the M5 obstruction of $source does not reach the pin edge over the whole width"
  }
  set strip_bottom [expr {$height - $lane_pin_strip}]
  set text [string replace $text {*}$whole "${head}$x0 $strip_bottom $x1 $y1$tail"]
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
  return [list $x0 $y0 $x1 $strip_bottom]
}

# Put the rest of the M5 obstruction over every placed lane, mirrored with it
proc place_lane_obstructions {block obstruction} {
  set dbu [$block getDbUnitsPerMicron]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  lassign [lmap value $obstruction {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sma_lane"} {
      continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
      R0 { odb::dbObstruction_create $block $m5 [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] }
      MX { odb::dbObstruction_create $block $m5 [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}] }
      default { error "lane [$inst getName] has orientation [$inst getOrient]" }
    }
    incr count
  }
  puts "M5 obstructed over $count lanes"
}
