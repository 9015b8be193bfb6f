# LAYER CAPACITY
# The floorplan's reductions leave a few hundred tracks over capacity at the mouths of the
# SRAM channels, where the pins of two banks leave through about 100 um of horizontal
# tracks. These values take the global route to a handful of tracks over.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# CLOCK LAYERS
# Clock nets above the leaves, the trunks among them, go on Metal4 and Metal5.
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
