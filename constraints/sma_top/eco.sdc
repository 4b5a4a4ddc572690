# Constraints for the timing ECO

source constraints/sma_top/flow.sdc
