# Clock tree

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings_$level.tcl
source flow/platform.tcl
file mkdir $build/reports

# Start from the stitched scan database when there is one
set source_db $build/place.odb
if {[file exists $build/scan.odb]} {
  set source_db $build/scan.odb
}
puts "Reading $source_db"
read_db $source_db
read_corners
read_sdc constraints/$design/flow.sdc
set_flow_wire_rc
set_routing_layers -signal $routing_layers -clock $routing_layers

# Bar the platform's excluded cells, but free the HB delay cells for hold repair
set dont_use_masters {}
foreach pattern $dont_use_cells {
  lappend dont_use_masters {*}[get_lib_cells */$pattern]
}
set_dont_use $dont_use_masters
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Take the macro clock pins off the clock nets
# The tree builder would put the SRAMs of a lane, or the lanes of the top, on a tree of their
# own, clocked well ahead of the flops. They get branches of their own once the tree is built.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name [expr {$level eq "lane" ? {rclk wclk} : {clk ring_clk}}] {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin_name has no clock net"
    }
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Detached [llength $macro_clock_pins] macro clock pins"

# Hold the top's clock muxes beside their pins
# The tree builder moved the core mux to the middle of the strip, 311 um from its pin, which put
# 286 ps of wire buffers and a slow mux ahead of every sink.
set held_muxes {}
if {$level eq "top"} {
  foreach inst [$block getInsts] {
    if {[string match {u_*_clock_mux.*} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held_muxes $inst
    }
  }
}

# Drive each clock mux's output with one strong buffer beside it
# The mux cell alone drove the wire to the tree's root with a slew of 560 ps.
if {$level eq "top"} {
  set dbu [$block getDbUnitsPerMicron]
  foreach mux {u_core_clock_mux u_ring_clock_mux} {
    set cell [$block findInst $mux.u_cell]
    set loads {}
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set location [lmap value [$cell getLocation] {expr {double($value) / $dbu}}]
    insert_buffer -buffer_cell $clock_mux_buffer -load_pins $loads -location $location \
      -buffer_name ${mux}_output -net_name ${mux}_output
  }
}

# Buffer the shift clock's port ahead of both muxes
# The placement stage buffers no clock port, and scan_clk is a clock only in the shift mode, so
# its port met the two mux cells directly. The buffer stands between the muxes.
if {$level eq "top"} {
  set scan_clock_net [[$block findBTerm scan_clk] getNet]
  set loads {}
  set x 0
  set y 0
  foreach iterm [$scan_clock_net getITerms] {
    lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  if {[llength $loads] != 2} {
    error "scan_clk reaches [llength $loads] pins, expected the two clock muxes"
  }
  insert_buffer -buffer_cell $port_buffer -load_pins $loads \
    -location [list [expr {$x / 2.0 / $dbu}] [expr {$y / 2.0 / $dbu}]] \
    -buffer_name scan_clk_port_buffer -net_name scan_clk_port_buffer
}

# Copy the clock gates whose flops are spread
if {[info exists clock_gate_split_span]} {
  source flow/clock_gate_split.tcl
}

# Put the top's trunks and region heads ahead of the tree
if {$level eq "top"} {
  source flow/cts_top_branches.tcl
}

# Build the trees for clk and ring_clk
# The tree builder stops on a failed assertion (in cts::SinkClustering::findBestMatching) when a
# net that it splits into macro and register sinks has fewer macro sinks than the clustering size:
# on the top of commit 49cc138 a station's head reached 11 clock gates against a size of 12 and
# the stage aborted, and with the size at 11 it ran. Clock gates and lane pins are the macro
# sinks here, so the size is cut to the fewest of them on any clock net that also clocks
# registers.
set gate_clustering {}
if {[info exists clock_gate_cluster_size]} {
  set gate_cluster_size $clock_gate_cluster_size
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set macro_sinks 0
    set other_sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![string match -nocase *clk [[$iterm getMTerm] getName]]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        incr macro_sinks
      } else {
        incr other_sinks
      }
    }
    if {$other_sinks > 0 && $macro_sinks >= 2 && $macro_sinks < $gate_cluster_size} {
      puts "[$net getName] clocks $macro_sinks clock gates or lanes and $other_sinks registers"
      set gate_cluster_size $macro_sinks
    }
  }
  puts "Clock gates are clustered in groups of up to $gate_cluster_size"
  set gate_clustering [list -macro_clustering_size $gate_cluster_size \
    -macro_clustering_max_diameter $clock_gate_cluster_diameter]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$gate_clustering \
  -apply_ndr none -dont_use_dummy_load
foreach inst $held_muxes {
  puts "[$inst getName] at [lmap value [$inst getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]"
}

# Collect the nets of a clock tree through its buffers
# The search stops at clock gates, because an SRAM must never be hung on a gated clock.
proc ungated_clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets {*}[ungated_clock_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc arrival_ps {pin} {
  return [get_property $pin arrival_max_rise]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Clock pins of the flops alone, without the macros
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc flop_median {clock} {
  return [median [lmap pin [flop_clock_pins $clock] {arrival_ps $pin}]]
}

# Delay every load of a root net but the given pins by a clock buffer
proc delay_root {net skip_pins location name {update 1}} {
  global clock_delay_buffer
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ni $skip_pins} {
      lappend loads $pin
    }
  }
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -location $location \
    -buffer_name $name -net_name $name
  if {$update} {
    estimate_parasitics -placement
  }
}

# Legalize the tree's buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
if {$level eq "top"} {

  # Let the top's tree buffers move further, because the west end is packed around the ports
  detailed_placement -max_displacement {2000 300}
} else {
  detailed_placement
}
estimate_parasitics -placement

# Hang the macros and the second clock on branches of their own
source flow/cts_$level.tcl

# Legalize the branches
detailed_placement

# Read the constraints again so that port delays follow the built tree
set ::clock_tree_built 1
read_sdc constraints/$design/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "clock tree"

# Record insertion delay and skew per clock
set report $build/reports/cts_clocks.txt
sta::redirect_file_begin $report
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    puts "== $clock at $corner"
    report_clock_latency -clocks $clock -scenes $corner -digits 1
  }
}
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
sta::redirect_file_end
exec cat $report >@ stdout

write_db $build/cts_tree.odb
