# vpu_slice, 160 MHz grade: the specification's limits for the slice partition at the faster core clock
kind = "block"
kit = "ihp-sg13g2"
cells = 37000                       # twice the slice's estimate of 18,500 instances

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail; the top's drop adds to it

[timing]
max_delay_ns = 6.25

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.215]

# outline of release 1.0, kept so that the grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 1157100                       # 1,075.68 um square
