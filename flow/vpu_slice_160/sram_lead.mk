# SRAM clock lead of the 160 MHz grade's slice, in ns at each corner

# planned lead at the slow corner, which the tree's script aims for
SRAM_LEAD_TARGET_slow := 0.30

# windows that the routed slice must meet, min and max
SRAM_LEAD_WINDOW_slow := 0.20 0.40
SRAM_LEAD_WINDOW_fast := 0.05 0.20
