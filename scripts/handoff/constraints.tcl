# Self-contained hand-off constraints

set level $::env(LEVEL)
set mode $::env(MODE)
set build $::env(BUILD_DIR)
set output $::env(OUTPUT)
source flow/settings_$level.tcl
source flow/platform.tcl

# Load the final layout at every corner, the lane views from LANE_DIR at the top
set corners {slow typical fast}
read_db $build/final.odb
read_corners $corners
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# Read the mode's constraints as sign-off does, after the clock tree
# at_mean_arrival picks the register nearest the mean clock arrival at all three corners, so
# the one reference pin that it names serves every corner.
set ::clock_tree_built 1
set source_file constraints/$design/$mode.sdc
read_sdc $source_file

proc reference_pin {clock} {
  set found [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $found] != 1} {
    error "expected one reference pin for $clock, found [llength $found]"
  }
  return [lindex [split [lindex $found 0] ,] 1]
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

# Copy a constraint file, with the files that it sources in place of their source lines
# Blocks that the flow skips in its own sessions (a lane view's, the timing ECO's) are kept, as
# sign-off reads them.
proc inline {file} {
  set text {}
  set skipping_guard 0
  foreach line [read_lines $file] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      lappend text {*}[inline $included]
    } elseif {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
      continue
    } elseif {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> indent name clock]} {
      set pin [reference_pin $clock]
      puts "$name: $clock against $pin"
      lappend text "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } elseif {[regexp {^if \{!\[info exists ::(lane_view_session|eco_crossing_hold)\]\} \{$} $line]} {
      set skipping_guard 1
    } elseif {$skipping_guard && $line eq "\}"} {
      set skipping_guard 0
    } elseif {$skipping_guard} {
      lappend text [string trimleft $line]
    } else {
      lappend text $line
    }
  }
  return $text
}

set lines [inline $source_file]

# Stop on anything that still needs the repository or sign-off's procedures
foreach line $lines {
  if {[regexp {^\s*(source|if)\s|at_mean_arrival|::} $line]} {
    error "line left unresolved in $mode constraints: $line"
  }
}

# Name each clock's reference register, and propagate the built clocks
set header [list [lindex $lines 0] \
  "# The port budgets count from the register named on each clock's -reference_pin, the one" \
  "# nearest the mean clock arrival of the routed $design at SS, TT and FF."]
set footer [list "" "# Clocks are built" "set_propagated_clock \[all_clocks\]"]
set channel [open $output w]
puts $channel [join [concat $header [lrange $lines 1 end] $footer] \n]
close $channel
puts "Wrote $output"
