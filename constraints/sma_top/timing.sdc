# Top timing for the functional and MBIST clocks

# Core and ring clocks, through the scan clock muxes at the west end
create_clock -name clk -period 937 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Rows and credits, 40% of the core period
set row_inputs [get_ports {row_valid* row_data*}]
set row_outputs [get_ports {row_credit* row_up}]
set_input_delay {*}$core_clock -max 375 $row_inputs
set_input_delay {*}$core_clock -min 0 $row_inputs
set_output_delay {*}$core_clock -max 375 $row_outputs
set_output_delay {*}$core_clock -min 0 $row_outputs

# Results and overflow, 50% of the core period
set result_inputs [get_ports {res_ready ovf_ready}]
set result_outputs [get_ports {res_valid res_data* ovf_valid ovf_data*}]
set_input_delay {*}$core_clock -max 469 $result_inputs
set_input_delay {*}$core_clock -min 0 $result_inputs
set_output_delay {*}$core_clock -max 469 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# Scan chain ports outside shift, 10% of the period of each chain's own clock
# Lane chain 1 and top chain 212 hold the ring flops, and stitching keeps them on those ports.
set ring_scan_inputs [get_ports {scan_in[1] scan_in[25] scan_in[49] scan_in[73] scan_in[97] scan_in[121] scan_in[145] scan_in[169] scan_in[212]}]
set ring_scan_outputs [get_ports {scan_out[1] scan_out[25] scan_out[49] scan_out[73] scan_out[97] scan_out[121] scan_out[145] scan_out[169] scan_out[212]}]
set core_scan_inputs [get_ports {scan_in*}]
set core_scan_outputs [get_ports {scan_out*}]
foreach port $ring_scan_inputs {
  set core_scan_inputs [lsearch -all -inline -not -exact $core_scan_inputs $port]
}
foreach port $ring_scan_outputs {
  set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs $port]
}
set_input_delay {*}$core_clock -max 94 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 94 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 500 $ring_scan_inputs
set_input_delay {*}$ring_clock -min 0 $ring_scan_inputs
set_output_delay {*}$ring_clock -max 500 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0 $ring_scan_outputs

# Scan data moves only in shift, where scan_clk times these ports at 40%. Here scan_en is held
# at 0 and drives SE of every scan flop, so no flop takes its SI and no scan input carries data.
# Cut their setup checks and keep the hold checks.
set_false_path -setup -from [get_ports {scan_in*}]

# A scan output is read only in shift, so its setup check here is false as well.
set_false_path -setup -to [get_ports {scan_out*}]

# Register ring, 45% of the ring period
set_input_delay {*}$ring_clock -max 2250 [get_ports {ring_in*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in*}]
set_output_delay {*}$ring_clock -max 2250 [get_ports {ring_out*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out*}]

# Asynchronous resets
# Both resets enter two-flop synchronisers in each clock domain, so the pin to the first stage
# is bounded to one core period without clock latency and has no hold check.
set_input_delay 0 -clock clk [get_ports {rst_n ring_rst_n}]
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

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
