# Global routing capacity

# The placer spread the cells for a reserve of 30% on every layer (routing_layers.tcl). No layer is a quarter
# full, but the port wires and the pin wires of lane B's scratchpad crowd Metal2 and Metal3 at its north-west
# corner, so the global router gets more of Metal4 and Metal5, where those wires can climb.
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
