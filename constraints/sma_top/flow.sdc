# Top constraints for the flow

# Select the functional clocks at the mux cells rather than at the test_mode port
# A constant port net is left unbuffered by repair, and test_mode also reaches every clock gate.
set_case_analysis 1 [get_pins {u_core_clock_mux.u_cell/A2 u_ring_clock_mux.u_cell/A2}]
set_case_analysis 0 [get_pins {u_core_clock_mux.u_cell/B2 u_ring_clock_mux.u_cell/B2}]

source constraints/sma_top/timing.sdc

# Static test inputs
# Test, scan and BIST enables are left free, so that repair buffers their nets to every clock
# gate and scan flop, and shift and BIST paths are placed. They hold still in every mode and
# the shift clock is 10 ns, so their trees are bounded at half the shift period.
set static_inputs [get_ports {test_mode scan_en mbist_mode}]
set_input_delay {*}$core_clock -max 0 $static_inputs
set_input_delay {*}$core_clock -min 0 $static_inputs
set_max_delay 5000 -from $static_inputs

# Fanout limit for repair
# Without it repair leaves nets of about a hundred loads on one buffer, whose slew fails after
# global routing, where repair can no longer split them.
set_max_fanout 32 [current_design]
