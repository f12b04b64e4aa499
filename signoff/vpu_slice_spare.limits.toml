# vpu_slice, spare base: the specification's limits for the slice partition of the compact derivative with spare cells
kind = "block"
kit = "ihp-sg13g2"
cells = 37000                       # twice the slice's estimate of 18,500 instances

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail; the top's drop adds to it

[timing]
max_delay_ns = 7.142

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.215]

# outline of the derivative, kept with the spares: 20% less than release 1.0's die
[[goal]]
figure = "die_area_um2"
max = 925000                        # 961.77 um square
