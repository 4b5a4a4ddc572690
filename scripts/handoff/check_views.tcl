# Hand-off LEF and Liberty check

set block $::env(BLOCK)
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set lef $handoff/lef/$block.lef
set liberty $handoff/lib/${block}_$corner.lib
set early_liberty $handoff/lib/${block}_${corner}_min.lib
set passes 0
set failures 0

proc check {passed text} {
  global passes failures block corner
  if {$passed} {
    puts "PASS $block $corner: $text"
    incr passes
  } else {
    puts "FAIL $block $corner: $text"
    incr failures
  }
}

# Read the views as a chip would, with a socket that holds one copy of the block
sta::redirect_string_begin
set status [catch {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $lef
  if {$block eq "sma_top"} {
    read_liberty -max $liberty
    read_liberty -min $early_liberty
    set views [list $liberty ${block}_$corner $early_liberty ${block}_${corner}_min]
  } else {
    read_liberty $liberty
    set views [list $liberty ${block}_$corner]
  }
  read_verilog $::env(SOCKET)
  link_design ${block}_socket
} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
check [expr {$status == 0 && $warnings == 0}] \
  "LEF, Liberty and socket read and linked with $warnings warnings[expr {$status ? ", stopped: $message" : ""}]"
if {$status} {
  puts "$passes passed, $failures failed"
  exit 1
}

# Abstract
set master [[ord::get_db] findMaster $block]
check [expr {$master ne "NULL" && [$master isBlock]}] "$lef holds the block $block"
set lef_pins {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  lappend lef_pins [$mterm getName]
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    incr signal_pins
  }
}
puts [format "%s: %.3f x %.3f um, %d pins, %d of them signals" $block [ord::dbu_to_microns [$master getWidth]] \
  [ord::dbu_to_microns [$master getHeight]] [llength $lef_pins] $signal_pins]

# Liberty pins, bus bits in place of their buses
# write_timing_model lists the supplies as plain input pins, so they are compared too.
foreach {file library} $views {
  set lib_names [lmap pin [get_lib_pins $library/$block/*] {get_name $pin}]
  set bus_names [lsort -unique [lmap name $lib_names {if {![regexp {^(.*)\[\d+\]$} $name -> bus]} continue; set bus}]]
  set lib_pins [lmap name $lib_names {if {$name in $bus_names} continue; set name}]
  set only_lef [lmap name $lef_pins {if {$name in $lib_pins} continue; set name}]
  set only_lib [lmap name $lib_pins {if {$name in $lef_pins} continue; set name}]
  check [expr {[llength $lef_pins] > 0 && [llength $only_lef] == 0 && [llength $only_lib] == 0}] \
    "LEF and [file tail $file] name the same [llength $lef_pins] pins (LEF alone [lrange $only_lef 0 4], Liberty alone [lrange $only_lib 0 4])"
}

# Supply pins on M9 under every bump
# The chip's bumps feed the top on its M9 straps, at the points that sign-off's IR check uses.
if {$block eq "sma_top"} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach mterm [$master getMTerms] {
    set shapes([$mterm getName]) {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
          lappend shapes([$mterm getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set channel [open $::env(BUMPS)]
  set points [lrange [split [read -nonewline $channel] \n] 1 end]
  close $channel
  set missed {}
  foreach point $points {
    lassign [split $point \t] net x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set covered 0
    foreach box [expr {[info exists shapes($net)] ? $shapes($net) : {}}] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend missed $point
    }
  }
  set counts [lmap net {VDD VSS} {expr {[info exists shapes($net)] ? [llength $shapes($net)] : 0}}]
  check [expr {[llength $points] > 0 && [llength $missed] == 0}] \
    "[llength $points] bump feed points lie on M9 pins of their nets (M9 shapes VDD [lindex $counts 0], VSS [lindex $counts 1], missed [llength $missed], first [lindex $missed 0])"
}

# Every socket port reaches its pin of the block
set instance [get_cells u_block]
set unconnected 0
foreach port [get_ports *] {
  set name [get_name $port]
  if {[llength [get_pins -quiet u_block/$name]] != 1 || [get_name [get_nets -of_objects [get_pins u_block/$name]]] ne $name} {
    incr unconnected
  }
}
check [expr {[llength [get_ports *]] == $signal_pins && $unconnected == 0}] \
  "the socket links its [llength [get_ports *]] ports to the block, $unconnected unconnected"

# The views are the corner's own
set expected [dict get {slow {0.63 100} typical {0.70 25} fast {0.77 0}} $corner]
foreach {file library} $views {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set voltage none
  set temperature none
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature
  check [expr {$voltage ne "none" && $temperature ne "none" && abs($voltage - [lindex $expected 0]) < 1e-3 &&
    abs($temperature - [lindex $expected 1]) < 1e-3}] \
    "$file is at [lindex $expected 0] V and [lindex $expected 1] C (nominal $voltage V, $temperature C)"
}

# Timing arcs from each clock pin
foreach clock {clk ring_clk} {
  set arcs [llength [get_timing_edges -from [get_pins u_block/$clock]]]
  check [expr {$arcs > 0}] "$arcs timing arcs from $clock"
}

puts "$passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
