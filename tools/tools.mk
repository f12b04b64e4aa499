# The team's tools and their options; everything outside tools/ reaches them through these variables.

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# synthesis
# The script reads the level's files and settings from the environment (DESIGN_NAME, SYNTH_RTL, SYNTH_LIBS ...).
SYNTH_EXE ?= /usr/local/bin/gatesyn
SYNTH_THREADS ?= 6
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# place and route, also as the flow's OpenROAD
LAYOUT_EXE ?= /usr/local/bin/laypnr
LAYOUT_CMD = $(LAYOUT_EXE) -no_init -exit
export OPENROAD_EXE = $(LAYOUT_EXE)
NUM_CORES ?= 6
export NUM_CORES

# equivalence
EQUIV_EXE ?= /usr/local/bin/eqcheck
EQUIV_THREADS ?= 6
EQUIV_CMD = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) python3 $(TOOLS_DIR)/equivalence.py --threads $(EQUIV_THREADS)
