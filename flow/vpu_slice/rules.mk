# vpu_slice build rules, included by the top Makefile from the project root

SLICE_FLOW := flow/vpu_slice
SLICE_BUILD := $(abspath build/vpu_slice)
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/ihp-sg13g2/vpu_slice/base
SLICE_LOGS := $(SLICE_BUILD)/orfs/logs/ihp-sg13g2/vpu_slice/base
SLICE_REPORTS := $(SLICE_BUILD)/orfs/reports/ihp-sg13g2/vpu_slice/base
SLICE_FINAL := $(SLICE_BUILD)/final
SLICE_NETLIST := $(SLICE_BUILD)/synth/vpu_slice.v
SLICE_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

SLICE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLICE_STDCELL_LIBS := $(SLICE_KIT)/sg13g2_stdcell/lib
SLICE_SRAM_DIR := $(SLICE_KIT)/sg13g2_sram
SLICE_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLICE_CORNER_LIBS = $(SLICE_STDCELL_LIBS)/sg13g2_stdcell_$(1).lib $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lib/$(sram)_$(2).lib)
SLICE_SLOW_LIBS := $(call SLICE_CORNER_LIBS,slow_1p08V_125C,slow_1p08V_125C)
SLICE_FAST_LIBS := $(call SLICE_CORNER_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)
SLICE_TYP_LIBS := $(call SLICE_CORNER_LIBS,typ_1p20V_25C,typ_1p20V_25C)
SLICE_LEFS := $(SLICE_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(SLICE_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef)
SLICE_RTL := $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vpu_slice.json"))["files"]))'))
SLICE_SDC := constraints/vpu_slice.sdc

SLICE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) \
             WORK_HOME=$(SLICE_BUILD)/orfs SLICE_BUILD=$(SLICE_BUILD)

# Each stage depends on a stamp of its inputs' content. $(call slice_stamp,FILES) rewrites the stamp only when that
# content has changed, so a file that is touched but not changed redoes nothing. Each shell writes the new stamp
# under a name of its own, because the grade's make reads these stamps while release 1.0's make runs beside it.
slice_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; \
    else mv $@.$$$$.new $@; fi

.PHONY: slice-cells slice-synth slice-floorplan slice-global-place slice-place slice-timing slice-abstract slice-def \
        slice-checks slice-equiv slice-early slice-ci slice-picture slice-cts slice-grt slice-route slice-final slice-gds \
        slice-routed-timing slice-final-checks slice-routed-picture FORCE

# approved cell list
slice-cells: $(SLICE_BUILD)/cells/approved.mk

$(SLICE_STAMPS)/cells: FORCE
	@$(call slice_stamp,scripts/approved_cells.py $(SLICE_STDCELL_LIBS)/sg13g2_stdcell_*_1p??V_*C.lib)

$(SLICE_BUILD)/cells/approved.mk: $(SLICE_STAMPS)/cells
	python3 scripts/approved_cells.py \
	    $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,--liberty $(SLICE_STDCELL_LIBS)/sg13g2_stdcell_$(corner).lib) \
	    $(foreach sram,$(SLICE_SRAMS),--macro-liberty $(SLICE_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
	    --out $(SLICE_BUILD)/cells

# synthesis
slice-synth: $(SLICE_NETLIST)

$(SLICE_STAMPS)/synth: FORCE | $(SLICE_BUILD)/cells/approved.mk
	@$(call slice_stamp,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SLICE_BUILD)/cells/approved.tcl $(SYNTH_EXE))

$(SLICE_NETLIST): $(SLICE_STAMPS)/synth
	DESIGN_NAME=vpu_slice SYNTH_OUT=$(SLICE_BUILD)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLICE_SLOW_LIBS)" SYNTH_LEFS="$(SLICE_LEFS)" APPROVED_TCL=$(SLICE_BUILD)/cells/approved.tcl \
	SYNTH_RTL="$(SLICE_RTL)" SYNTH_INCLUDE_DIRS="" SYNTH_BLACKBOXES="" \
	SYNTH_SDC=$(SLICE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_CMD) > $(SLICE_BUILD)/synth.log 2>&1 || (tail -20 $(SLICE_BUILD)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SLICE_BUILD)/synth/results.rpt

# floorplan: outline, macros, ports, rows, power grid, scan flops
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb

SLICE_FLOORPLAN_INPUTS := $(SLICE_FLOW)/config.mk flow/corner_rc.tcl $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/tracks.tcl \
    $(SLICE_FLOW)/routing_layers.tcl $(SLICE_FLOW)/scan_swap.tcl $(SLICE_FLOW)/macros.tcl $(SLICE_FLOW)/pins.tcl \
    $(SLICE_FLOW)/rows.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_SDC)

$(SLICE_STAMPS)/floorplan: FORCE | $(SLICE_NETLIST)
	@$(call slice_stamp,$(SLICE_NETLIST) $(SLICE_BUILD)/cells/approved.mk $(SLICE_FLOORPLAN_INPUTS) $(LAYOUT_EXE))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan

# placement; CI stops after global placement, where the scan chains are stitched
slice-global-place: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE_RESULTS)/3_place.odb

$(SLICE_STAMPS)/global_place: FORCE | $(SLICE_RESULTS)/2_floorplan.odb
	@$(call slice_stamp,$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/config.mk flow/corner_rc.tcl)

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_STAMPS)/global_place
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_STAMPS)/place: FORCE | $(SLICE_RESULTS)/3_3_place_gp.odb
	@$(call slice_stamp,$(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_FLOW)/place_repair.tcl $(SLICE_FLOW)/config.mk flow/corner_rc.tcl)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_STAMPS)/place
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# slow-corner timing at placement
slice-timing: $(SLICE_BUILD)/reports/place_timing.rpt

$(SLICE_STAMPS)/timing: FORCE | $(SLICE_RESULTS)/3_place.odb
	@$(call slice_stamp,$(SLICE_RESULTS)/3_place.odb $(SLICE_SDC) $(SLICE_FLOW)/timing.tcl)

$(SLICE_BUILD)/reports/place_timing.rpt: $(SLICE_STAMPS)/timing
	mkdir -p $(@D)
	SLICE_DB=$(SLICE_RESULTS)/3_place.odb SLICE_SDC=$(SLICE_SDC) SLICE_LIBS="$(SLICE_SLOW_LIBS)" PLATFORM_DIR=$(SLICE_PLATFORM) \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/timing.tcl > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -E '^(wns|tns|worst slack|Design area)' $@

# clock tree, then setup and hold repair at both corners
slice-cts: $(SLICE_RESULTS)/4_cts.odb

$(SLICE_STAMPS)/cts: FORCE | $(SLICE_RESULTS)/3_place.odb
	@$(call slice_stamp,$(SLICE_RESULTS)/3_place.odb $(SLICE_SDC) $(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/config.mk flow/corner_rc.tcl \
	    $(TOOLS_DIR)/layout.mk)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAMPS)/cts
	$(SLICE_ORFS) do-4_1_cts do-4_cts

# global route, judged before the detailed router starts: no overflow, and timing nearly met
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb

$(SLICE_STAMPS)/grt: FORCE | $(SLICE_RESULTS)/4_cts.odb
	@$(call slice_stamp,$(SLICE_RESULTS)/4_cts.odb $(SLICE_FLOW)/config.mk flow/corner_rc.tcl $(SLICE_FLOW)/global_route.tcl \
	    $(SLICE_FLOW)/route_ready.py)

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_STAMPS)/grt
	rm -f $(SLICE_REPORTS)/congestion.rpt
	$(SLICE_ORFS) do-5_1_grt
	python3 $(SLICE_FLOW)/route_ready.py --metrics $(SLICE_LOGS)/5_1_grt.json --congestion $(SLICE_REPORTS)/congestion.rpt \
	    || (mv $@ $@.rejected; exit 1)

# detailed route on Metal1 to Metal5 with antenna repair, then fill cells
slice-route: $(SLICE_RESULTS)/5_route.odb

$(SLICE_STAMPS)/route: FORCE | $(SLICE_RESULTS)/5_1_grt.odb
	@$(call slice_stamp,$(SLICE_RESULTS)/5_1_grt.odb $(SLICE_FLOW)/config.mk flow/corner_rc.tcl)

$(SLICE_RESULTS)/5_route.odb: $(SLICE_STAMPS)/route
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF and netlist, with the flow's extraction and drop report
slice-final: $(SLICE_FINAL)/vpu_slice.def

$(SLICE_STAMPS)/final: FORCE | $(SLICE_RESULTS)/5_route.odb
	@$(call slice_stamp,$(SLICE_RESULTS)/5_route.odb)

$(SLICE_FINAL)/vpu_slice.def: $(SLICE_STAMPS)/final
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(@D)
	cp $(SLICE_RESULTS)/6_final.def $@
	cp $(SLICE_RESULTS)/6_final.v $(@D)/vpu_slice.v

# GDS, merged with the cells' and SRAMs' layouts by the flow's own step
slice-gds: $(SLICE_FINAL)/vpu_slice.gds

$(SLICE_STAMPS)/gds: FORCE | $(SLICE_FINAL)/vpu_slice.def
	@$(call slice_stamp,$(SLICE_RESULTS)/6_final.def)

$(SLICE_FINAL)/vpu_slice.gds: $(SLICE_STAMPS)/gds
	$(SLICE_ORFS) do-gds
	cp $(SLICE_RESULTS)/6_final.gds $@

# timing of the routed slice at both corners, with extracted parasitics
slice-routed-timing: $(SLICE_BUILD)/reports/routed_timing_slow.rpt $(SLICE_BUILD)/reports/routed_timing_fast.rpt

$(SLICE_BUILD)/reports/routed_timing_%.rpt: $(SLICE_FINAL)/vpu_slice.def $(SLICE_FLOW)/timing.tcl
	mkdir -p $(@D)
	SLICE_DB=$(SLICE_RESULTS)/6_final.odb SLICE_STAGE=routed SLICE_SDC=$(SLICE_SDC) SLICE_SPEF=$(@D)/routed_$*.spef \
	SLICE_LIBS="$(SLICE_$(subst slow,SLOW,$(subst fast,FAST,$*))_LIBS)" PLATFORM_DIR=$(SLICE_PLATFORM) \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/timing.tcl > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -E '^(wns|tns|worst slack|mean clock)' $@

# checks of the routed slice: hold buffers under 10% of the standard-cell area, and approved cells alone
slice-final-checks: $(SLICE_FINAL)/vpu_slice.def
	python3 $(SLICE_FLOW)/hold_share.py --def $< \
	    $(foreach lef,$(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef),--lef $(lef))
	python3 scripts/check_approved.py --approved $(SLICE_BUILD)/cells/approved.txt $(SLICE_FINAL)/vpu_slice.v $<

# DEF and netlist of a stage, for the checks, the equivalence check and the sign-off command
slice-def: $(SLICE_BUILD)/placed/vpu_slice.def

$(SLICE_STAMPS)/def: FORCE | $(SLICE_RESULTS)/3_3_place_gp.odb
	@$(call slice_stamp,$(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_FLOW)/export.tcl)

$(SLICE_BUILD)/placed/vpu_slice.def: $(SLICE_STAMPS)/def
	mkdir -p $(@D)
	SLICE_DB=$(SLICE_RESULTS)/3_3_place_gp.odb SLICE_DEF=$@ SLICE_VERILOG=$(@D)/vpu_slice.v $(LAYOUT_CMD) $(SLICE_FLOW)/export.tcl > $(@D)/export.log 2>&1 \
	    || (tail -20 $(@D)/export.log; exit 1)

# checks of the placed slice: constraints, macros, supplies, floorplan targets, approved cells
slice-checks: $(SLICE_BUILD)/placed/vpu_slice.def
	SLICE_DB=$(SLICE_RESULTS)/3_3_place_gp.odb SLICE_SDC=$(SLICE_SDC) SLICE_LIBS="$(SLICE_SLOW_LIBS)" \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/checks.tcl 2>&1 | tee $(SLICE_BUILD)/placed/checks.log | grep -E '^(PASS|FAIL)'
	! grep -q '^FAIL' $(SLICE_BUILD)/placed/checks.log
	python3 scripts/check_floorplan.py --def $(SLICE_BUILD)/placed/vpu_slice.def \
	    $(foreach lef,$(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef),--lef $(lef)) \
	    --config $(SLICE_FLOW)/config.mk --floorplan $(SLICE_FLOW)/floorplan.tcl --rows $(SLICE_FLOW)/rows.tcl --pdn $(SLICE_FLOW)/pdn.tcl
	python3 scripts/check_approved.py --approved $(SLICE_BUILD)/cells/approved.txt \
	    $(SLICE_NETLIST) $(SLICE_BUILD)/placed/vpu_slice.v $(SLICE_BUILD)/placed/vpu_slice.def \
	    $(SLICE_RESULTS)/3_3_place_gp.odb

# equivalence of the placed netlist with the RTL, in functional mode
slice-equiv: $(SLICE_BUILD)/placed/vpu_slice.def
	$(EQUIV_CMD) --top vpu_slice --work $(SLICE_BUILD)/equiv --netlist $(SLICE_BUILD)/placed/vpu_slice.v \
	    --libs "$(SLICE_SLOW_LIBS)" --rtl "$(SLICE_RTL)" --stages $(SLICE_BUILD)/synth/stages \
	    --constant scan_en=0 --layout-port scan_out

# constraints and taps before routing, by the sign-off command
slice-early: $(SLICE_BUILD)/placed/vpu_slice.def
	signoff run signoff/vpu_slice.toml --early $(SLICE_BUILD)/placed/vpu_slice.def --out $(SLICE_BUILD)/early

# the subset that CI runs on every landing
slice-ci:
	$(SLICE_MAKE) slice-synth
	$(SLICE_MAKE) slice-global-place
	$(SLICE_MAKE) slice-checks
	$(SLICE_MAKE) slice-equiv
	$(SLICE_MAKE) slice-early

# picture of the placed slice (about 420 pixels square)
slice-picture: doc/images/vpu_slice_placed.png

$(SLICE_STAMPS)/picture: FORCE | $(SLICE_RESULTS)/3_place.odb
	@$(call slice_stamp,$(SLICE_RESULTS)/3_place.odb $(SLICE_FLOW)/export.tcl $(SLICE_FLOW)/picture.tcl)

doc/images/vpu_slice_placed.png: $(SLICE_STAMPS)/picture
	mkdir -p $(SLICE_BUILD)/picture $(@D)
	SLICE_DB=$(SLICE_RESULTS)/3_place.odb SLICE_DEF=$(SLICE_BUILD)/picture/vpu_slice.def SLICE_VERILOG=$(SLICE_BUILD)/picture/vpu_slice.v \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/export.tcl > $(SLICE_BUILD)/picture/export.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_BUILD)/picture/vpu_slice.def PICTURE=$(abspath $@) \
	PICTURE_LEFS="$(SLICE_PLATFORM)/lef/sg13g2_tech.lef $(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef)" \
	    openroad -no_init -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_BUILD)/picture/picture.log 2>&1

# picture of the routed slice
slice-routed-picture: doc/images/vpu_slice_routed.png

doc/images/vpu_slice_routed.png: $(SLICE_FINAL)/vpu_slice.def $(SLICE_FLOW)/picture.tcl
	mkdir -p $(SLICE_BUILD)/picture $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$(abspath $@) \
	PICTURE_LEFS="$(SLICE_PLATFORM)/lef/sg13g2_tech.lef $(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef)" \
	    openroad -no_init -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_BUILD)/picture/routed_picture.log 2>&1

# timing views and abstract for the top, one session a corner
# They come from the routed slice when its database exists, and from the placed one otherwise, which is as far as CI
# goes (make slice-abstract SLICE_VIEW_STAGE=placed forces that).
SLICE_VIEW_STAGE ?= $(if $(wildcard $(SLICE_RESULTS)/6_final.odb),routed,placed)
SLICE_VIEW_DB = $(if $(filter routed,$(SLICE_VIEW_STAGE)),$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/3_place.odb)
SLICE_VIEW_FILES := $(SLICE_BUILD)/views/vpu_slice.lef $(SLICE_BUILD)/views/vpu_slice_slow.lib \
    $(SLICE_BUILD)/views/vpu_slice_fast.lib $(SLICE_BUILD)/views/vpu_slice_typ.lib
slice-abstract: $(SLICE_VIEW_FILES) $(if $(filter routed,$(SLICE_VIEW_STAGE)),$(SLICE_BUILD)/views/insertion_ns.txt)

$(SLICE_STAMPS)/views: FORCE | $(SLICE_VIEW_DB)
	@$(call slice_stamp,$(SLICE_VIEW_DB) $(SLICE_SDC) $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/abstract.tcl)

# The views are written from the flow's constraints without the driving cells, which would count the port's
# driver into every arc of the view.
$(SLICE_BUILD)/views/vpu_slice_views.sdc: $(SLICE_STAMPS)/views
	mkdir -p $(@D)
	rm -f $(@D)/insertion_ns.txt
	grep -v '^set_driving_cell' $(SLICE_SDC) > $@

SLICE_CAP_SCALE_slow := 1.12
SLICE_CAP_SCALE_typ := 1
SLICE_CAP_SCALE_fast := 0.88

$(SLICE_BUILD)/views/vpu_slice_%.lib: $(SLICE_BUILD)/views/vpu_slice_views.sdc
	SLICE_DB=$(SLICE_VIEW_DB) SLICE_STAGE=$(SLICE_VIEW_STAGE) SLICE_SDC=$(SLICE_BUILD)/views/vpu_slice_views.sdc \
	SLICE_CORNER=$* SLICE_SPEF=$(@D)/vpu_slice_$*.spef SLICE_CAP_SCALE=$(SLICE_CAP_SCALE_$*) PLATFORM_DIR=$(SLICE_PLATFORM) \
	SLICE_LIBS="$(SLICE_$(subst slow,SLOW,$(subst fast,FAST,$(subst typ,TYP,$*)))_LIBS)" SLICE_VIEW=$@ \
	$(if $(filter slow,$*),SLICE_INSERTION=$(@D)/insertion_ns.txt) \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/views.tcl > $(@D)/views_$*.log 2>&1 || (tail -20 $(@D)/views_$*.log; exit 1)

# The slow view's session also writes the insertion delay, the mean clock arrival at the registers in ns.
$(SLICE_BUILD)/views/insertion_ns.txt: $(SLICE_BUILD)/views/vpu_slice_slow.lib
	test -s $@

$(SLICE_BUILD)/views/vpu_slice.lef: $(SLICE_STAMPS)/views
	mkdir -p $(@D)
	SLICE_DB=$(SLICE_VIEW_DB) SLICE_LEF=$@ $(LAYOUT_CMD) $(SLICE_FLOW)/abstract.tcl > $(@D)/abstract.log 2>&1 \
	    || (tail -20 $(@D)/abstract.log; exit 1)
