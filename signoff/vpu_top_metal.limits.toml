# vpu_top, metal revision 1: the specification's limits for the top level of the compact derivative, changed in the metal layers on its spare base
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                       # twice the top's own estimate of 11,000 instances

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail; the slices' drop adds to it

[timing]
max_delay_ns = 7.142                # reset inputs reach their synchronizers within one core period

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks: the AXI clock is divided from the core clock, so it needs its own entry
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 14.284                  # exactly twice the core period
uncertainty_ns = [0.05, 0.215]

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

# port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["sb_*"]
modes = ["func"]
input_ns = [0.0, 4.643]             # 65% of 7.142 ns
output_ns = [0.0, 4.643]

[[timing.port]]
name = ["rs_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["axi_*", "fault_*"]
modes = ["func"]
input_ns = [0.0, 5.714]             # 40% of 14.284 ns, on axi_clk
output_ns = [0.0, 5.714]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.857]             # 40% of the core period for test and reset ports
output_ns = [0.0, 2.857]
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

# outline of the derivative, kept through the metal change: four compact slices, the channel of at most 40 um and a spine about 66% used,
# 16% less than release 1.0's die
[[goal]]
figure = "die_area_um2"
max = 4750000                       # about 2,004 x 2,370 um
