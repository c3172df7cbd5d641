# CLOCK GATE ROOTS AND FAR SINKS
source $::env(CRB_GATE_ROOTS)
source $::env(CRB_FAR_SINKS)

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(CRB_PART_SDC)
source $::env(CRB_RC_CORNERS)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
