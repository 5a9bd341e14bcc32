# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A third of each layer is held back for the detailed router's vias and pin
# access
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
