# ============================================================================
# route_layers.tcl  Global routing capacity reserve per layer
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity reserve
# The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so every
# north-south net of the line-buffer and cache tiers squeezes through the gaps
# between macros. The placement's reserve of 0.65 on Metal2 overflowed there
# (9,133 gcells, all vertical), so routing keeps less back on every layer.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

source [file join [file dirname [info script]] cell_padding.tcl]
