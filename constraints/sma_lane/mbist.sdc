# Lane MBIST mode

# Run the BIST collars at the core clock with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

source constraints/sma_lane/timing.sdc
