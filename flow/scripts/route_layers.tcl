# ==============================================================================
# route_layers.tcl : signal and clock routing layers
# ==============================================================================

# Clock nets are held to the trunk layers (slice M5-M6, top M6-M7), so the
# trunk from the clock pin to the first branch stays there too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

# The placer reads the adjustment too, so placement keeps the stock value
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
