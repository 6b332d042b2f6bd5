# Global routing resources

# Reserve a share of every routing layer
# The placer reads these too, so they stay even here; the global-route hook raises them on the lower layers.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
