# Constraints for the timing ECO

# Time the routed top as the flow does
source constraints/sma_top/flow.sdc
