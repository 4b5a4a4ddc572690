# ECO on estimated wire for its own nets

# The nets that the ECO makes or changes have no extracted parasitics. Without an estimate the
# top's slew repair timed its new nets with no wire (EST-0027) and put BUFx2 repeaters on 90 um
# wires, which read 360 to 467 ps at SS after routing (the record 'Top ECO and sign-off of the
# repeater build'). With a placement estimate in place before sign-off's files are read again,
# every routed net keeps sign-off's parasitics and each new or changed net is timed on its
# estimated wire: on that build's routed top the routed slacks read the same to the picosecond,
# and the slew repair's 94 repeaters became BUFx4f to BUFx16f.
proc eco_estimate_parasitics {} {
  estimate_parasitics -placement
  eco_read_parasitics
}

# Once the estimate is on, a cell swapped in place leaves its nets waiting for a new estimate, and
# the next buffer insertion or repair stops on it (EST-0104), so a sized delay cell is tried by
# inserting each size and removing the ones that take too much setup slack.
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
