# vpu_top, 160 MHz grade: the specification's limits for the top level at the faster core clock
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                       # twice the top's own estimate of 11,000 instances

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail; the slices' drop adds to it

[timing]
max_delay_ns = 6.25                 # reset inputs reach their synchronizers within one core period

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks: the AXI clock is divided from the core clock, so it needs its own entry
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 12.5                    # exactly twice the core period
uncertainty_ns = [0.05, 0.215]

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

# port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["sb_*"]
modes = ["func"]
input_ns = [0.0, 4.643]             # stated in ns: the buffer's ECC decode and ready logic, not scaled
output_ns = [0.0, 4.643]

[[timing.port]]
name = ["rs_*"]
modes = ["func"]
input_ns = [0.0, 3.2]               # stated in ns, not scaled
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["axi_*", "fault_*"]
modes = ["func"]
input_ns = [0.0, 5.714]             # 40% of the 70 MHz period, on axi_clk, not scaled
output_ns = [0.0, 5.714]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.5]               # 40% of the core period for test and reset ports
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]              # 40% of the scan period
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: the sustained workload prints FIGURE block_cycles
[[goal]]
figure = "bench_block_cycles"
max = 263

# outline of release 1.0, kept so that the grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 5662500                       # 2,232.48 x 2,536.38 um
