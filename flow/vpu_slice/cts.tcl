# Constraints and timing repair after the clock tree

# Port budgets count from the mean clock arrival at the registers, which the tree has just set, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_CONSTRAINTS)
estimate_parasitics -placement
report_clock_skew -digits 3

# setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
