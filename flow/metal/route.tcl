# Metal-only ECO, routing step: the new branches alone, in a scratch session
#
# The scratch DEF holds only the nets that gain pins, each with its new pins and the nearest pin that keeps its
# wiring, and every other wire near the change as fixed shapes of one special net. So the router cannot move a
# neighbour, and it lays the branches on Metal2 to Metal4 only, under the held layers.

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_SCRATCH_DEF)
set_thread_count $::env(METAL_THREADS)

set_routing_layers -signal $::env(METAL_ROUTING_LAYERS)
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(METAL_ROUTING_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(METAL_ROUTING_LAYERS) -] 1] \
    -droute_end_iter 64 -verbose 1 -output_drc $::env(METAL_ROUTE_DRC)
write_def $::env(METAL_ROUTED_DEF)
