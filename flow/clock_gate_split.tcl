# Clock gate cloning

# Split the flops of each clock gate into clusters no wider than clock_gate_split_span
# Synthesis gives one gate to each enable, and at the top some gates clock flops spread over
# 170 um, whose branch then starts 150 ps ahead of its flops and takes that from the enable path.
# Each further cluster gets a copy of the gate at its centre, on the same clock, enable and test
# enable nets.
proc gate_clusters {sinks span minimum} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $sinks] < 2 * $minimum} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_clusters [lrange $sorted 0 $half-1] $span $minimum] \
    [gate_clusters [lrange $sorted $half end] $span $minimum]]
}

set dbu [$block getDbUnitsPerMicron]
set span [expr {round($clock_gate_split_span * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} {
    continue
  }
  set clusters [gate_clusters $sinks $span $clock_gate_split_minimum]
  set index 0
  foreach cluster $clusters {
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }

    # Copy the gate onto the same input nets and move the cluster to its output
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
    foreach pin_name {CLK ENA SE} {
      set net [[$gate findITerm $pin_name] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin_name] connect $net
      }
    }
    set output [odb::dbNet_create $block [$gate getName]_copy_${index}_clk]
    [$copy findITerm GCLK] connect $output
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
    incr index
  }
}
global_connect
puts "Added $copies clock gate copies to [llength $gates] gates"
detailed_placement
