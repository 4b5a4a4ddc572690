# Lane functional mode

# Select functional clocks and keep scan and BIST off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source constraints/sma_lane/timing.sdc
