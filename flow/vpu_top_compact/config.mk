# vpu_top compact derivative: release 1.0's settings around the compact slices, from release 1.4's patched netlist

COMPACT_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(COMPACT_FLOW)/../vpu_top/config.mk

# netlist and constraints
# The derivative starts from the netlist synthesized from release 1.4's patched sources, which the rules copy in,
# and keeps release 1.0's constraints.

# floorplan
# The spine is sized from a fresh layout's cells and the two tables at release 1.0's 66%:
#   (378,700 + 99,000) um2 / 1,963.68 um / 0.66 = 369 um, and we give it 380 um before rounding to whole rows
# (outline.py report prints the sums).
TOP_SPINE = 380
export DIE_AREA := $(shell python3 $(TOP_FLOW)/outline.py --lef $(SLICE_VIEWS)/vpu_slice.lef --spine $(TOP_SPINE) die)
export CORE_AREA := $(shell python3 $(TOP_FLOW)/outline.py --lef $(SLICE_VIEWS)/vpu_slice.lef --spine $(TOP_SPINE) core)

# routing
# The slices' abstracts carry their pins' antenna figures, so the router's own repair sees the gates and drivers
# behind them and no diode goes beside a slice pin by rule.
export PRE_GLOBAL_ROUTE_TCL =
export TOP_SLICE_INSERTION
