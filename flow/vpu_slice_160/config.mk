# vpu_slice 160 MHz grade: release 1.0's settings with the grade's constraints and clock tree

GRADE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(GRADE_FLOW)/../vpu_slice/config.mk
include $(GRADE_FLOW)/sram_lead.mk

# netlist and constraints
# The grade starts from release 1.0's synthesized netlist, which the rules copy in.
export SDC_FILE = $(PROJECT_ROOT)/constraints/vpu_slice_160.sdc

# clock tree
# The SRAMs get their lead once the registers' tree is built, then setup and hold are repaired as in release 1.0.
export POST_CTS_TCL = $(GRADE_FLOW)/cts.tcl
export SLICE_REPAIR_TCL = $(SLICE_FLOW)/cts.tcl
export SRAM_LEAD_TARGET = $(SRAM_LEAD_TARGET_slow)
