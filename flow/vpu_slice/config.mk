# vpu_slice layout settings for OpenROAD-flow-scripts

SLICE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)
SLICE_BUILD ?= $(PROJECT_ROOT)/build/vpu_slice

export DESIGN_NAME = vpu_slice
export DESIGN_NICKNAME = vpu_slice
export PLATFORM = ihp-sg13g2

# netlist and constraints
# Synthesis runs before the flow, which only copies its netlist.
export SYNTH_NETLIST_FILES ?= $(SLICE_BUILD)/synth/vpu_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/vpu_slice.sdc

# approved cells
include $(SLICE_BUILD)/cells/approved.mk
export DONT_USE_CELLS += $(APPROVED_DONT_USE)

# SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast
# every stage estimates wires at each corner with the spread that sign-off extracts with
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/corner_rc.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(SLICE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(SLICE_FLOW)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW)/pins.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/rows.tcl
# the same 10 um keep-out as rows.tcl, for the placer's soft blockages around the macros
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# placement
# The logic bands hold about two fifths of the free core once the macros and their keep-outs are taken out, so
# the target density is set a little above that.
export PLACE_DENSITY = 0.50
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(SLICE_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100

# clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too. Without a bound on skew the tree builder clocks the
# SRAMs about 1 ns ahead of the registers, which spares hold buffers but leaves the slice with no single insertion
# delay for the top to lead its clock pin by, so the skew is held to 150 ps.
export CTS_CLUSTER_SIZE = 8
CLOCK_SKEW_LIMIT = 0.15
include $(PROJECT_ROOT)/tools/layout.mk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/cts.tcl
export SLICE_CONSTRAINTS = $(SDC_FILE)

# timing repair
# The SRAMs' inputs need 0.80 to 0.91 ns of hold at the slow corner. Hold repair aims 0.15 ns past every
# requirement at both corners, because global routing overestimates the long write-bus nets that also feed the
# signatures, and at the scratchpad inputs extraction took up to 0.09 ns from the estimate.
export HOLD_SLACK_MARGIN = 0.15

# routing and fill
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl
# Fill cells only, because decap cells break the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
