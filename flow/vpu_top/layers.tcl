# routing layers and global-route capacity

# The top's signals use Metal2 to TopMetal1; TopMetal2 carries only the power grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# The spine's rows are only half full, but the south channel carries the whole AXI4-Lite, fault and test bus
# (about 130 wires) up its 40 um, so the top keeps most of each layer's capacity for global routing. Between the
# repeater islands the bus runs straight on Metal2 and Metal4, which needs little reserve for detailed routing.
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
