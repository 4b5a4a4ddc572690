# Port slack of the top at one corner, from its own layout or from its timing view

set corner $::env(CORNER)
set source $::env(SOURCE)

# Take every path in full, since the constraints are read from the work folder
foreach name {HANDOFF_DIR WORK_DIR VIEW VIEW_MIN SOCKET VIEW_SDC OUTPUT SDC_OUTPUT REFERENCE_OUTPUT} {
  if {[info exists ::env($name)]} {
    set ::env($name) [file normalize $::env($name)]
  }
}
set handoff $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
source flow/platform.tcl

# Load the top as sign-off times it: the final netlist and parasitics, the lanes by their views
if {$source eq "layout"} {
  read_technology
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_lef $handoff/lef/sma_lane.lef
  read_liberty $handoff/lib/sma_lane_$corner.lib
  read_verilog $handoff/netlist/sma_top.v
  link_design sma_top
  cd $work
  read_sdc $handoff/sdc/sma_top_func.sdc
  read_spef $handoff/spef/sma_top_$corner.spef
} else {

  # Or a socket that holds the top by its abstract and its late and early views
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_lef $handoff/lef/sma_top.lef
  read_liberty -max $::env(VIEW)
  read_liberty -min $::env(VIEW_MIN)
  read_verilog $::env(SOCKET)
  link_design sma_top_socket
  cd $work
  read_sdc $::env(VIEW_SDC)
}
set_operating_conditions -analysis_type on_chip_variation
report_worst_slack -max
report_worst_slack -min

# Worst setup and hold slack through every data port
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set inputs [lmap port [all_inputs] {if {[get_full_name $port] in $clock_ports} continue; set port}]
set outputs [all_outputs]

proc slack_of {port delay} {
  set value [get_property $port [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  return [expr {$value eq "" || abs($value) > 1e20 ? "none" : [format %.2f $value]}]
}

set channel [open $::env(OUTPUT) w]
puts $channel "port\tdirection\tsetup_ps\thold_ps"
set count 0
foreach {direction ports} [list input $inputs output $outputs] {
  foreach port $ports {
    puts $channel [join [list [get_full_name $port] $direction [slack_of $port max] [slack_of $port min]] \t]
    incr count
  }
}
close $channel
puts "Wrote the slack of $count ports to $::env(OUTPUT)"

# Write the constraints as timed, with each reference register's clock arrival, for the view's socket
if {$source eq "layout"} {
  write_sdc -no_timestamp $::env(SDC_OUTPUT)
  set channel [open $::env(REFERENCE_OUTPUT) w]
  puts $channel "pin\tmax_ps\tmin_ps"
  set text [read [set file [open $handoff/sdc/sma_top_func.sdc]]]
  close $file
  foreach {whole name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    set pin [get_pins $name]
    puts $channel [format "%s\t%.3f\t%.3f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $channel
}
