# LAYER ADJUSTMENTS
# The top uses under a third of its routing, except in the south strip, where each column bus
# passes between its port buffers and the partition pins. The partition's adjustments of 0.65
# and 0.5 left that strip no spare horizontal track, and the incremental routes after repair
# stopped there (GRT-0232), so the top routes with lower ones.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3

source $::env(CRB_TOP_FLOW)/antennas.tcl
source $::env(CRB_RC_CORNERS)
