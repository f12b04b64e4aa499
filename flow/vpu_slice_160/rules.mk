# vpu_slice 160 MHz grade build rules, included by the top Makefile after release 1.0's rules
#
# The grade takes release 1.0's synthesized netlist and approved cell list, and redoes the floorplan's scripts, which
# place the outline, macros, pins and grid exactly as in release 1.0, then every later stage at the grade's clock.

SLICE160_FLOW := flow/vpu_slice_160
SLICE160_BUILD := $(abspath build/vpu_slice_160)
SLICE160_STAMPS := $(SLICE160_BUILD)/stamps
SLICE160_RESULTS := $(SLICE160_BUILD)/orfs/results/ihp-sg13g2/vpu_slice/base
SLICE160_LOGS := $(SLICE160_BUILD)/orfs/logs/ihp-sg13g2/vpu_slice/base
SLICE160_REPORTS := $(SLICE160_BUILD)/orfs/reports/ihp-sg13g2/vpu_slice/base
SLICE160_FINAL := $(SLICE160_BUILD)/final
SLICE160_SDC := constraints/vpu_slice_160.sdc

SLICE160_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SLICE160_FLOW)/config.mk) \
                WORK_HOME=$(SLICE160_BUILD)/orfs SLICE_BUILD=$(SLICE160_BUILD) SYNTH_NETLIST_FILES=$(SLICE_NETLIST)

.PHONY: slice160-floorplan slice160-global-place slice160-place slice160-timing slice160-cts slice160-grt slice160-route \
        slice160-final slice160-gds slice160-abstract slice160-def slice160-checks slice160-floorplan-compare \
        slice160-early slice160-ci slice160-final-checks slice160-routed-picture

# approved cell list of release 1.0
$(SLICE160_BUILD)/cells/approved.mk: $(SLICE_BUILD)/cells/approved.mk
	mkdir -p $(@D)
	cp $(SLICE_BUILD)/cells/approved.* $(@D)/

# floorplan from release 1.0's netlist
slice160-floorplan: $(SLICE160_RESULTS)/2_floorplan.odb

$(SLICE160_STAMPS)/floorplan: FORCE | $(SLICE_NETLIST) $(SLICE160_BUILD)/cells/approved.mk
	@$(call slice_stamp,$(SLICE_NETLIST) $(SLICE160_BUILD)/cells/approved.mk $(SLICE_FLOORPLAN_INPUTS) $(SLICE160_FLOW)/config.mk \
	    $(SLICE160_FLOW)/sram_lead.mk $(SLICE160_SDC) $(LAYOUT_EXE))

$(SLICE160_RESULTS)/2_floorplan.odb: $(SLICE160_STAMPS)/floorplan
	mkdir -p $(SLICE160_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE160_RESULTS)/1_2_yosys.v
	cp $(SLICE160_SDC) $(SLICE160_RESULTS)/1_2_yosys.sdc
	$(SLICE160_ORFS) do-1_synth do-floorplan

# placement
slice160-global-place: $(SLICE160_RESULTS)/3_3_place_gp.odb
slice160-place: $(SLICE160_RESULTS)/3_place.odb

$(SLICE160_STAMPS)/global_place: FORCE | $(SLICE160_RESULTS)/2_floorplan.odb
	@$(call slice_stamp,$(SLICE160_RESULTS)/2_floorplan.odb $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_FLOW)/pins.tcl \
	    $(SLICE_FLOW)/config.mk $(SLICE160_FLOW)/config.mk flow/corner_rc.tcl)

$(SLICE160_RESULTS)/3_3_place_gp.odb: $(SLICE160_STAMPS)/global_place
	$(SLICE160_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE160_STAMPS)/place: FORCE | $(SLICE160_RESULTS)/3_3_place_gp.odb
	@$(call slice_stamp,$(SLICE160_RESULTS)/3_3_place_gp.odb $(SLICE_FLOW)/place_repair.tcl $(SLICE_FLOW)/config.mk \
	    $(SLICE160_FLOW)/config.mk flow/corner_rc.tcl)

$(SLICE160_RESULTS)/3_place.odb: $(SLICE160_STAMPS)/place
	$(SLICE160_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# slow-corner timing at placement
slice160-timing: $(SLICE160_BUILD)/reports/place_timing.rpt

$(SLICE160_BUILD)/reports/place_timing.rpt: $(SLICE160_RESULTS)/3_place.odb $(SLICE160_SDC) $(SLICE_FLOW)/timing.tcl
	mkdir -p $(@D)
	SLICE_DB=$< SLICE_SDC=$(SLICE160_SDC) SLICE_LIBS="$(SLICE_SLOW_LIBS)" PLATFORM_DIR=$(SLICE_PLATFORM) \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/timing.tcl > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -E '^(wns|tns|worst slack|Design area)' $@

# clock tree with the SRAMs' lead, then setup and hold repair at both corners
slice160-cts: $(SLICE160_RESULTS)/4_cts.odb

$(SLICE160_STAMPS)/cts: FORCE | $(SLICE160_RESULTS)/3_place.odb
	@$(call slice_stamp,$(SLICE160_RESULTS)/3_place.odb $(SLICE160_SDC) $(SLICE_FLOW)/cts.tcl $(SLICE160_FLOW)/cts.tcl \
	    $(SLICE_FLOW)/config.mk $(SLICE160_FLOW)/config.mk $(SLICE160_FLOW)/sram_lead.mk flow/corner_rc.tcl $(TOOLS_DIR)/layout.mk)

$(SLICE160_RESULTS)/4_cts.odb: $(SLICE160_STAMPS)/cts
	$(SLICE160_ORFS) do-4_1_cts do-4_cts
	grep '^sram lead' $(SLICE160_LOGS)/4_1_cts.log

# global route, judged before the detailed router starts
slice160-grt: $(SLICE160_RESULTS)/5_1_grt.odb

$(SLICE160_STAMPS)/grt: FORCE | $(SLICE160_RESULTS)/4_cts.odb
	@$(call slice_stamp,$(SLICE160_RESULTS)/4_cts.odb $(SLICE_FLOW)/config.mk $(SLICE160_FLOW)/config.mk flow/corner_rc.tcl \
	    $(SLICE_FLOW)/global_route.tcl $(SLICE_FLOW)/route_ready.py)

$(SLICE160_RESULTS)/5_1_grt.odb: $(SLICE160_STAMPS)/grt
	rm -f $(SLICE160_REPORTS)/congestion.rpt
	$(SLICE160_ORFS) do-5_1_grt
	python3 $(SLICE_FLOW)/route_ready.py --metrics $(SLICE160_LOGS)/5_1_grt.json --congestion $(SLICE160_REPORTS)/congestion.rpt \
	    || (mv $@ $@.rejected; exit 1)

# detailed route, fill, final database and GDS
slice160-route: $(SLICE160_RESULTS)/5_route.odb

$(SLICE160_STAMPS)/route: FORCE | $(SLICE160_RESULTS)/5_1_grt.odb
	@$(call slice_stamp,$(SLICE160_RESULTS)/5_1_grt.odb $(SLICE_FLOW)/config.mk $(SLICE160_FLOW)/config.mk flow/corner_rc.tcl)

$(SLICE160_RESULTS)/5_route.odb: $(SLICE160_STAMPS)/route
	$(SLICE160_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

slice160-final: $(SLICE160_FINAL)/vpu_slice.def

$(SLICE160_STAMPS)/final: FORCE | $(SLICE160_RESULTS)/5_route.odb
	@$(call slice_stamp,$(SLICE160_RESULTS)/5_route.odb)

$(SLICE160_FINAL)/vpu_slice.def: $(SLICE160_STAMPS)/final
	$(SLICE160_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(@D)
	cp $(SLICE160_RESULTS)/6_final.def $@
	cp $(SLICE160_RESULTS)/6_final.v $(@D)/vpu_slice.v

slice160-gds: $(SLICE160_FINAL)/vpu_slice.gds

$(SLICE160_STAMPS)/gds: FORCE | $(SLICE160_FINAL)/vpu_slice.def
	@$(call slice_stamp,$(SLICE160_RESULTS)/6_final.def)

$(SLICE160_FINAL)/vpu_slice.gds: $(SLICE160_STAMPS)/gds
	$(SLICE160_ORFS) do-gds
	cp $(SLICE160_RESULTS)/6_final.gds $@

# routed checks: hold buffers under 10% of the cell area, approved cells alone
slice160-final-checks: $(SLICE160_FINAL)/vpu_slice.def
	python3 $(SLICE_FLOW)/hold_share.py --def $< \
	    $(foreach lef,$(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef),--lef $(lef))
	python3 scripts/check_approved.py --approved $(SLICE160_BUILD)/cells/approved.txt $(SLICE160_FINAL)/vpu_slice.v $<

slice160-routed-picture: doc/images/vpu_slice_160_routed.png

doc/images/vpu_slice_160_routed.png: $(SLICE160_FINAL)/vpu_slice.def $(SLICE_FLOW)/picture.tcl
	mkdir -p $(SLICE160_BUILD)/picture $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$(abspath $@) \
	PICTURE_LEFS="$(SLICE_PLATFORM)/lef/sg13g2_tech.lef $(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef)" \
	    openroad -no_init -exit $(SLICE_FLOW)/picture.tcl > $(SLICE160_BUILD)/picture/routed_picture.log 2>&1

# placed DEF and netlist for the checks and the early sign-off run
slice160-def: $(SLICE160_BUILD)/placed/vpu_slice.def

$(SLICE160_STAMPS)/def: FORCE | $(SLICE160_RESULTS)/3_3_place_gp.odb
	@$(call slice_stamp,$(SLICE160_RESULTS)/3_3_place_gp.odb $(SLICE_FLOW)/export.tcl)

$(SLICE160_BUILD)/placed/vpu_slice.def: $(SLICE160_STAMPS)/def
	mkdir -p $(@D)
	SLICE_DB=$(SLICE160_RESULTS)/3_3_place_gp.odb SLICE_DEF=$@ SLICE_VERILOG=$(@D)/vpu_slice.v $(LAYOUT_CMD) $(SLICE_FLOW)/export.tcl \
	    > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)

# the placed slice: constraints, macros, supplies, floorplan targets, approved cells, and the floorplan of release 1.0
slice160-checks: $(SLICE160_BUILD)/placed/vpu_slice.def
	SLICE_DB=$(SLICE160_RESULTS)/3_3_place_gp.odb SLICE_SDC=$(SLICE160_SDC) SLICE_LIBS="$(SLICE_SLOW_LIBS)" \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/checks.tcl 2>&1 | tee $(SLICE160_BUILD)/placed/checks.log | grep -E '^(PASS|FAIL)'
	! grep -q '^FAIL' $(SLICE160_BUILD)/placed/checks.log
	python3 scripts/check_floorplan.py --def $(SLICE160_BUILD)/placed/vpu_slice.def \
	    $(foreach lef,$(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef),--lef $(lef)) \
	    --config $(SLICE_FLOW)/config.mk --floorplan $(SLICE_FLOW)/floorplan.tcl --rows $(SLICE_FLOW)/rows.tcl --pdn $(SLICE_FLOW)/pdn.tcl
	python3 scripts/check_approved.py --approved $(SLICE160_BUILD)/cells/approved.txt \
	    $(SLICE160_BUILD)/placed/vpu_slice.v $(SLICE160_BUILD)/placed/vpu_slice.def $(SLICE160_RESULTS)/3_3_place_gp.odb

# constraints and taps before routing, by the sign-off command
slice160-early: $(SLICE160_BUILD)/placed/vpu_slice.def
	signoff run signoff/vpu_slice_160.toml --early $(SLICE160_BUILD)/placed/vpu_slice.def --out $(SLICE160_BUILD)/early

# the subset that CI runs on every landing
slice160-ci:
	$(SLICE_MAKE) slice-synth
	$(SLICE_MAKE) slice160-global-place
	$(SLICE_MAKE) slice160-checks
	$(SLICE_MAKE) slice160-early

# timing views and abstract for the grade's top, one session a corner, from the routed slice
SLICE160_VIEWS := $(SLICE160_BUILD)/views
SLICE160_VIEW_DB := $(SLICE160_RESULTS)/6_final.odb
SLICE160_VIEW_FILES := $(SLICE160_VIEWS)/vpu_slice.lef $(SLICE160_VIEWS)/vpu_slice_slow.lib $(SLICE160_VIEWS)/vpu_slice_fast.lib \
    $(SLICE160_VIEWS)/vpu_slice_typ.lib
SLICE160_INSERTION := $(foreach corner,slow typ fast,$(SLICE160_VIEWS)/insertion_$(corner).txt)
slice160-abstract: $(SLICE160_VIEW_FILES) $(SLICE160_INSERTION)

$(SLICE160_STAMPS)/views: FORCE | $(SLICE160_FINAL)/vpu_slice.def
	@$(call slice_stamp,$(SLICE160_VIEW_DB) $(SLICE160_SDC) $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/abstract.tcl)

$(SLICE160_VIEWS)/vpu_slice_views.sdc: $(SLICE160_STAMPS)/views
	mkdir -p $(@D)
	rm -f $(@D)/insertion_*.txt
	grep -v '^set_driving_cell' $(SLICE160_SDC) > $@

$(SLICE160_VIEWS)/vpu_slice_%.lib: $(SLICE160_VIEWS)/vpu_slice_views.sdc
	SLICE_DB=$(SLICE160_VIEW_DB) SLICE_STAGE=routed SLICE_SDC=$< \
	SLICE_CORNER=$* SLICE_SPEF=$(@D)/vpu_slice_$*.spef SLICE_CAP_SCALE=$(SLICE_CAP_SCALE_$*) PLATFORM_DIR=$(SLICE_PLATFORM) \
	SLICE_LIBS="$(SLICE_$(subst slow,SLOW,$(subst fast,FAST,$(subst typ,TYP,$*)))_LIBS)" SLICE_VIEW=$@ \
	SLICE_INSERTION=$(@D)/insertion_$*.txt \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/views.tcl > $(@D)/views_$*.log 2>&1 || (tail -20 $(@D)/views_$*.log; exit 1)

# Each view's session also writes the mean clock arrival at the slice's registers at its corner, in ns, which the
# top's tree takes as the slice's insertion delay, since the SRAMs' lead sets the low end of the view's tree arcs.
$(SLICE160_VIEWS)/insertion_%.txt: $(SLICE160_VIEWS)/vpu_slice_%.lib
	test -s $@

$(SLICE160_VIEWS)/vpu_slice.lef: $(SLICE160_STAMPS)/views
	mkdir -p $(@D)
	SLICE_DB=$(SLICE160_VIEW_DB) SLICE_LEF=$@ $(LAYOUT_CMD) $(SLICE_FLOW)/abstract.tcl > $(@D)/abstract.log 2>&1 \
	    || (tail -20 $(@D)/abstract.log; exit 1)
