# Settings of the metal-only ECO (flow/metal); the plan's section on it derives them.

# threads of the routing session, pinned so that a rerun repeats exactly
METAL_THREADS := 4

# spares come from the register file's clusters alone, and decodes are tapped from its own cones
METAL_REGION := regfile
METAL_SCOPE := u_regfile.

# spare masters, as the cluster list names them
METAL_MUX := sg13g2_mux2_1
METAL_NAND2 := sg13g2_nand2_2
METAL_NOR2 := sg13g2_nor2_2

# the kit's fanout limit, which binds every touched net
METAL_FANOUT_LIMIT := 8

# New branches route under the held layers, whose every shape stays as in release 1.6.
METAL_ROUTING_LAYERS := Metal2-Metal4
METAL_HELD := Metal5,TopMetal1,TopMetal2,Via4,TopVia1,TopVia2

# um of fixed wiring kept around the new branches' pins in the routing session
METAL_WINDOW := 20
