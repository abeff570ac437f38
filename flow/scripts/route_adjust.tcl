# ==============================================================================
# route_adjust.tcl : global route capacity by layer
# ==============================================================================

# Lower layers lose most to cell pins, rails and the SRAM pin faces
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
