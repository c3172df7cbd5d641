# LAYER ADJUSTMENTS
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# TopMetal1 carries the supply straps every 37.8 um and long signals only between them.
set_global_routing_layer_adjustment TopMetal1 0.3

# The clock trunk and branches stay on Metal4 and Metal5. The router keeps this range for
# clock nets that drive no register, so the leaf nets route as signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
