# Routing layers

# Signals stay on Metal1 to Metal5, and TopMetal1 carries only the supply straps that the top connects to.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# We keep 30% of every layer's capacity for the detailed router, in place of the kit's 5%, because on this kit the
# router spends most of its time where global routing filled Metal2 and Metal3. The placer reads the same figures
# when it spreads cells for routability.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
