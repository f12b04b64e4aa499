# The simulator and its command lines

SIM_EXE ?= /usr/local/bin/poppy
SIM_THREADS ?= 3

# gate-level run, four-state from X with the kit's cell models
# $(call SIM_NETLIST,TOP,SEED) is followed by a file list. The cells' specify blocks hold no delays, so they are left
# out, and their timing checks with them.
SIM_NETLIST = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --top $(1) --seed $(2) -f

# RTL run, four-state, for the reset test of the control outputs
# $(call SIM_RTL,TOP) is followed by a file list. The bench has no timescale line of its own.
SIM_RTL = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads 1 --top $(1) -f
