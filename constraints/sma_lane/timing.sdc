# Lane timing for the functional and MBIST clocks

# Core and ring clocks
create_clock -name clk -period 937 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they are derated by 10% at both corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Environment
# The lane views are written without the driver, because the timing model would count it into every arc.
if {![info exists ::lane_view_session]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# A lane port is timed from a register in the spine station beside the lane pair to a
# register at the lane edge, or back. Of the 937 ps period the station side is given 55%
# (515 ps): about 50 ps of clock to output, up to 150 um of buffered wire along the spine to
# the pin's column, and up to 60 ps of skew between the spine's tree and the lane's tree. The
# lane keeps 45% (422 ps, 28 ps of it uncertainty) for one buffered hop between its pin and
# its edge register. The station stands beside its pair and the pins keep one order along
# the spine edge in R0 and in MX, so the same split holds at all eight placements. Ring ports
# take 45% of the ring period as at the top. The minimum delays are 0 ps, so the lane meets
# hold against a neighbour that launches at the mean clock arrival with no wire.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core ports
set core_inputs [get_ports {rst_n cross_rst_n in_valid in_row* ovf_ready drain_start res_ready bist_start}]
set core_outputs [get_ports {in_credit idle ovf_valid ovf_row* group_count* res_valid res_group* res_last}]
set_input_delay {*}$core_clock -max 515 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 515 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring ports
# The node number is strapped by the top and is timed with the ring inputs that it qualifies.
set ring_inputs [get_ports {ring_rst_n ring_cross_rst_n ring_in* node_id*}]
set ring_outputs [get_ports {ring_out*}]
set_input_delay {*}$ring_clock -max 2250 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2250 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan chain ports, 55% of the period of each chain's own clock
# Chain 1 holds the ring flops, and stitching keeps it on that port.
set ring_scan_input [get_ports {scan_in[1]}]
set ring_scan_output [get_ports {scan_out[1]}]
set core_scan_inputs [lsearch -all -inline -not -exact [get_ports {scan_in*}] $ring_scan_input]
set core_scan_outputs [lsearch -all -inline -not -exact [get_ports {scan_out*}] $ring_scan_output]
set_input_delay {*}$core_clock -max 515 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 515 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 2750 $ring_scan_input
set_input_delay {*}$ring_clock -min 0 $ring_scan_input
set_output_delay {*}$ring_clock -max 2750 $ring_scan_output
set_output_delay {*}$ring_clock -min 0 $ring_scan_output

# Crossings between the core and ring clocks
# Both directions pass through two-flop synchronisers or hold their data under a handshake,
# so each path is bounded to one core period without clock latency and has no hold check. The
# timing ECO keeps the hold checks (eco_crossing_hold), because in shift mode both trees carry
# scan_clk and a crossing is then an ordinary path with the same edge at both ends.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
if {![info exists ::eco_crossing_hold]} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
