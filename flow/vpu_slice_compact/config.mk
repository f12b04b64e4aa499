# vpu_slice compact derivative: release 1.0's settings and macro arrangement in a smaller square

COMPACT_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(COMPACT_FLOW)/../vpu_slice/config.mk

# netlist and constraints
# The derivative starts from release 1.0's synthesized netlist, which the rules copy in, and keeps its constraints.

# floorplan
# The core side is sized for about 70% routed utilization, not the specification's 52% at the start, which the
# derivative cannot hold (plan, section "Compact derivative"):
#   SRAMs 291,510 um2 + routed cells about 335,000 um2 = 626,510 um2; / 0.70 = 895,000 um2, a side of about 946 um
#   the goal's die side of at most 961.77 um less two margins of 6.72 um leaves 948.33 um, rounded down to
#   1,975 sites (948.00 um); the die is 961.44 um square (924,367 um2)
#   starting utilization (291,510 + 294,855) / (948.00 x 945.00, the rows start on the row grid) = 65.5%
export SLICE_CORE_SIDE = 948.00
# The checkpoint banks stay stacked in the middle as in release 1.0. Side by side across the middle, they gave 5% more
# wire, an overflowing gcell and lane A's copy wires 76% longer at placement (run record compact_1).
export SLICE_MACRO_ARRANGEMENT ?= stacked

# placement
# The lane bands hold about 55% of the free core at the start and about 64% once repaired, so the target density is
# set a little above that.
export PLACE_DENSITY = 0.66
