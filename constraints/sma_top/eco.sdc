# Constraints for the timing ECO

# The ECO times the routed top as the flow does. The scan outputs' cross-clock bound, which was
# first set here alone, is part of the top's timing constraints.
source constraints/sma_top/flow.sdc
