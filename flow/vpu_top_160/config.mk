# vpu_top 160 MHz grade: release 1.0's settings with the grade's constraints, sample-buffer flops and antenna repair

GRADE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(GRADE_FLOW)/../vpu_top/config.mk

# netlist and constraints
# The grade starts from release 1.0's synthesized netlist, which the rules copy in.
export SDC_FILE = $(PROJECT_ROOT)/constraints/vpu_top_160.sdc

# placement
# The sample buffer leaves 1.392 ns inside the block, so its port flops go beside their pins before the chains are
# stitched by location.
export POST_GLOBAL_PLACE_TCL = $(GRADE_FLOW)/global_place.tcl
export TOP_SCAN_STITCH_TCL = $(TOP_FLOW)/scan_stitch.tcl

# routing
# The slices' abstracts carry their pins' antenna figures, so the router's own repair sees the gates and drivers
# behind them and no diode goes beside a slice pin by rule.
export PRE_GLOBAL_ROUTE_TCL =
export TOP_SLICE_INSERTION
