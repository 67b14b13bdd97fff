# Below M7 the tiles leave the top no capacity, so these derates act on the spine and the channels.
# M2, M3 and M5 keep the platform's 25% for the cells' pins and rails. M4 and M6 carry the long horizontal
# bus runs of the spine with few vias, and take 15%. M7 gets none, because the node bus meets the
# tiles' pins at the full M7 pitch and runs straight down.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
