# vpu_top build rules, included by the top Makefile from the project root
#
# The four slices are placed abstracts, taken from the slice's own build (make slice-abstract), which make runs first
# when a view is missing or out of date.

TOP_FLOW := flow/vpu_top
TOP_BUILD := $(abspath build/vpu_top)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/vpu_top/base
TOP_NETLIST := $(TOP_BUILD)/synth/vpu_top.v
TOP_SDC := constraints/vpu_top.sdc
TOP_RTL := $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vpu_top.json"))["files"]))'))

TOP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_TABLE := RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_SLICE_VIEWS := $(abspath build/vpu_slice/views)
TOP_SLICE_GDS := $(abspath build/vpu_slice/final/vpu_slice.gds)
TOP_SLOW_LIBS := $(TOP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(TOP_KIT)/sg13g2_sram/lib/$(TOP_TABLE)_slow_1p08V_125C.lib $(TOP_SLICE_VIEWS)/vpu_slice_slow.lib
TOP_FAST_LIBS := $(TOP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(TOP_KIT)/sg13g2_sram/lib/$(TOP_TABLE)_fast_1p32V_m55C.lib $(TOP_SLICE_VIEWS)/vpu_slice_fast.lib
TOP_TYP_LIBS := $(TOP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(TOP_KIT)/sg13g2_sram/lib/$(TOP_TABLE)_typ_1p20V_25C.lib $(TOP_SLICE_VIEWS)/vpu_slice_typ.lib
TOP_SLICE_FILES := $(TOP_SLICE_VIEWS)/vpu_slice.lef $(TOP_SLICE_VIEWS)/vpu_slice_slow.lib $(TOP_SLICE_VIEWS)/vpu_slice_fast.lib
TOP_LEFS := $(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(TOP_KIT)/sg13g2_sram/lef/$(TOP_TABLE).lef $(TOP_SLICE_VIEWS)/vpu_slice.lef

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
           WORK_HOME=$(TOP_BUILD)/orfs TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_GDS=$(TOP_SLICE_GDS)

# $(call top_stamp,FILES) rewrites the target only when the content of the files has changed, under a temporary
# name of each shell's own (see slice_stamp)
top_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; \
    else mv $@.$$$$.new $@; fi

.PHONY: top-cells top-synth top-floorplan top-place top-def top-timing top-picture top-early top-cts top-route top-final \
        top-final-timing top-routed-picture top-gds top-views top-equiv top-final-checks FORCE

# approved cell list, with the top's macros
top-cells: $(TOP_BUILD)/cells/approved.mk

$(TOP_STAMPS)/cells: $(TOP_SLICE_FILES) FORCE
	@$(call top_stamp,scripts/approved_cells.py $(TOP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_*_1p??V_*C.lib \
	    $(TOP_SLICE_VIEWS)/vpu_slice_slow.lib)

$(TOP_BUILD)/cells/approved.mk: $(TOP_STAMPS)/cells
	python3 scripts/approved_cells.py \
	    $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,--liberty $(TOP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
	    --macro-liberty $(TOP_KIT)/sg13g2_sram/lib/$(TOP_TABLE)_slow_1p08V_125C.lib \
	    --macro-liberty $(TOP_SLICE_VIEWS)/vpu_slice_slow.lib \
	    --out $(TOP_BUILD)/cells

# synthesis, with the slice as a black box timed by its Liberty view
top-synth: $(TOP_NETLIST)

$(TOP_STAMPS)/synth: $(TOP_BUILD)/cells/approved.mk FORCE
	@$(call top_stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_BUILD)/cells/approved.tcl $(TOP_SLICE_FILES))

$(TOP_NETLIST): $(TOP_STAMPS)/synth $(TOP_BUILD)/cells/approved.mk
	DESIGN_NAME=vpu_top SYNTH_OUT=$(TOP_BUILD)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_LEFS="$(TOP_LEFS)" APPROVED_TCL=$(TOP_BUILD)/cells/approved.tcl \
	SYNTH_RTL="$(TOP_RTL)" SYNTH_INCLUDE_DIRS="" SYNTH_BLACKBOXES="vpu_slice" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_CMD) > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(TOP_BUILD)/synth/results.rpt

# floorplan: outline, slices, coefficient tables, pins, rows, power grid
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

TOP_FLOORPLAN_INPUTS := $(TOP_FLOW)/config.mk flow/corner_rc.tcl $(TOP_FLOW)/outline.py $(TOP_FLOW)/tracks.tcl $(TOP_FLOW)/layers.tcl \
    $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/rows.tcl $(TOP_FLOW)/pdn.tcl $(TOP_SDC) \
    flow/vpu_slice/scan_swap.tcl

$(TOP_STAMPS)/floorplan: $(TOP_NETLIST) FORCE
	@$(call top_stamp,$(TOP_NETLIST) $(TOP_BUILD)/cells/approved.mk $(TOP_FLOORPLAN_INPUTS) $(TOP_SLICE_FILES))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan $(TOP_NETLIST)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan

# global and detailed placement
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(call top_stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/config.mk flow/corner_rc.tcl $(TOP_FLOW)/channels.tcl \
	    $(TOP_FLOW)/scan_stitch.tcl)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	    do-3_place do-3_place.sdc

# DEF and netlist of the placed top, for the sign-off command and the picture
top-def: $(TOP_BUILD)/placed/vpu_top.def

$(TOP_BUILD)/placed/vpu_top.def: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	TOP_DB=$< TOP_DEF=$@ TOP_VERILOG=$(@D)/vpu_top.v $(LAYOUT_CMD) $(TOP_FLOW)/export.tcl > $(@D)/export.log 2>&1 \
	    || (tail -20 $(@D)/export.log; exit 1)

# slow-corner timing at placement
top-timing: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_BUILD)/placed
	TOP_DB=$< TOP_SDC=$(TOP_SDC) TOP_LIBS="$(TOP_SLOW_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(LAYOUT_CMD) $(TOP_FLOW)/timing.tcl > $(TOP_BUILD)/placed/timing.rpt 2>&1
	grep -E '^(wns|tns|worst slack)' $(TOP_BUILD)/placed/timing.rpt

# picture of the placed top for the documents
top-picture: doc/images/vpu_top_placed.png

doc/images/vpu_top_placed.png: $(TOP_BUILD)/placed/vpu_top.def
	mkdir -p $(@D)
	klayout -zz -rd def_file=$< -rd lefs="$(TOP_LEFS)" -rd png=$(abspath $@) -rd width=900 -r $(TOP_FLOW)/picture.py

# constraints before routing, by the sign-off command
top-early: $(TOP_BUILD)/placed/vpu_top.def
	signoff run signoff/vpu_top.toml --early $< --out $(TOP_BUILD)/early

# clock trees, then timing and hold repair at both corners
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb FORCE
	@$(call top_stamp,$(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/config.mk flow/corner_rc.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/channels.tcl \
	    $(TOP_SDC))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts

# global route with repair, detailed route with antenna repair, filler cells
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_STAMPS)/route: $(TOP_RESULTS)/4_cts.odb FORCE
	@$(call top_stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/config.mk flow/corner_rc.tcl $(TOP_FLOW)/layers.tcl $(TOP_FLOW)/antennas.tcl \
	    $(TOP_FLOW)/channels.tcl)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-route

# final database, DEF and netlist of the routed top, with the flow's own reports
top-final: $(TOP_BUILD)/final/vpu_top.def

$(TOP_BUILD)/final/vpu_top.def: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $@
	TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_VERILOG=$(@D)/vpu_top.v $(LAYOUT_CMD) $(TOP_FLOW)/export.tcl \
	    > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)

# approved cells alone in the final netlist and DEF
top-final-checks: $(TOP_BUILD)/final/vpu_top.def
	python3 scripts/check_approved.py --approved $(TOP_BUILD)/cells/approved.txt $(TOP_BUILD)/final/vpu_top.v $<

# GDS, merged by the flow's own step with the cells, the coefficient tables and the slice's GDS
# The platform's layer map writes every pin shape on the drawing datatype as well as the pin datatype, so the
# top's wires and the slices' pins meet in metal without a copy between datatypes.
top-gds: $(TOP_BUILD)/final/vpu_top.gds

$(TOP_BUILD)/final/vpu_top.gds: $(TOP_BUILD)/final/vpu_top.def $(TOP_SLICE_GDS)
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

# timing of the routed top with extracted parasitics, one session for each corner
top-final-timing: $(TOP_RESULTS)/5_route.odb
	mkdir -p $(TOP_BUILD)/final
	TOP_DB=$< TOP_SDC=$(TOP_SDC) TOP_LIBS="$(TOP_SLOW_LIBS)" TOP_CORNER=slow TOP_PARASITICS=extract \
	    TOP_SPEF=$(TOP_BUILD)/final/vpu_top_slow.spef \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(LAYOUT_CMD) $(TOP_FLOW)/routed_timing.tcl > $(TOP_BUILD)/final/timing_slow.rpt 2>&1
	TOP_DB=$< TOP_SDC=$(TOP_SDC) TOP_LIBS="$(TOP_FAST_LIBS)" TOP_CORNER=fast TOP_PARASITICS=extract \
	    TOP_SPEF=$(TOP_BUILD)/final/vpu_top_fast.spef \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(LAYOUT_CMD) $(TOP_FLOW)/routed_timing.tcl > $(TOP_BUILD)/final/timing_fast.rpt 2>&1
	grep -E '^(corner|wns|tns|worst slack|hold cells)' $(TOP_BUILD)/final/timing_slow.rpt $(TOP_BUILD)/final/timing_fast.rpt

# picture of the routed top
top-routed-picture: doc/images/vpu_top_routed.png

doc/images/vpu_top_routed.png: $(TOP_BUILD)/final/vpu_top.def
	mkdir -p $(@D)
	klayout -zz -rd def_file=$< -rd lefs="$(TOP_LEFS)" -rd png=$(abspath $@) -rd width=900 -r $(TOP_FLOW)/picture.py

# hand-off views of the routed top for chip integration
# The bundle is built from release 1.2: the top of the antenna stage, release 1.1's slice with its antenna abstract,
# and the stage's sign-off run, whose parasitics and cell library the SDC and its read-back take. Another layout is
# named on the command line together with a bundle folder of its own, for example release 1.0:
#   make handoff TOP_HANDOFF=build/vpu_top/handoff_1_0 TOP_HANDOFF_LAYOUT=build/vpu_top/final \
#     TOP_HANDOFF_DB=build/vpu_top/orfs/results/ihp-sg13g2/vpu_top/base/6_final.odb \
#     TOP_HANDOFF_SLICE_VIEWS=build/vpu_slice/views TOP_HANDOFF_SLICE_LEF=build/vpu_slice/views/vpu_slice.lef \
#     TOP_HANDOFF_SLICE_LAYOUT=build/vpu_slice/final \
#     TOP_HANDOFF_SLICE_DB=build/vpu_slice/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
#     TOP_HANDOFF_SIGNOFF=build/vpu_top/signoff
# Give such paths relative to the checkout, as here. The layout rules are written for absolute paths, so make then
# takes the released files as they are and never starts the layout again.
TOP_HANDOFF := $(TOP_BUILD)/handoff
TOP_HANDOFF_LAYOUT := $(TOP_BUILD)/eco2/final
TOP_HANDOFF_DB := $(TOP_BUILD)/eco2/vpu_top.odb
# The slice's timing views are release 1.1's, named as the sign-off run names them, and its abstract is the one with
# the antenna figures.
TOP_HANDOFF_SLICE_VIEWS := $(abspath build/vpu_slice/eco/views)
TOP_HANDOFF_SLICE_LEF := $(abspath build/vpu_slice/antenna_views/vpu_slice.lef)
TOP_HANDOFF_SLICE_LAYOUT := $(abspath build/vpu_slice/eco/final)
TOP_HANDOFF_SLICE_DB := $(abspath build/vpu_slice/eco/vpu_slice.odb)
TOP_HANDOFF_SIGNOFF := $(TOP_BUILD)/eco2/signoff
TOP_VIEWS := $(TOP_HANDOFF)_views
# constraints of the bundle's layout: the flow's, and each mode's as MODE_SDC followed by the mode's name
TOP_HANDOFF_FLOW_SDC := $(TOP_SDC)
TOP_HANDOFF_MODE_SDC := constraints/vpu_top_

# libraries of each corner, with the slice's views of the bundle's layout
TOP_HANDOFF_LIBS_slow := $(subst $(TOP_SLICE_VIEWS)/,$(TOP_HANDOFF_SLICE_VIEWS)/,$(TOP_SLOW_LIBS))
TOP_HANDOFF_LIBS_typ := $(subst $(TOP_SLICE_VIEWS)/,$(TOP_HANDOFF_SLICE_VIEWS)/,$(TOP_TYP_LIBS))
TOP_HANDOFF_LIBS_fast := $(subst $(TOP_SLICE_VIEWS)/,$(TOP_HANDOFF_SLICE_VIEWS)/,$(TOP_FAST_LIBS))
TOP_HANDOFF_LEFS := $(subst $(TOP_SLICE_VIEWS)/vpu_slice.lef,$(TOP_HANDOFF_SLICE_LEF),$(TOP_LEFS))

TOP_CAP_SCALE_slow := 1.12
TOP_CAP_SCALE_typ := 1
TOP_CAP_SCALE_fast := 0.88
TOP_MODES := func shift
TOP_SDC_CORNERS := slow typ fast
TOP_HANDOFF_SDC_FILES := $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_SDC_CORNERS),vpu_top_$(mode)_$(corner).sdc))
TOP_HANDOFF_FILES := vpu_top.gds vpu_top.lef vpu_top.v $(TOP_HANDOFF_SDC_FILES) \
    $(foreach corner,slow typ fast,vpu_top_$(corner).lib vpu_top_$(corner).spef) \
    approved.txt dont_use.txt approved_cells.py

.PHONY: top-chains top-chains-case

top-views: $(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_FILES))

$(TOP_HANDOFF)/vpu_top.gds: $(TOP_HANDOFF_LAYOUT)/vpu_top.gds
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/vpu_top.v: $(TOP_HANDOFF_LAYOUT)/vpu_top.def
	mkdir -p $(@D)
	cp $(TOP_HANDOFF_LAYOUT)/vpu_top.v $@

# The abstract's pins get the antenna figures of the routed top (scripts/lef_antenna.py) in place of the abstract
# writer's own, with the slices' pins read from their own antenna abstract.
$(TOP_VIEWS)/vpu_top_abstract.lef: $(TOP_HANDOFF_LAYOUT)/vpu_top.def $(TOP_FLOW)/abstract.tcl
	mkdir -p $(@D)
	TOP_DB=$(TOP_HANDOFF_DB) TOP_LEF=$@ $(LAYOUT_CMD) $(TOP_FLOW)/abstract.tcl > $(TOP_VIEWS)/abstract.log 2>&1 \
	    || (tail -20 $(TOP_VIEWS)/abstract.log; exit 1)

$(TOP_HANDOFF)/vpu_top.lef: $(TOP_VIEWS)/vpu_top_abstract.lef scripts/lef_antenna.py
	mkdir -p $(@D)
	python3 scripts/lef_antenna.py --lef $< --def $(TOP_HANDOFF_LAYOUT)/vpu_top.def --tech-lef $(ANTENNA_TECH_LEF) \
	    $(foreach lef,$(ANTENNA_CELL_LEFS) $(TOP_HANDOFF_SLICE_LEF),--cell-lef $(lef)) \
	    --replace --report $(TOP_VIEWS)/vpu_top_antenna.tsv --out $@

# The views are timed from the flow's constraints without the driving cells, which would count the port's
# driver into every arc of the view.
$(TOP_VIEWS)/vpu_top_views.sdc: $(TOP_HANDOFF_FLOW_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_HANDOFF)/vpu_top_%.lib: $(TOP_HANDOFF_LAYOUT)/vpu_top.def $(TOP_VIEWS)/vpu_top_views.sdc $(TOP_FLOW)/views.tcl
	mkdir -p $(@D)
	TOP_DB=$(TOP_HANDOFF_DB) TOP_SDC=$(TOP_VIEWS)/vpu_top_views.sdc TOP_CORNER=$* TOP_VIEW=$@ \
	TOP_LIBS="$(TOP_HANDOFF_LIBS_$*)" \
	TOP_SPEF=$(@D)/vpu_top_$*.spef TOP_CAP_SCALE=$(TOP_CAP_SCALE_$*) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(LAYOUT_CMD) $(TOP_FLOW)/views.tcl > $(TOP_VIEWS)/views_$*.log 2>&1 || (tail -20 $(TOP_VIEWS)/views_$*.log; exit 1)

$(TOP_HANDOFF)/vpu_top_%.spef: $(TOP_HANDOFF)/vpu_top_%.lib
	test -s $@

# standalone constraints of each mode, their read-back and the port table
include $(TOP_FLOW)/handoff_timing.mk

$(TOP_HANDOFF)/approved_cells.py: scripts/approved_cells.py
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/%.txt: $(TOP_BUILD)/cells/%.txt
	mkdir -p $(@D)
	cp $< $@

# scan chains, traced through the routed top and the routed slice
TOP_CHAINS = CHAIN_LIBERTY=$(TOP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(LAYOUT_CMD) $(TOP_FLOW)/scan_chains.tcl

top-chains: $(TOP_HANDOFF)/vpu_top_scan_chains.txt

$(TOP_HANDOFF)/vpu_top_scan_chains.txt: $(TOP_HANDOFF_LAYOUT)/vpu_top.def $(TOP_HANDOFF_SLICE_LAYOUT)/vpu_slice.def \
    $(TOP_FLOW)/scan_chains.tcl
	mkdir -p $(@D) $(TOP_VIEWS)
	rm -f $@
	TOP_DB=$(TOP_HANDOFF_DB) SLICE_DB=$(TOP_HANDOFF_SLICE_DB) CHAIN_FILE=$@ $(TOP_CHAINS) \
	    > $(TOP_VIEWS)/scan_chains.log 2>&1 || (tail -20 $(TOP_VIEWS)/scan_chains.log; exit 1)
	grep -A 10 '^wrote' $(TOP_VIEWS)/scan_chains.log

# The tracer must describe the small case exactly, and stop on each broken case without writing a description.
TOP_CHAIN_CASE := $(TOP_BUILD)/chains_case
top_chain_case = TOP_DB=tests/cases/scan_chain_$(1).def SLICE_DB=tests/cases/scan_chain_block.def \
    CHAIN_LEFS="$(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    tests/cases/scan_chain_block.lef" CHAIN_FILE=$(TOP_CHAIN_CASE)/$(1).txt $(TOP_CHAINS) > $(TOP_CHAIN_CASE)/$(1).log 2>&1

top-chains-case:
	mkdir -p $(TOP_CHAIN_CASE)
	rm -f $(TOP_CHAIN_CASE)/*.txt
	$(call top_chain_case,top) || (tail -20 $(TOP_CHAIN_CASE)/top.log; exit 1)
	grep -qE '^ +0  scan_in\[0\] +scan_out\[0\] +clk +6 +2  true$$' $(TOP_CHAIN_CASE)/top.txt
	grep -qE '^ +5  inverted  u_block1/first$$' $(TOP_CHAIN_CASE)/top.txt
	for case in cut bypass; do \
	  if $(call top_chain_case,$$case); then echo "the tracer described the broken case $$case"; exit 1; fi; \
	  grep ERROR $(TOP_CHAIN_CASE)/$$case.log; \
	done
	grep -q 'FLW-0171.* top_second/SCD is not connected' $(TOP_CHAIN_CASE)/cut.log
	grep -q 'FLW-0180.* on no chain, such as top_first' $(TOP_CHAIN_CASE)/bypass.log
	test ! -e $(TOP_CHAIN_CASE)/cut.txt -a ! -e $(TOP_CHAIN_CASE)/bypass.txt

# hand-off bundle for chip integration
# The netlist instantiates vpu_slice, so the slice's timing models go with it. The port notes are written apart
# from the layout, and make stops while one of the notes is missing.
# The notes include the port tables of both grades.
TOP_HANDOFF_DOCS := doc/integration.rst doc/integration_ports.rst doc/integration_ports_160.rst doc/integration_layout.rst
TOP_HANDOFF_BUNDLE := $(TOP_HANDOFF_FILES) vpu_top_scan_chains.txt \
    $(foreach corner,slow typ fast,vpu_slice_$(corner).lib) $(notdir $(TOP_HANDOFF_DOCS))

$(TOP_HANDOFF)/vpu_slice_%.lib: $(TOP_HANDOFF_SLICE_VIEWS)/vpu_slice_%.lib
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF_DOCS):
	@echo "$@ is missing, and the hand-off bundle needs it"
	@exit 1

$(TOP_HANDOFF)/%.rst: doc/%.rst
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/MANIFEST.txt: $(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_BUNDLE)) $(TOP_FLOW)/manifest.py
	python3 $(TOP_FLOW)/manifest.py --folder $(TOP_HANDOFF) \
	    --view vpu_top.gds "$(TOP_HANDOFF_LAYOUT)/vpu_top.gds" "copy of the merged GDS of the layout" \
	    --view vpu_top.lef "$(TOP_HANDOFF_DB) $(TOP_FLOW)/abstract.tcl $(TOP_HANDOFF_LAYOUT)/vpu_top.def scripts/lef_antenna.py" \
	        "abstract of the routed database, each signal pin with the antenna figures of its net" \
	    --view vpu_top.v "$(TOP_HANDOFF_LAYOUT)/vpu_top.v $(TOP_HANDOFF_DB)" \
	        "copy of the final netlist that was written from the routed database" \
	    $(foreach corner,slow typ fast,--view vpu_top_$(corner).lib \
	        "$(TOP_HANDOFF_DB) $(TOP_VIEWS)/vpu_top_views.sdc $(TOP_HANDOFF_LIBS_$(corner))" \
	        "timing model at the $(corner) corner alone, from the flow constraints without set_driving_cell, propagated clocks, parasitics of vpu_top_$(corner).spef" \
	        --view vpu_top_$(corner).spef "$(TOP_HANDOFF_DB) $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules" \
	        "extraction with the platform's rules, capacitance unit $(TOP_CAP_SCALE_$(corner)) pF") \
	    $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_SDC_CORNERS),--view vpu_top_$(mode)_$(corner).sdc \
	        "$(call top_handoff_sdc_sources,$(mode),$(corner))" \
	        "$(mode) mode at the $(corner) corner alone, reference registers as sign-off chose them, every value resolved, sources nothing")) \
	    --view approved.txt "$(TOP_BUILD)/cells/approved.txt" "approved cell list of the top, by scripts/approved_cells.py" \
	    --view dont_use.txt "$(TOP_BUILD)/cells/dont_use.txt" "cells left out, each with its reason" \
	    --view approved_cells.py "scripts/approved_cells.py" "the cell-list script" \
	    --view vpu_top_scan_chains.txt "$(TOP_HANDOFF_DB) $(TOP_HANDOFF_SLICE_DB) $(TOP_FLOW)/scan_chains.tcl" \
	        "scan chains in shift order with test control, traced along the scan data inputs of both routed databases" \
	    $(foreach corner,slow typ fast,--view vpu_slice_$(corner).lib "$(TOP_HANDOFF_SLICE_VIEWS)/vpu_slice_$(corner).lib" \
	        "timing model of vpu_slice at the $(corner) corner, from the slice's views, for the instances in vpu_top.v") \
	    $(foreach doc,$(TOP_HANDOFF_DOCS),--view $(notdir $(doc)) "$(doc)" "integration notes, copied from the checkout")
	cat $@

# equivalence of the routed netlist with the RTL, in functional mode
# The layout threads the top's chains into the slices' scan inputs, which the RTL joins straight to scan_in, so
# those pins are tied low on both sides and left out, like the scan outputs.
top-equiv: $(TOP_BUILD)/final/vpu_top.def
	$(EQUIV_CMD) --top vpu_top --work $(TOP_BUILD)/equiv --netlist $(TOP_BUILD)/final/vpu_top.v \
	    --libs "$(TOP_SLOW_LIBS)" --rtl "$(TOP_RTL)" --stages $(TOP_BUILD)/synth/stages \
	    --clock clk --clock axi_clk --constant scan_en=0 --layout-port scan_out --layout-pin 'u_slice*/scan_in'
