# Setup repair at placement

# We repair setup once the design is buffered, before legalization, so that the clock tree starts from a netlist
# that meets the slow corner. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
