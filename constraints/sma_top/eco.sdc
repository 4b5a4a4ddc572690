# Constraints for the timing ECO

source constraints/sma_top/flow.sdc

# Scan ports against the ring clock too
# A chain of ring flops is timed on clk at its ports in the flow, and that path is a crossing with
# no hold check. In shift mode both trees carry scan_clk, so its port paths need hold against the
# ring tree as well.
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_out*]
