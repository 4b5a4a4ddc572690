# ECO on estimated wire for its own nets

# The nets that the ECO makes or changes have no extracted parasitics. Without an estimate the
# top's slew repair timed its new nets with no wire (EST-0027) and put BUFx2 repeaters on 90 um
# wires, which read 360 to 467 ps at SS after routing. With a placement estimate in place before
# sign-off's files are read again, every routed net keeps sign-off's parasitics and each new net is
# timed on its estimated wire: on the repeater build's routed top the routed slacks read the same
# to the picosecond, and the slew repair's 94 repeaters became BUFx4f to BUFx16f (the record
# 'Split clock leaves and estimated ECO wire').
proc eco_estimate_parasitics {} {
  estimate_parasitics -placement
  eco_read_parasitics
}

# Once the estimate is on, a cell swapped in place leaves its nets waiting for a new estimate, and
# the next buffer insertion or repair stops on it (EST-0104); a new estimate of one net does not
# clear that. So a sized delay cell is tried by inserting each size and removing the ones that
# take too much setup slack.
proc eco_delay_pin {pin sizes pin_margin x y} {
  foreach cell $sizes {
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name eco_hold_pin -net_name eco_hold_pin
    if {[get_property $pin slack_max] >= $pin_margin} {
      return 1
    }
    set cell_instance [[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] instance]
    remove_buffers [get_full_name $cell_instance]
  }
  return 0
}

# Buffer the drivers of the pins that the slew repair leaves over the limit
# On sign-off's parasitics of the repeater build's routed top the slew repair left eight pins 0.5
# to 2.6% over the 320 ps limit at SS, each counted as repaired with no change made, also in a
# second pass. Each such pin's driver gets a buffer beside it (eco_slew_buffer) that takes all of
# its loads. A larger driver would do as well (AO21x1 to AO21x2 took one pin from 324.6 to 170.5
# ps), but a cell swapped in place leaves its nets waiting for an estimate, and a new estimate of
# every net followed by sign-off's files again puts the old routed wire back on each net that the
# ECO has changed (437 ps read on the nets that the slew repair had just buffered), so the drivers
# are buffered instead. Returns the number of buffers.
proc eco_buffer_slew_drivers {} {
  global eco_slew_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1 || [[[sta::sta_to_db_pin $driver] getNet] getSigType] eq "CLOCK"} {
      continue
    }
    dict set drivers [get_full_name $driver] $driver
  }
  set buffers 0
  dict for {name driver} $drivers {
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    insert_buffer -buffer_cell $eco_slew_buffer -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_buffer -net_name eco_slew_buffer
    puts "Buffered the slew driver $name for [llength $loads] loads"
    incr buffers
  }
  return $buffers
}
