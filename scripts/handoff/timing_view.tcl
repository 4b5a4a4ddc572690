# Hand-off timing view of one level at one corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set build $::env(BUILD_DIR)
set output $::env(OUTPUT)
set work $::env(WORK_DIR)
source flow/settings_$level.tcl
source flow/platform.tcl

# Load one corner alone, so that the view keeps that corner's own clock-to-output
read_db $build/final.odb
read_corners [list $corner]
read_spef $::env(SPEF)

# Copy the functional constraints without the driving cell, which the view would count into every arc
set channel [open $::env(SDC)]
set lines [split [read -nonewline $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "no set_driving_cell in $::env(SDC)"
}

# Count the top's port delays from the clock pin
# The reference register's clock arrival moves with the derates, and would then count in the
# derates' effect on every port below. write_timing_model sets port delays of its own.
if {$level eq "top"} {
  set kept [lmap line $kept {regsub -all {\s*-reference_pin \[get_pins \{[^\}]+\}\]} $line {}}]
}
set view_sdc $work/${design}_${corner}_view.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $view_sdc

# Time the level once before the model is written
# Without it the lane's clock-to-output arcs came out about 22 ps short at SS, the delay of the
# wire between the output buffer and the pin.
report_worst_slack -max

# The lane's view is the one that the top is built and signed off with, nominal like the flow's
if {$level eq "lane"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $output
  puts "Wrote $output"
  exit
}

# Write the top's model, which holds nominal delays
# write_timing_model leaves out set_timing_derate, so the OCV is measured below and added to the
# model's arcs by ocv_view.py.
set model $work/${design}_${corner}_nominal.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Report the slack at every input and the arrival at every output, by transition
# An output's arrival is read with report_arrival, which also gives it where a false path leaves
# the port without a setup check (the scan outputs).
proc port_timing {file} {
  set channel [open $file w]
  puts $channel "port\tquantity\trise_ps\tfall_ps"
  foreach port [all_inputs] {
    foreach delay {max min} {
      set values [lmap edge {rise fall} {get_property $port slack_${delay}_$edge}]
      puts $channel [join [list [get_full_name $port] slack_$delay {*}$values] \t]
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_arrival -digits 3 $name
    set text [sta::redirect_string_end]
    set arrivals [dict create max,rise {} max,fall {} min,rise {} min,fall {}]
    foreach {whole rise_min rise_max fall_min fall_max} \
      [regexp -all -inline -line {^\(\S+ [\^v]\) r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)} $text] {
      dict lappend arrivals max,rise $rise_max
      dict lappend arrivals max,fall $fall_max
      dict lappend arrivals min,rise $rise_min
      dict lappend arrivals min,fall $fall_min
    }
    foreach delay {max min} {
      set values [lmap edge {rise fall} {
        set list [dict get $arrivals $delay,$edge]
        expr {$list eq "" ? "none" : ($delay eq "max" ? [tcl::mathfunc::max {*}$list] : [tcl::mathfunc::min {*}$list])}
      }]
      puts $channel [join [list $name arrival_$delay {*}$values] \t]
    }
  }
  close $channel
  puts "Wrote the timing of [llength [all_inputs]] inputs and [llength [all_outputs]] outputs to $file"
}

# Measure the ports with the derates, then without
set written_sdc $work/${design}_${corner}_written.sdc
write_sdc -no_timestamp $written_sdc
set derated $work/${design}_${corner}_derated.tsv
set nominal $work/${design}_${corner}_nominal.tsv
port_timing $derated
unset_timing_derate
report_worst_slack -max
port_timing $nominal

# Add the OCV to the model, a late view for setup and an early view for hold
exec python3 scripts/handoff/ocv_view.py --model $model --derated $derated --nominal $nominal --sdc $written_sdc \
  --output $output --min-output $::env(MIN_OUTPUT) >@ stdout 2>@ stderr
