# Global routing layers

# Route signals from Metal2 to TopMetal1
# The router keeps part of each layer's tracks for pin access and detours:
# most on Metal2, which holds the cells' pin access, less on Metal3, and a
# little on Metal4 and Metal5. TopMetal1 keeps all its tracks, because a
# gcell holds only two of them and any cut takes a whole track, which took
# 42% of the layer where 15% was asked.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0
