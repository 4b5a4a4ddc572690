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

# Scan chain ports outside shift
# Scan data moves only in the shift mode, where scan_clk times these ports at 40%. Here scan_en is
# held at 0, so a scan input reaches nothing but the scan pins of its chain's first flops, whose
# value the flops never take, and a scan output is read only in shift. The setup checks are
# therefore false. Each port keeps a hold check against both clocks, since a port can lead to a
# chain of core or of ring flops.
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$core_clock -max 94 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 94 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_input_delay {*}$ring_clock -max 500 -add_delay $scan_inputs
set_input_delay {*}$ring_clock -min 0 -add_delay $scan_inputs
set_output_delay {*}$ring_clock -max 500 -add_delay $scan_outputs
set_output_delay {*}$ring_clock -min 0 -add_delay $scan_outputs
set_false_path -setup -from $scan_inputs
set_false_path -setup -to $scan_outputs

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
