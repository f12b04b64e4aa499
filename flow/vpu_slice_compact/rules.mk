# vpu_slice compact derivative build rules, included by the top Makefile after release 1.0's rules
#
# The derivative takes release 1.0's synthesized netlist, approved cell list and constraints, and runs release 1.0's
# scripts with the smaller outline and the macro arrangement as settings (config.mk). SLICEC_ARRANGEMENT and
# SLICEC_BUILD on make's command line lay out another arrangement in a build folder of its own, for comparison.

SLICEC_FLOW := flow/vpu_slice_compact
SLICEC_BUILD ?= $(abspath build/vpu_slice_compact)
SLICEC_ARRANGEMENT ?= stacked
SLICEC_STAMPS := $(SLICEC_BUILD)/stamps
SLICEC_RESULTS := $(SLICEC_BUILD)/orfs/results/ihp-sg13g2/vpu_slice/base
SLICEC_LOGS := $(SLICEC_BUILD)/orfs/logs/ihp-sg13g2/vpu_slice/base
SLICEC_REPORTS := $(SLICEC_BUILD)/orfs/reports/ihp-sg13g2/vpu_slice/base
SLICEC_FINAL := $(SLICEC_BUILD)/final
SLICEC_SDC := constraints/vpu_slice.sdc
SLICEC_SIGNOFF ?= signoff/vpu_slice_compact.toml

# spare cells
# With SLICEC_SPARES=on the chains are stitched after the spares go in, and the floorplan check reads the database of
# global placement from before them, kept in placed_base/, and the chains from the database after them (plan,
# section "Spare cells").
SLICEC_SPARES ?= off
SLICEC_PLACED_BASE := $(SLICEC_BUILD)/placed_base
ifeq ($(SLICEC_SPARES),on)
SLICEC_FLOORPLAN_DEF := $(SLICEC_PLACED_BASE)/vpu_slice.def
SLICEC_CHAINS_OPTION := --chains-def $(SLICEC_BUILD)/placed/vpu_slice.def
SLICEC_STITCH_LOG := $(SLICEC_LOGS)/3_3_spares.log
else
SLICEC_FLOORPLAN_DEF := $(SLICEC_BUILD)/placed/vpu_slice.def
SLICEC_CHAINS_OPTION :=
SLICEC_STITCH_LOG := $(SLICEC_LOGS)/3_3_place_gp.log
endif

SLICEC_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SLICEC_FLOW)/config.mk) \
                WORK_HOME=$(SLICEC_BUILD)/orfs SLICE_BUILD=$(SLICEC_BUILD) SLICE_MACRO_ARRANGEMENT=$(SLICEC_ARRANGEMENT) SYNTH_NETLIST_FILES=$(SLICE_NETLIST)

.PHONY: slice-compact-floorplan slice-compact-global-place slice-compact-place slice-compact-timing slice-compact-cts slice-compact-grt slice-compact-route \
        slice-compact-final slice-compact-gds slice-compact-abstract slice-compact-def slice-compact-checks slice-compact-floorplan-compare \
        slice-compact-early slice-compact-ci slice-compact-final-checks slice-compact-routed-picture

# approved cell list of release 1.0
$(SLICEC_BUILD)/cells/approved.mk: $(SLICE_BUILD)/cells/approved.mk
	mkdir -p $(@D)
	cp $(SLICE_BUILD)/cells/approved.* $(@D)/

# floorplan from release 1.0's netlist
slice-compact-floorplan: $(SLICEC_RESULTS)/2_floorplan.odb

$(SLICEC_STAMPS)/floorplan: FORCE | $(SLICE_NETLIST) $(SLICEC_BUILD)/cells/approved.mk
	@echo $(SLICEC_ARRANGEMENT) > $(SLICEC_BUILD)/arrangement.new
	@cmp -s $(SLICEC_BUILD)/arrangement.new $(SLICEC_BUILD)/arrangement || mv $(SLICEC_BUILD)/arrangement.new $(SLICEC_BUILD)/arrangement
	@$(call slice_stamp,$(SLICEC_BUILD)/arrangement $(SLICE_NETLIST) $(SLICEC_BUILD)/cells/approved.mk $(SLICE_FLOORPLAN_INPUTS) $(SLICEC_FLOW)/config.mk \
	    $(SLICEC_SDC) $(LAYOUT_EXE))

$(SLICEC_RESULTS)/2_floorplan.odb: $(SLICEC_STAMPS)/floorplan
	mkdir -p $(SLICEC_RESULTS)
	cp $(SLICE_NETLIST) $(SLICEC_RESULTS)/1_2_yosys.v
	cp $(SLICEC_SDC) $(SLICEC_RESULTS)/1_2_yosys.sdc
	$(SLICEC_ORFS) do-1_synth do-floorplan

# placement
slice-compact-global-place: $(SLICEC_RESULTS)/3_3_place_gp.odb
slice-compact-place: $(SLICEC_RESULTS)/3_place.odb

$(SLICEC_STAMPS)/global_place: FORCE | $(SLICEC_RESULTS)/2_floorplan.odb
	@$(call slice_stamp,$(SLICEC_RESULTS)/2_floorplan.odb $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_FLOW)/pins.tcl \
	    $(SLICE_FLOW)/config.mk $(SLICEC_FLOW)/config.mk flow/corner_rc.tcl \
	    $(if $(filter on,$(SLICEC_SPARES)),$(SPARE_FILES) $(SPARE_REGIONS_SLICE)))

ifeq ($(SLICEC_SPARES),on)
$(SLICEC_RESULTS)/3_3_place_gp.odb: $(SLICEC_STAMPS)/global_place
	$(SLICEC_ORFS) POST_GLOBAL_PLACE_TCL= do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(SLICEC_PLACED_BASE)
	mv $@ $(SLICEC_PLACED_BASE)/3_3_place_gp.odb
	SPARE_DB=$(SLICEC_PLACED_BASE)/3_3_place_gp.odb SPARE_DB_OUT=$@ SPARE_SDC=$(SLICEC_SDC) SPARE_LIBS="$(SLICE_SLOW_LIBS)" \
	SPARE_CLUSTER=$(SPARE_CLUSTER) SPARE_REGIONS=$(SPARE_REGIONS_SLICE) SPARE_STITCH=$(SLICE_FLOW)/scan_stitch.tcl \
	    $(LAYOUT_CMD) $(SPARE_FLOW)/spares.tcl > $(SLICEC_STITCH_LOG) 2>&1 || (tail -20 $(SLICEC_STITCH_LOG); exit 1)
	grep -E 'FLW-020[49]' $(SLICEC_STITCH_LOG)
else
$(SLICEC_RESULTS)/3_3_place_gp.odb: $(SLICEC_STAMPS)/global_place
	$(SLICEC_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
endif

$(SLICEC_STAMPS)/place: FORCE | $(SLICEC_RESULTS)/3_3_place_gp.odb
	@$(call slice_stamp,$(SLICEC_RESULTS)/3_3_place_gp.odb $(SLICE_FLOW)/place_repair.tcl $(SLICE_FLOW)/config.mk \
	    $(SLICEC_FLOW)/config.mk flow/corner_rc.tcl)

$(SLICEC_RESULTS)/3_place.odb: $(SLICEC_STAMPS)/place
	$(SLICEC_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# slow-corner timing at placement
slice-compact-timing: $(SLICEC_BUILD)/reports/place_timing.rpt

$(SLICEC_BUILD)/reports/place_timing.rpt: $(SLICEC_RESULTS)/3_place.odb $(SLICEC_SDC) $(SLICE_FLOW)/timing.tcl
	mkdir -p $(@D)
	SLICE_DB=$< SLICE_SDC=$(SLICEC_SDC) SLICE_LIBS="$(SLICE_SLOW_LIBS)" PLATFORM_DIR=$(SLICE_PLATFORM) \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/timing.tcl > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -E '^(wns|tns|worst slack|Design area)' $@

# clock tree, then setup and hold repair at both corners
slice-compact-cts: $(SLICEC_RESULTS)/4_cts.odb

$(SLICEC_STAMPS)/cts: FORCE | $(SLICEC_RESULTS)/3_place.odb
	@$(call slice_stamp,$(SLICEC_RESULTS)/3_place.odb $(SLICEC_SDC) $(SLICE_FLOW)/cts.tcl \
	    $(SLICE_FLOW)/config.mk $(SLICEC_FLOW)/config.mk flow/corner_rc.tcl $(TOOLS_DIR)/layout.mk)

$(SLICEC_RESULTS)/4_cts.odb: $(SLICEC_STAMPS)/cts
	$(SLICEC_ORFS) do-4_1_cts do-4_cts

# global route, judged before the detailed router starts
slice-compact-grt: $(SLICEC_RESULTS)/5_1_grt.odb

$(SLICEC_STAMPS)/grt: FORCE | $(SLICEC_RESULTS)/4_cts.odb
	@$(call slice_stamp,$(SLICEC_RESULTS)/4_cts.odb $(SLICE_FLOW)/config.mk $(SLICEC_FLOW)/config.mk flow/corner_rc.tcl \
	    $(SLICE_FLOW)/global_route.tcl $(SLICE_FLOW)/route_ready.py)

$(SLICEC_RESULTS)/5_1_grt.odb: $(SLICEC_STAMPS)/grt
	rm -f $(SLICEC_REPORTS)/congestion.rpt
	$(SLICEC_ORFS) do-5_1_grt
	python3 $(SLICE_FLOW)/route_ready.py --metrics $(SLICEC_LOGS)/5_1_grt.json --congestion $(SLICEC_REPORTS)/congestion.rpt \
	    || (mv $@ $@.rejected; exit 1)

# detailed route, fill, final database and GDS
slice-compact-route: $(SLICEC_RESULTS)/5_route.odb

$(SLICEC_STAMPS)/route: FORCE | $(SLICEC_RESULTS)/5_1_grt.odb
	@$(call slice_stamp,$(SLICEC_RESULTS)/5_1_grt.odb $(SLICE_FLOW)/config.mk $(SLICEC_FLOW)/config.mk flow/corner_rc.tcl)

$(SLICEC_RESULTS)/5_route.odb: $(SLICEC_STAMPS)/route
	$(SLICEC_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

slice-compact-final: $(SLICEC_FINAL)/vpu_slice.def

$(SLICEC_STAMPS)/final: FORCE | $(SLICEC_RESULTS)/5_route.odb
	@$(call slice_stamp,$(SLICEC_RESULTS)/5_route.odb)

$(SLICEC_FINAL)/vpu_slice.def: $(SLICEC_STAMPS)/final
	$(SLICEC_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(@D)
	cp $(SLICEC_RESULTS)/6_final.def $@
	cp $(SLICEC_RESULTS)/6_final.v $(@D)/vpu_slice.v

slice-compact-gds: $(SLICEC_FINAL)/vpu_slice.gds

$(SLICEC_STAMPS)/gds: FORCE | $(SLICEC_FINAL)/vpu_slice.def
	@$(call slice_stamp,$(SLICEC_RESULTS)/6_final.def)

$(SLICEC_FINAL)/vpu_slice.gds: $(SLICEC_STAMPS)/gds
	$(SLICEC_ORFS) do-gds
	cp $(SLICEC_RESULTS)/6_final.gds $@

# routed checks: hold buffers under 10% of the cell area, approved cells alone
slice-compact-final-checks: $(SLICEC_FINAL)/vpu_slice.def
	python3 $(SLICE_FLOW)/hold_share.py --def $< \
	    $(foreach lef,$(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef),--lef $(lef))
	python3 scripts/check_approved.py --approved $(SLICEC_BUILD)/cells/approved.txt $(SLICEC_FINAL)/vpu_slice.v $<

SLICEC_PICTURE ?= doc/images/vpu_slice_compact_routed.png
slice-compact-routed-picture: $(SLICEC_PICTURE)

$(SLICEC_PICTURE): $(SLICEC_FINAL)/vpu_slice.def $(SLICE_FLOW)/picture.tcl
	mkdir -p $(SLICEC_BUILD)/picture $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$(abspath $@) \
	PICTURE_LEFS="$(SLICE_PLATFORM)/lef/sg13g2_tech.lef $(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef)" \
	    openroad -no_init -exit $(SLICE_FLOW)/picture.tcl > $(SLICEC_BUILD)/picture/routed_picture.log 2>&1

# placed DEF and netlist for the checks and the early sign-off run
slice-compact-def: $(SLICEC_BUILD)/placed/vpu_slice.def $(SLICEC_FLOORPLAN_DEF)

$(SLICEC_STAMPS)/def: FORCE | $(SLICEC_RESULTS)/3_3_place_gp.odb
	@$(call slice_stamp,$(SLICEC_RESULTS)/3_3_place_gp.odb $(SLICE_FLOW)/export.tcl)

$(SLICEC_BUILD)/placed/vpu_slice.def: $(SLICEC_STAMPS)/def
	mkdir -p $(@D)
	SLICE_DB=$(SLICEC_RESULTS)/3_3_place_gp.odb SLICE_DEF=$@ SLICE_VERILOG=$(@D)/vpu_slice.v $(LAYOUT_CMD) $(SLICE_FLOW)/export.tcl \
	    > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)

$(SLICEC_PLACED_BASE)/vpu_slice.def: $(SLICEC_STAMPS)/def
	mkdir -p $(@D)
	SLICE_DB=$(SLICEC_PLACED_BASE)/3_3_place_gp.odb SLICE_DEF=$@ SLICE_VERILOG=$(@D)/vpu_slice.v $(LAYOUT_CMD) $(SLICE_FLOW)/export.tcl \
	    > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)

# the placed slice: constraints, macros, supplies, the derivative's own floorplan targets (outline, starting
# utilization, pin segment, keep-outs, layers; scripts/checks_compact.mk) and approved cells
slice-compact-checks: $(SLICEC_BUILD)/placed/vpu_slice.def $(SLICEC_FLOORPLAN_DEF)
	SLICE_DB=$(SLICEC_RESULTS)/3_3_place_gp.odb SLICE_SDC=$(SLICEC_SDC) SLICE_LIBS="$(SLICE_SLOW_LIBS)" \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/checks.tcl 2>&1 | tee $(SLICEC_BUILD)/placed/checks.log | grep -E '^(PASS|FAIL)'
	! grep -q '^FAIL' $(SLICEC_BUILD)/placed/checks.log
	$(COMPACT_FLOORPLAN) --def $(SLICEC_FLOORPLAN_DEF) $(SLICEC_CHAINS_OPTION)
	python3 scripts/check_approved.py --approved $(SLICEC_BUILD)/cells/approved.txt \
	    $(SLICEC_BUILD)/placed/vpu_slice.v $(SLICEC_BUILD)/placed/vpu_slice.def $(SLICEC_RESULTS)/3_3_place_gp.odb

# constraints and taps before routing, by the sign-off command
slice-compact-early: $(SLICEC_BUILD)/placed/vpu_slice.def
	signoff run $(SLICEC_SIGNOFF) --early $(SLICEC_BUILD)/placed/vpu_slice.def --out $(SLICEC_BUILD)/early

# the subset that CI runs on every landing
slice-compact-ci:
	$(SLICE_MAKE) slice-synth
	$(SLICE_MAKE) slice-compact-global-place
	$(SLICE_MAKE) slice-compact-checks
	$(SLICE_MAKE) slice-compact-early

# timing views and abstract for the compact top, one session a corner, from the routed slice
SLICEC_VIEWS := $(SLICEC_BUILD)/views
SLICEC_VIEW_DB := $(SLICEC_RESULTS)/6_final.odb
SLICEC_VIEW_FILES := $(SLICEC_VIEWS)/vpu_slice.lef $(SLICEC_VIEWS)/vpu_slice_slow.lib $(SLICEC_VIEWS)/vpu_slice_fast.lib \
    $(SLICEC_VIEWS)/vpu_slice_typ.lib
SLICEC_INSERTION := $(foreach corner,slow typ fast,$(SLICEC_VIEWS)/insertion_$(corner).txt)
slice-compact-abstract: $(SLICEC_VIEW_FILES) $(SLICEC_INSERTION)

$(SLICEC_STAMPS)/views: FORCE | $(SLICEC_FINAL)/vpu_slice.def
	@$(call slice_stamp,$(SLICEC_VIEW_DB) $(SLICEC_SDC) $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/abstract.tcl)

$(SLICEC_VIEWS)/vpu_slice_views.sdc: $(SLICEC_STAMPS)/views
	mkdir -p $(@D)
	rm -f $(@D)/insertion_*.txt
	grep -v '^set_driving_cell' $(SLICEC_SDC) > $@

$(SLICEC_VIEWS)/vpu_slice_%.lib: $(SLICEC_VIEWS)/vpu_slice_views.sdc
	SLICE_DB=$(SLICEC_VIEW_DB) SLICE_STAGE=routed SLICE_SDC=$< \
	SLICE_CORNER=$* SLICE_SPEF=$(@D)/vpu_slice_$*.spef SLICE_CAP_SCALE=$(SLICE_CAP_SCALE_$*) PLATFORM_DIR=$(SLICE_PLATFORM) \
	SLICE_LIBS="$(SLICE_$(subst slow,SLOW,$(subst fast,FAST,$(subst typ,TYP,$*)))_LIBS)" SLICE_VIEW=$@ \
	SLICE_INSERTION=$(@D)/insertion_$*.txt \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/views.tcl > $(@D)/views_$*.log 2>&1 || (tail -20 $(@D)/views_$*.log; exit 1)

# Each view's session also writes the mean clock arrival at the slice's registers at its corner, in ns, which the
# top's tree takes as the slice's insertion delay, since the SRAMs' lead sets the low end of the view's tree arcs.
$(SLICEC_VIEWS)/insertion_%.txt: $(SLICEC_VIEWS)/vpu_slice_%.lib
	test -s $@

$(SLICEC_VIEWS)/vpu_slice.lef: $(SLICEC_STAMPS)/views
	mkdir -p $(@D)
	SLICE_DB=$(SLICEC_VIEW_DB) SLICE_LEF=$@ $(LAYOUT_CMD) $(SLICE_FLOW)/abstract.tcl > $(@D)/abstract.log 2>&1 \
	    || (tail -20 $(@D)/abstract.log; exit 1)

# figures of the placed slice for the choice of macro arrangement (run record of the derivative's floorplan)
slice-compact-compare: $(SLICEC_RESULTS)/3_place.odb
	mkdir -p $(SLICEC_BUILD)/compare
	SLICE_DB=$< SLICE_FLOW_DIR=$(SLICE_FLOW) SLICE_CONGESTION=$(SLICEC_BUILD)/compare/congestion.rpt \
	SLICE_PLACED_DEF=$(SLICEC_BUILD)/compare/vpu_slice.def \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(LAYOUT_CMD) $(SLICEC_FLOW)/compare.tcl > $(SLICEC_BUILD)/compare/compare.log 2>&1 \
	    || (tail -20 $(SLICEC_BUILD)/compare/compare.log; exit 1)
	grep -E '^(band|sram)|Total|overflow' $(SLICEC_BUILD)/compare/compare.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICEC_BUILD)/compare/vpu_slice.def PICTURE=$(SLICEC_BUILD)/compare/placed.png \
	PICTURE_LEFS="$(SLICE_PLATFORM)/lef/sg13g2_tech.lef $(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef)" \
	    openroad -no_init -exit $(SLICE_FLOW)/picture.tcl > $(SLICEC_BUILD)/compare/picture.log 2>&1
