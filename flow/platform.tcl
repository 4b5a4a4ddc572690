# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}

proc liberty_files {corner} {
  global lib_dir macro_masters
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc read_technology {} {
  global platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Load the slow and fast corners, and the lane views at the top
proc read_corners {{corners {slow fast}}} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl

  # The kit's FF and SS views of a few RVT cells differ in arcs, which is reported once per arc
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    if {$::env(LEVEL) eq "top"} {
      read_liberty -corner $corner $::env(LANE_DIR)/sma_lane_$corner.lib
    }
  }
}

proc set_flow_wire_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_layer
}

proc report_stage {name} {
  puts "== $name"
  report_worst_slack -max
  report_tns
  report_design_area
}

# List the worst setup paths at SS with their register names and logic depth
proc report_worst_paths {file count} {
  set channel [open $file w]
  puts $channel [format "%9s %6s %5s  %s" "slack/ps" "cells" "logic" "start -> end"]
  set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack -scenes slow]
  foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    set start ""
    set cells 0
    set logic 0
    set previous ""
    set pins [lreverse [[$path_end path] pins]]
    foreach pin [lrange $pins 0 end-1] {
      set inst [$pin instance]
      if {$inst eq $previous} {
        continue
      }
      set previous $inst
      set cell [get_name [$inst cell]]
      if {$start eq "" || [regexp {^(SDF|DFF|ASYNC|fakeregfile|sma_lane)} $cell]} {
        set start [expr {[regexp {^(SDF|DFF|ASYNC|fakeregfile|sma_lane)} $cell] ? [get_full_name $inst] : [get_full_name $pin]}]
        set cells 0
        set logic 0
        continue
      }
      incr cells
      if {![regexp {^(BUF|INV|HB)} $cell]} {
        incr logic
      }
    }
    set end [get_full_name [$path_end pin]]
    puts $channel [format "%9.1f %6d %5d  %s -> %s" [expr {[$path_end slack] * 1e12}] $cells $logic $start $end]
  }
  close $channel
}

# Worst setup and hold slack at each corner, then total negative slack, in ps
proc report_corner_slack {{corners {slow fast}}} {
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set path_ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $path_ends] ? [format %.1f [expr {[[lindex $path_ends 0] slack] * 1e12}]] : "none"}]
      puts "worst $check slack at $corner: $slack"
    }
  }
  puts "setup tns: [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
  puts "hold tns: [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"
}

# Hold repair within a share of the cells in buffers
# repair_timing stops with RSZ-0060 at its buffer limit. The buffers that it inserted are kept
# and the stage goes on; any other error stops the stage.
proc repair_hold_within {margin_ps buffer_percent} {
  if {[catch {repair_timing -hold -hold_margin $margin_ps -max_buffer_percent $buffer_percent} message]} {
    if {![regexp {RSZ-0060} $message]} {
      error $message
    }
    puts "Hold repair stopped at its limit of $buffer_percent% buffers"
  }
}

# Delay each data pin that lacks hold, all pins of a round at once
# Every pin gets the smallest delay cell that covers what it lacks at FF and that its setup slack
# at SS can take. The cells of a round go in before timing is read again, so that one update of
# the global routes takes all their nets. repair_timing updates the routes after each buffer,
# which at the top made no progress in 16 minutes. The cells' delays are the RVT views' at a light
# load (FF, SS in ps).
set hold_delay_cells {
  HB1xp67_ASAP7_75t_R 15 28
  HB2xp67_ASAP7_75t_R 22 42
  HB3xp67_ASAP7_75t_R 30 58
  HB4xp67_ASAP7_75t_R 38 75
}

# With from_ports set, only the endpoints whose worst hold path starts at an input port are
# delayed. The search filtered by -from on every input took over 8 minutes at the top.
proc delay_hold_pins {margin_ps setup_margin_ps rounds {from_ports 0}} {
  global hold_delay_cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin_ps] {
      if {$from_ports && ![get_property [get_property $path_end startpoint] is_port]} {
        continue
      }
      lappend pins [$path_end pin]
    }
    set plans {}
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set lacking [expr {$margin_ps - [get_property $pin slack_min]}]
      set setup_slack [get_property $pin slack_max]
      set chosen ""
      foreach {cell fast_delay slow_delay} $hold_delay_cells {
        if {$setup_slack - $slow_delay < $setup_margin_ps} {
          break
        }
        set chosen $cell
        if {$fast_delay >= $lacking} {
          break
        }
      }
      if {$lacking > 0 && $chosen ne ""} {
        lappend plans [list $pin $chosen [[sta::sta_to_db_inst [$pin instance]] getLocation]]
      }
    }
    foreach plan $plans {
      lassign $plan pin cell location
      lassign $location x y
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_delay -net_name hold_delay
    }
    puts "Hold delay round $round: [llength $plans] of [llength $pins] pins within $margin_ps ps delayed"
    if {![llength $plans]} {
      break
    }
  }
}

# Repair slew, capacitance and fanout, and split every net longer than the level's repeater
# spacing (repair_max_wire_length_um, derived in the specification's section on repeaters), with
# any extra options such as a slew margin
proc repair_design_flow {args} {
  if {[info exists ::repair_max_wire_length_um]} {
    lappend args -max_wire_length $::repair_max_wire_length_um
  }
  repair_design {*}$args
}
