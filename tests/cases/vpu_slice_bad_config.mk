# slice layout settings that let signals onto TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_V = Metal2 Metal4
export MACRO_PLACE_HALO = 10 10
