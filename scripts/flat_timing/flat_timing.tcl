# Flat timing of one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set label "flat timing: $mode $corner"
source flow/platform.tcl

# Read the kit's cells and the SRAM views
# The platform's macro list is cleared, because the SRAM views come from the lane's sign-off
# configuration.
set macro_masters {}
foreach file [liberty_files $corner] {
  read_liberty $file
}
foreach file $::env(SRAM_LIBERTY) {
  read_liberty $file
}

# Link both levels
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design sma_top]} {
  puts "$label: link of sma_top failed"
  exit 1
}

# Count leaf instances without a cell
# Tap cells have no Liberty and no pins, and are the only ones allowed.
set leaves 0
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    set pins [$inst pin_iterator]
    if {[$pins has_next]} {
      lappend unlinked [get_full_name $inst]
    }
    $pins finish
  }
}
$iterator finish
set lanes {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "sma_lane"} {
    lappend lanes [get_full_name $inst]
  }
}
puts "$label: linked $leaves leaf instances, [llength $unlinked] unlinked, [llength $lanes] lanes"
foreach name [lrange $unlinked 0 9] {
  puts "$label: unlinked $name"
}

# Read the top's parasitics, then the lane's once for each copy
if {$::env(USE_SPEF)} {
  if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    puts "$label: SPEF $::env(TOP_SPEF) did not read: $message"
    exit 1
  }
  foreach lane $lanes {
    if {[catch {read_spef -path $lane $::env(LANE_SPEF)} message]} {
      puts "$label: SPEF $::env(LANE_SPEF) for $lane did not read: $message"
      exit 1
    }
  }
  puts "$label: read [expr {[llength $lanes] + 1}] SPEF files"
}

# Constrain the mode
# With clock trees built, the SDC's port budgets count from the propagated mean arrival.
set ::clock_tree_built $::env(PROPAGATED)
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Derate the SRAMs as the lane's constraints do
# The top's SDC sees each lane as a block and leaves its macros out.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Report drivers without parasitics, by the instance that holds them
# The report lists each driver one space in, and the loads of a partly annotated one deeper.
if {$::env(USE_SPEF)} {
  report_parasitic_annotation -report_unannotated > $::env(REPORT_DIR)/annotation.txt
  set channel [open $::env(REPORT_DIR)/annotation.txt]
  set total 0
  set owners {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      incr total $count
    } elseif {[regexp {^ (\S+)} $line -> pin]} {
      set owner [lindex [split [string map {\\ ""} $pin] /] 0]
      dict incr owners [expr {$owner in $lanes ? $owner : "sma_top"}]
    }
  }
  close $channel
  dict for {owner count} $owners {
    puts "$label: $count unannotated drivers in $owner"
  }
  puts "$label: parasitics, $total unannotated drivers"
} else {
  puts "$label: parasitics skipped, no SPEF read"
}

# Report worst slack and total negative slack, in ps
foreach {check delay} {setup max hold min} {
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    puts "$label: no $check paths"
    continue
  }
  # Take the path's figures first, because the total below frees the path ends.
  set path_end [lindex $path_ends 0]
  set worst [expr {[$path_end slack] * 1e12}]
  set endpoint [get_full_name [$path_end pin]]
  set tns [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
  puts [format "%s: %s worst %.1f ps, tns %.1f ps, at %s" $label $check $worst $tns $endpoint]
}

# Keep the worst paths with their clocks
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  > $::env(REPORT_DIR)/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  > $::env(REPORT_DIR)/hold_paths.txt
puts "$label: done"
