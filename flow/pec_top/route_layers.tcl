# -----------------------------------------------------------------------------
# route_layers.tcl : top routing layers and capacity for global route
# -----------------------------------------------------------------------------

# M8 and M9 carry only the supply mesh
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back by layer, from config.mk
foreach { layer adjustment } $::env(TOP_GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
