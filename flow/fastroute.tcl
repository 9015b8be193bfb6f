# Signals stay on Metal1 to Metal5. Metal1 is mostly taken by pins and rails, and a
# crowded Metal2 slows the detailed router.
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal1-Metal5
