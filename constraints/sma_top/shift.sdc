# Top scan shift mode

# Shift clock, selected for both domains at the clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift with scan enabled and BIST off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, 40% of the shift period against the mean clock arrival
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]
set data_inputs [get_ports {row_valid* row_data* res_ready ovf_ready ring_in* scan_in*}]
set data_outputs [get_ports {row_credit* row_up res_valid res_data* ovf_valid ovf_data* ring_out* scan_out*}]
set_input_delay {*}$shift_clock -max 4000 $data_inputs
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_output_delay {*}$shift_clock -max 4000 $data_outputs
set_output_delay {*}$shift_clock -min 0 $data_outputs

# Asynchronous resets
# Both resets enter two-flop synchronisers, so the pin to the first stage is bounded to one
# core period without clock latency and has no hold check.
set_input_delay 0 -clock scan_clk [get_ports {rst_n ring_rst_n}]
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
