# LAYER ADJUSTMENTS
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# TopMetal1 carries the supply straps every 37.8 um and long signals only between them.
set_global_routing_layer_adjustment TopMetal1 0.3

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
