# Global routing resources

# Reserve more of the crowded lower layers
# Metal2 and Metal3 carry most pin access; a lighter reserve above lets long nets climb.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Find the trunks again
# A clock buffer added or moved since the tree then has its rule, and its layers, before routing.
source $::env(PROJECT_FLOW_DIR)/clock_trunks.tcl

# Put the clock trunks on Metal4 and Metal5
# The clock range applies to clock nets that reach no register or macro clock pin; clock gates and partition pins
# count as such, so trunks into them keep to it only where the trunk script holds them by net.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
