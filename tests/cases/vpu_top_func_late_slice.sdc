# vpu_top functional mode with the clock tree of u_slice0 slowed to twice its delay, so that the slice clocks late

source constraints/vpu_top_func.sdc

# A derate on the slice's own tree buffers stands for a top tree that reaches u_slice0/clk no earlier than the
# top's registers.
set_timing_derate -early 2.0 -cell_delay [get_cells u_slice0/clkbuf_*]
set_timing_derate -late 2.0 -cell_delay [get_cells u_slice0/clkbuf_*]
