# Global routing on Metal2 to Metal5. Metal2 and Metal3 keep some room for the detailed router,
# which the crowded lower layers need on this kit; with 0.65 and 0.5 there the block overflowed
# almost everywhere (run flow-12).
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
