# ============================================================================
# route_layers.tcl  Global routing capacity reserve per layer
# ============================================================================

# Metal2 carries the pin access of every cell and the SRAMs' pins, so it keeps
# most in reserve. Detailed routing then converges in about half the time.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
