# Constraints for the timing ECO

source constraints/sma_lane/flow.sdc

# Crossings as the top delivers them in shift
# In shift both pins carry scan_clk from the top's two trees, which share no buffer below the scan
# clock muxes. The pins can see the edge up to 45 ps apart, and on-chip variation on the unshared
# trees adds about 50 ps at SS, so every path between the two clocks keeps 100 ps more hold.
set_clock_uncertainty -hold 108 -from [get_clocks clk] -to [get_clocks ring_clk]
set_clock_uncertainty -hold 108 -from [get_clocks ring_clk] -to [get_clocks clk]

# Ring inputs as the top delivers them in shift
# In shift both clock pins carry scan_clk, and a ring input's budget counts from the mean arrival
# of scan_clk over all the lane's registers, most of them on the core tree, which shares no buffer
# with the ring tree. Here a ring input counts from a ring register, whose common path with the
# capturing register earns back its on-chip variation. On the lane of commit 288459f sign-off read
# -8.7 ps of hold in shift on scan_in[1], where this ECO had left +20 ps. Each ring input's
# minimum delay is therefore the mean early arrival over all registers less the ring registers'
# mean late arrival, the worst over the corners, which leaves no common path to earn back.
proc mean_register_arrivals {clocks} {
  set sums [dict create]
  foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set vertex [lindex [$pin vertices] 0]
      foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
          lassign $key edge_clock corner
          if {$edge_clock ne $name} {
            continue
          }
          dict lappend sums $side,$corner $time
        }
      }
    }
  }
  set means [dict create]
  dict for {key times} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}
set all_arrivals [mean_register_arrivals {clk ring_clk}]
set ring_arrivals [mean_register_arrivals {ring_clk}]
set shift_offset 0.0
dict for {key ring_late} $ring_arrivals {
  lassign [split $key ,] side corner
  if {$side ne "max"} {
    continue
  }
  set all_early [dict get $all_arrivals min,$corner]
  set shift_offset [expr {min($shift_offset, $all_early - $ring_late)}]
}
set shift_offset [sta::time_sta_ui $shift_offset]
puts "Ring inputs' minimum delay in shift: [format %.1f $shift_offset] ps against the ring tree's mean"
set_input_delay {*}$ring_clock -min $shift_offset $ring_inputs
set_input_delay {*}$ring_clock -min $shift_offset $ring_scan_input
