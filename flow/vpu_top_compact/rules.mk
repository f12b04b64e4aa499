# vpu_top compact derivative build rules, included by the top Makefile after release 1.0's and release 1.4's rules
#
# The derivative takes the netlist synthesized from release 1.4's patched sources and release 1.0's approved cell
# list, and places the compact slices by their own views and abstract, in an outline that follows from them.

TOPC_FLOW := flow/vpu_top_compact
TOPC_BUILD ?= $(abspath build/vpu_top_compact)
TOPC_STAMPS := $(TOPC_BUILD)/stamps
TOPC_RESULTS := $(TOPC_BUILD)/orfs/results/ihp-sg13g2/vpu_top/base
TOPC_LOGS := $(TOPC_BUILD)/orfs/logs/ihp-sg13g2/vpu_top/base
TOPC_FINAL := $(TOPC_BUILD)/final
TOPC_ROUTED := $(TOPC_BUILD)/routed
TOPC_SDC := constraints/vpu_top.sdc
TOPC_SIGNOFF ?= signoff/vpu_top_compact.toml
TOPC_NETLIST ?= $(INJECT_NETLIST)
# more settings of the flow for one layout, with the files that they read
TOPC_ORFS_SETTINGS ?=
TOPC_SETTING_FILES ?=

# spare cells, as for the slice (flow/vpu_slice_compact/rules.mk)
TOPC_SPARES ?= off
TOPC_PLACED_BASE := $(TOPC_BUILD)/placed_base
ifeq ($(TOPC_SPARES),on)
TOPC_STITCH_LOG := $(TOPC_LOGS)/3_3_spares.log
else
TOPC_STITCH_LOG := $(TOPC_LOGS)/3_3_place_gp.log
endif
TOPC_SLICE_VIEWS := $(SLICEC_VIEWS)
TOPC_SLICE_GDS := $(SLICEC_FINAL)/vpu_slice.gds
TOPC_SLICE_FILES := $(TOPC_SLICE_VIEWS)/vpu_slice.lef $(TOPC_SLICE_VIEWS)/vpu_slice_slow.lib \
    $(TOPC_SLICE_VIEWS)/vpu_slice_fast.lib $(TOPC_SLICE_VIEWS)/insertion_slow.txt $(TOPC_SLICE_VIEWS)/insertion_fast.txt
TOPC_LIBS_slow := $(subst $(TOP_SLICE_VIEWS)/,$(TOPC_SLICE_VIEWS)/,$(TOP_SLOW_LIBS))
TOPC_LIBS_fast := $(subst $(TOP_SLICE_VIEWS)/,$(TOPC_SLICE_VIEWS)/,$(TOP_FAST_LIBS))
TOPC_LIBS_typ := $(subst $(TOP_SLICE_VIEWS)/,$(TOPC_SLICE_VIEWS)/,$(TOP_TYP_LIBS))
TOPC_LEFS := $(subst $(TOP_SLICE_VIEWS)/,$(TOPC_SLICE_VIEWS)/,$(TOP_LEFS))

TOPC_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOPC_FLOW)/config.mk) \
              WORK_HOME=$(TOPC_BUILD)/orfs TOP_BUILD=$(TOPC_BUILD) SLICE_VIEWS=$(TOPC_SLICE_VIEWS) \
              SLICE_GDS=$(TOPC_SLICE_GDS) SYNTH_NETLIST_FILES=$(TOPC_NETLIST) \
              TOP_SLICE_INSERTION="$(foreach corner,slow fast,$(corner) $(shell cat $(TOPC_SLICE_VIEWS)/insertion_$(corner).txt 2>/dev/null))" \
              $(TOPC_ORFS_SETTINGS)

.PHONY: top-compact-floorplan top-compact-place top-compact-def top-compact-timing top-compact-early top-compact-cts top-compact-grt top-compact-route \
        top-compact-routed top-compact-final-checks top-compact-final-timing top-compact-routed-picture

# approved cell list of release 1.0
$(TOPC_BUILD)/cells/approved.mk: $(TOP_BUILD)/cells/approved.mk
	mkdir -p $(@D)
	cp $(TOP_BUILD)/cells/approved.* $(TOP_BUILD)/cells/dont_use.txt $(@D)/

# floorplan from release 1.4's patched netlist
top-compact-floorplan: $(TOPC_RESULTS)/2_floorplan.odb

$(TOPC_STAMPS)/floorplan: FORCE | $(TOPC_NETLIST) $(TOPC_BUILD)/cells/approved.mk $(TOPC_SLICE_FILES)
	@$(call top_stamp,$(TOPC_NETLIST) $(TOPC_BUILD)/cells/approved.mk $(TOP_FLOORPLAN_INPUTS) $(TOPC_FLOW)/config.mk \
	    $(TOPC_SDC) $(TOPC_SLICE_FILES) $(LAYOUT_EXE) $(TOPC_SETTING_FILES))

$(TOPC_RESULTS)/2_floorplan.odb: $(TOPC_STAMPS)/floorplan
	mkdir -p $(TOPC_RESULTS)
	cp $(TOPC_NETLIST) $(TOPC_RESULTS)/1_2_yosys.v
	cp $(TOPC_SDC) $(TOPC_RESULTS)/1_2_yosys.sdc
	$(TOPC_ORFS) do-1_synth do-floorplan

# global and detailed placement
top-compact-place: $(TOPC_RESULTS)/3_place.odb

$(TOPC_STAMPS)/place: FORCE | $(TOPC_RESULTS)/2_floorplan.odb
	@$(call top_stamp,$(TOPC_RESULTS)/2_floorplan.odb $(TOP_FLOW)/config.mk $(TOPC_FLOW)/config.mk flow/corner_rc.tcl \
	    $(TOP_FLOW)/channels.tcl $(TOP_FLOW)/scan_stitch.tcl \
	    $(if $(filter on,$(TOPC_SPARES)),$(SPARE_FILES) $(SPARE_REGIONS_TOP)))

ifeq ($(TOPC_SPARES),on)
$(TOPC_RESULTS)/3_place.odb: $(TOPC_STAMPS)/place
	$(TOPC_ORFS) POST_GLOBAL_PLACE_TCL= do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(TOPC_PLACED_BASE)
	mv $(TOPC_RESULTS)/3_3_place_gp.odb $(TOPC_PLACED_BASE)/3_3_place_gp.odb
	SPARE_DB=$(TOPC_PLACED_BASE)/3_3_place_gp.odb SPARE_DB_OUT=$(TOPC_RESULTS)/3_3_place_gp.odb SPARE_SDC=$(TOPC_SDC) \
	SPARE_LIBS="$(TOPC_LIBS_slow)" SPARE_CLUSTER=$(SPARE_CLUSTER) SPARE_REGIONS=$(SPARE_REGIONS_TOP) \
	SPARE_STITCH=$(TOP_FLOW)/scan_stitch.tcl \
	    $(LAYOUT_CMD) $(SPARE_FLOW)/spares.tcl > $(TOPC_STITCH_LOG) 2>&1 || (tail -20 $(TOPC_STITCH_LOG); exit 1)
	grep -E 'FLW-020[49]' $(TOPC_STITCH_LOG)
	$(TOPC_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
else
$(TOPC_RESULTS)/3_place.odb: $(TOPC_STAMPS)/place
	$(TOPC_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	    do-3_place do-3_place.sdc
endif

top-compact-def: $(TOPC_BUILD)/placed/vpu_top.def

$(TOPC_BUILD)/placed/vpu_top.def: $(TOPC_RESULTS)/3_place.odb
	mkdir -p $(@D)
	TOP_DB=$< TOP_DEF=$@ TOP_VERILOG=$(@D)/vpu_top.v $(LAYOUT_CMD) $(TOP_FLOW)/export.tcl > $(@D)/export.log 2>&1 \
	    || (tail -20 $(@D)/export.log; exit 1)

top-compact-timing: $(TOPC_RESULTS)/3_place.odb
	mkdir -p $(TOPC_BUILD)/placed
	TOP_DB=$< TOP_SDC=$(TOPC_SDC) TOP_LIBS="$(TOPC_LIBS_slow)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(LAYOUT_CMD) $(TOP_FLOW)/timing.tcl > $(TOPC_BUILD)/placed/timing.rpt 2>&1
	grep -E '^(wns|tns|worst slack)' $(TOPC_BUILD)/placed/timing.rpt

# constraints before routing, by the sign-off command
top-compact-early: $(TOPC_BUILD)/placed/vpu_top.def
	signoff run $(TOPC_SIGNOFF) --early $< --out $(TOPC_BUILD)/early

# clock trees, then timing and hold repair at both corners
top-compact-cts: $(TOPC_RESULTS)/4_cts.odb

$(TOPC_STAMPS)/cts: FORCE | $(TOPC_RESULTS)/3_place.odb
	@$(call top_stamp,$(TOPC_RESULTS)/3_place.odb $(TOP_FLOW)/config.mk $(TOPC_FLOW)/config.mk flow/corner_rc.tcl \
	    $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/channels.tcl $(TOPC_SDC))

$(TOPC_RESULTS)/4_cts.odb: $(TOPC_STAMPS)/cts
	$(TOPC_ORFS) do-cts

# global route, judged before the detailed router starts, then detailed route with the router's antenna repair
top-compact-grt: $(TOPC_RESULTS)/5_1_grt.odb

$(TOPC_STAMPS)/grt: FORCE | $(TOPC_RESULTS)/4_cts.odb
	@$(call top_stamp,$(TOPC_RESULTS)/4_cts.odb $(TOP_FLOW)/config.mk $(TOPC_FLOW)/config.mk flow/corner_rc.tcl \
	    $(TOP_FLOW)/layers.tcl)

$(TOPC_RESULTS)/5_1_grt.odb: $(TOPC_STAMPS)/grt
	$(TOPC_ORFS) do-5_1_grt
	python3 $(SLICE_FLOW)/route_ready.py --metrics $(TOPC_LOGS)/5_1_grt.json \
	    --congestion $(TOPC_BUILD)/orfs/reports/ihp-sg13g2/vpu_top/base/congestion.rpt || (mv $@ $@.rejected; exit 1)

top-compact-route: $(TOPC_RESULTS)/5_route.odb

$(TOPC_STAMPS)/route: FORCE | $(TOPC_RESULTS)/5_1_grt.odb
	@$(call top_stamp,$(TOPC_RESULTS)/5_1_grt.odb $(TOP_FLOW)/config.mk $(TOPC_FLOW)/config.mk flow/corner_rc.tcl)

$(TOPC_RESULTS)/5_route.odb: $(TOPC_STAMPS)/route
	$(TOPC_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# routed database, DEF, netlist and GDS of the flow, before the antenna stage (antenna.mk)
top-compact-routed: $(TOPC_ROUTED)/vpu_top.def

$(TOPC_STAMPS)/final: FORCE | $(TOPC_RESULTS)/5_route.odb
	@$(call top_stamp,$(TOPC_RESULTS)/5_route.odb)

$(TOPC_ROUTED)/vpu_top.def: $(TOPC_STAMPS)/final
	$(TOPC_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(@D)
	cp $(TOPC_RESULTS)/6_final.def $@
	TOP_DB=$(TOPC_RESULTS)/6_final.odb TOP_VERILOG=$(@D)/vpu_top.v $(LAYOUT_CMD) $(TOP_FLOW)/export.tcl \
	    > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)

$(TOPC_STAMPS)/gds: FORCE | $(TOPC_ROUTED)/vpu_top.def
	@$(call top_stamp,$(TOPC_RESULTS)/6_final.def $(TOPC_SLICE_GDS))

$(TOPC_ROUTED)/vpu_top.gds: $(TOPC_STAMPS)/gds
	$(TOPC_ORFS) do-gds
	cp $(TOPC_RESULTS)/6_final.gds $@

top-compact-final-checks: $(TOPC_FINAL)/vpu_top.def
	python3 scripts/check_approved.py --approved $(TOPC_BUILD)/cells/approved.txt $(TOPC_FINAL)/vpu_top.v $<

top-compact-final-timing: $(TOPC_ANTENNA)/vpu_top.odb
	mkdir -p $(TOPC_FINAL)
	$(foreach corner,slow fast,TOP_DB=$< TOP_SDC=$(TOPC_SDC) TOP_LIBS="$(TOPC_LIBS_$(corner))" TOP_CORNER=$(corner) \
	    TOP_PARASITICS=extract TOP_SPEF=$(TOPC_FINAL)/vpu_top_$(corner).spef PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(LAYOUT_CMD) $(TOP_FLOW)/routed_timing.tcl > $(TOPC_FINAL)/timing_$(corner).rpt 2>&1;)
	grep -E '^(corner|wns|tns|worst slack|hold cells)' $(TOPC_FINAL)/timing_slow.rpt $(TOPC_FINAL)/timing_fast.rpt

TOPC_PICTURE ?= doc/images/vpu_top_compact_routed.png
top-compact-routed-picture: $(TOPC_PICTURE)

$(TOPC_PICTURE): $(TOPC_FINAL)/vpu_top.def
	mkdir -p $(@D)
	klayout -zz -rd def_file=$< -rd lefs="$(TOPC_LEFS)" -rd png=$(abspath $@) -rd width=900 -r $(TOP_FLOW)/picture.py
