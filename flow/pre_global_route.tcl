# CLOCK LAYERS
# Clock nets keep to M5 and M6, the layers whose resistance the tree was built for.
set_routing_layers -clock M5-M6

