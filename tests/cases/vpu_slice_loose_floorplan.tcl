# Slice outline with a 1,200 um core, which starts the slice near 41% utilization

set core_side 1200.00
set core_margin 6.72
