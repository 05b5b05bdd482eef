# Timing repair at placement

# Repair setup against the placement margin
# This is the repair that sets the datapath. The margin carries what the
# tree will cost (its skew and clock-path variation), so that the repairs
# after the tree only mend the paths that the tree itself breaks.
# Pins are not swapped nor cones rebuilt, so that the placed netlist keeps the
# logic of synthesis and its equivalence proof stays short.
estimate_parasitics -placement
repair_timing_helper -setup -skip_pin_swap

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
