# Constraints for the timing ECO

source constraints/sma_lane/flow.sdc

# Crossings as the top delivers them in shift
# In shift both pins carry scan_clk from the top's two trees, which share no buffer below the scan
# clock muxes. The pins can see the edge up to 45 ps apart, and on-chip variation on the unshared
# trees adds about 50 ps at SS, so every path between the two clocks keeps 100 ps more hold.
set_clock_uncertainty -hold 108 -from [get_clocks clk] -to [get_clocks ring_clk]
set_clock_uncertainty -hold 108 -from [get_clocks ring_clk] -to [get_clocks clk]
