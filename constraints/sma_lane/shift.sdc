# Lane scan shift mode

# Shift clock
# The top selects scan_clk at its clock muxes, so in this mode both clock ports carry it.
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]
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

# The SRAMs have a typical view only, so they are derated by 10% at both corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, 40% of the shift period against the mean clock arrival
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]
set data_inputs [get_ports {rst_n cross_rst_n ring_rst_n ring_cross_rst_n node_id* in_valid in_row* ovf_ready drain_start res_ready bist_start ring_in* scan_in*}]
set data_outputs [get_ports {in_credit idle ovf_valid ovf_row* group_count* res_valid res_group* res_last ring_out* scan_out*}]
set_input_delay {*}$shift_clock -max 4000 $data_inputs
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_output_delay {*}$shift_clock -max 4000 $data_outputs
set_output_delay {*}$shift_clock -min 0 $data_outputs
