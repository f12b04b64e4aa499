# vpu_top layout settings for OpenROAD-flow-scripts, by stage of the flow

TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD ?= $(PROJECT_ROOT)/build/vpu_top
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/vpu_slice/views
SLICE_GDS ?= $(PROJECT_ROOT)/build/vpu_slice/final/vpu_slice.gds

export DESIGN_NAME = vpu_top
export DESIGN_NICKNAME = vpu_top
export PLATFORM = ihp-sg13g2

# netlist and constraints
# Synthesis runs before the flow, which only copies its netlist.
export SYNTH_NETLIST_FILES ?= $(TOP_BUILD)/synth/vpu_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/vpu_top.sdc

# approved cells
include $(TOP_BUILD)/cells/approved.mk
export DONT_USE_CELLS += $(APPROVED_DONT_USE)

# slices and coefficient tables
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TABLE = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TABLE).lef $(SLICE_VIEWS)/vpu_slice.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(TABLE).gds $(SLICE_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TABLE)_slow_1p08V_125C.lib $(SLICE_VIEWS)/vpu_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TABLE)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/vpu_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(TABLE)_typ_1p20V_25C.lib
export CORNERS = slow fast
# every stage estimates wires at each corner with the spread that sign-off extracts with
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/corner_rc.tcl

# floorplan
# The outline follows from the slice's side (outline.py report prints the sums).
export DIE_AREA := $(shell python3 $(TOP_FLOW)/outline.py --lef $(SLICE_VIEWS)/vpu_slice.lef die)
export CORE_AREA := $(shell python3 $(TOP_FLOW)/outline.py --lef $(SLICE_VIEWS)/vpu_slice.lef core)
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/vpu_slice/scan_swap.tcl
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/layers.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
# the same 10 um keep-out as rows.tcl, for the placer's soft blockages around the macros
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/channels.tcl

# clock tree
# The tree must reach each slice's clock pin earlier than the top's own registers, by the insertion delay that the
# slice's Liberty view gives. Balanced to the pin, the slice's registers would clock late, every op_*, vd_* and
# rst_n input of a slice would need hold buffers for the whole of that delay, and the slice's outputs would lose it
# from setup.
# The tree builder takes that delay from the view's min_clock_tree_path and max_clock_tree_path arcs, and cts.tcl
# checks the result. Liberty's fanout limit of 8 binds the tree's leaves too.
# The top leaves the tree's skew free and so takes no options from tools/layout.mk. Bounds of 0.15 and 0.1 ns
# doubled and nearly tripled the hold buffers and left 35 ps and 1 ps of hold at the fast corner, while the free
# tree met sign-off's clock and port skew limits (run record vpu_top clock tree 1).
CTS_BUFFERS = $(filter sg13g2_buf_%,$(APPROVED_CELLS))
export CTS_ARGS = -sink_clustering_size 8 -buf_list {$(CTS_BUFFERS)} -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export TOP_CONSTRAINTS = $(SDC_FILE)
export TOP_SLICE_LIBERTY = $(SLICE_VIEWS)/vpu_slice_slow.lib $(SLICE_VIEWS)/vpu_slice_fast.lib
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
# Decap cells break the kit's Metal1 rule M1.b, so the rows are filled with plain filler cells.
export FILL_CELLS = $(filter sg13g2_fill_%,$(APPROVED_CELLS))
