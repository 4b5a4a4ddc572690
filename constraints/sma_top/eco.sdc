# Constraints for the timing ECO

source constraints/sma_top/flow.sdc

# Scan outputs across clocks
# The lane's timing view folds its own clock tree into the arcs to its scan outputs, so the
# latency that the cross-clock bound ignores in the flat netlist stays in the path here, and a ring
# chain of an east lane misses the core period by about 400 ps. Like the scan inputs, the same wire
# is timed against its own clock's output delay, so the crossing is bounded by one ring period alone.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -through $scan_outputs -to [get_clocks ring_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -through $scan_outputs -to [get_clocks clk]
