# ECO of release 1.1 on the released routed databases, included by the top Makefile after both levels' rules
#
# Each level runs three steps on its released routed database, slice first:
#   analysis   flow/eco/analysis.tcl reads the released DEF and extracts it as sign-off does and lists what can go (buffers,
#              ties, sizes), each change judged at both corners against the margins of flow/eco/settings.mk
#   apply      flow/eco/apply.tcl makes the listed changes, routes the changed nets again, extracts, checks hold,
#              places fill and writes the ECO database
#   final      the flow's own final report and GDS merge, run as the variant "eco" of the level's flow, then the
#              DEF, netlist and GDS copied to build/LEVEL/eco/final
# The slice's ECO also writes its views (build/vpu_slice/eco/views), and the top's ECO is timed with them.

include flow/eco/settings.mk

ECO_FLOW := flow/eco
ECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Cell libraries, with the SRAMs' views. Hold is judged with sign-off's copy of the fast library (the platform's).
# Setup is judged with the kit's slow library, which is a later revision and slower than sign-off's copy on some
# paths by up to 0.4 ns: the slice's timing views are written with it, and a slice whose view keeps no setup margin
# fails the top's minimum period check.
ECO_CELLS_slow := $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_CELLS_fast := $(ECO_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
ECO_SRAM_slow = $(foreach sram,$(1),$(ECO_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
ECO_SRAM_fast = $(foreach sram,$(1),$(ECO_KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
# the LEFs that sign-off reads a layout with
ECO_LEFS = $(ECO_PLATFORM)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach sram,$(1),$(ECO_KIT)/sg13g2_sram/lef/$(sram).lef)
ECO_SCRIPTS := $(ECO_FLOW)/analysis.tcl $(ECO_FLOW)/apply.tcl $(ECO_FLOW)/session.tcl $(ECO_FLOW)/trees.tcl \
    $(ECO_FLOW)/settings.mk

# settings that both steps read
ECO_ENV = ECO_THREADS=$(ECO_THREADS) ECO_RULES=$(ECO_RULES) ECO_SETRC=$(ECO_PLATFORM)/setRC.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_TIE_FANOUT=$(ECO_TIE_FANOUT) ECO_TIE_DISTANCE=$(ECO_TIE_DISTANCE) \
    ECO_TIE_ALONE="$(ECO_TIE_ALONE)" ECO_RECOVERY_MARGIN=$(ECO_RECOVERY_MARGIN) \
    ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_TREE_SLEW=$(ECO_TREE_SLEW) ECO_TREE_REACH=$(ECO_TREE_REACH) ECO_TREE_SPAN=$(ECO_TREE_SPAN) ECO_HOLD_WIRE_RC="$(ECO_HOLD_WIRE_RC)"

.PHONY: slice-eco slice-eco-views top-eco eco eco-pictures

eco: top-eco

# --- vpu_slice -------------------------------------------------------------------------------------------------------

SLICE_ECO := $(SLICE_BUILD)/eco
SLICE_ECO_RESULTS := $(SLICE_BUILD)/orfs/results/ihp-sg13g2/vpu_slice/eco
SLICE_ECO_ENV = $(ECO_ENV) ECO_APPROVED_TCL=$(SLICE_BUILD)/cells/approved.tcl ECO_LEVEL=vpu_slice ECO_DEF=$(SLICE_FINAL)/vpu_slice.def ECO_SDC=$(SLICE_SDC) \
    ECO_LEFS="$(call ECO_LEFS,$(SLICE_SRAMS))" \
    ECO_SLOW_LIBS="$(ECO_CELLS_slow) $(call ECO_SRAM_slow,$(SLICE_SRAMS))" \
    ECO_FAST_LIBS="$(ECO_CELLS_fast) $(call ECO_SRAM_fast,$(SLICE_SRAMS))" \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
    ECO_ROUTE_TCL="$(SLICE_FLOW)/routing_layers.tcl $(SLICE_FLOW)/global_route.tcl" \
    ECO_FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"

slice-eco: $(SLICE_ECO)/final/vpu_slice.def $(SLICE_ECO)/final/vpu_slice.gds

$(SLICE_STAMPS)/eco_analysis: FORCE | $(SLICE_FINAL)/vpu_slice.def
	@$(call slice_stamp,$(SLICE_FINAL)/vpu_slice.def $(SLICE_SDC) $(SLICE_BUILD)/cells/approved.tcl $(SLICE_FLOW)/routing_layers.tcl \
	    $(SLICE_FLOW)/global_route.tcl $(ECO_SCRIPTS))

$(SLICE_ECO)/analysis/summary.txt: $(SLICE_STAMPS)/eco_analysis
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ECO_ENV) ECO_OUT=$(@D) $(LAYOUT_CMD) $(ECO_FLOW)/analysis.tcl > $(@D)/analysis.log 2>&1 \
	    || (grep -v 'GRT-1347\|RSZ-0026' $(@D)/analysis.log | tail -20; rm -f $@; exit 1)
	cat $@

$(SLICE_ECO)/apply/eco.odb: $(SLICE_ECO)/analysis/summary.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ECO_ENV) ECO_LISTS=$(<D) ECO_OUT=$(@D) ECO_DB_OUT=$@ $(LAYOUT_CMD) $(ECO_FLOW)/apply.tcl \
	    > $(@D)/apply.log 2>&1 || (tail -30 $(@D)/apply.log; rm -f $@; exit 1)
	grep -E '^(before|removed|moved|resized|rebuilt|nets to|routed|repair of|after repair|final)' $(@D)/apply.log

# The flow's final report and GDS merge run as its variant "eco", which starts from 6_1_fill.odb and its SDC.
$(SLICE_ECO)/final/vpu_slice.def: $(SLICE_ECO)/apply/eco.odb
	rm -rf $(SLICE_ECO_RESULTS)
	mkdir -p $(SLICE_ECO_RESULTS) $(@D)
	cp $< $(SLICE_ECO_RESULTS)/6_1_fill.odb
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_1_fill.sdc
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(SLICE_ORFS) FLOW_VARIANT=eco do-6_report
	cp $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_ECO)/vpu_slice.odb
	cp $(SLICE_ECO_RESULTS)/6_final.v $(@D)/vpu_slice.v
	cp $(SLICE_ECO_RESULTS)/6_final.def $@

$(SLICE_ECO)/final/vpu_slice.gds: $(SLICE_ECO)/final/vpu_slice.def
	$(SLICE_ORFS) FLOW_VARIANT=eco do-gds
	cp $(SLICE_ECO_RESULTS)/6_final.gds $@

# views of the ECO slice for the top, one session a corner, as make slice-abstract writes the released ones
SLICE_ECO_VIEWS := $(SLICE_ECO)/views
SLICE_ECO_VIEW_FILES := $(SLICE_ECO_VIEWS)/vpu_slice.lef $(SLICE_ECO_VIEWS)/vpu_slice_slow.lib \
    $(SLICE_ECO_VIEWS)/vpu_slice_fast.lib $(SLICE_ECO_VIEWS)/vpu_slice_typ.lib $(SLICE_ECO_VIEWS)/insertion_ns.txt

slice-eco-views: $(SLICE_ECO_VIEW_FILES)

$(SLICE_ECO_VIEWS)/vpu_slice_views.sdc: $(SLICE_ECO)/final/vpu_slice.def $(SLICE_SDC)
	mkdir -p $(@D)
	rm -f $(@D)/insertion_ns.txt
	grep -v '^set_driving_cell' $(SLICE_SDC) > $@

$(SLICE_ECO_VIEWS)/vpu_slice_%.lib: $(SLICE_ECO_VIEWS)/vpu_slice_views.sdc $(SLICE_FLOW)/views.tcl
	SLICE_DB=$(SLICE_ECO)/vpu_slice.odb SLICE_STAGE=routed SLICE_SDC=$(SLICE_ECO_VIEWS)/vpu_slice_views.sdc \
	SLICE_CORNER=$* SLICE_SPEF=$(@D)/vpu_slice_$*.spef SLICE_CAP_SCALE=$(SLICE_CAP_SCALE_$*) PLATFORM_DIR=$(SLICE_PLATFORM) \
	SLICE_LIBS="$(SLICE_$(subst slow,SLOW,$(subst fast,FAST,$(subst typ,TYP,$*)))_LIBS)" SLICE_VIEW=$@ \
	$(if $(filter slow,$*),SLICE_INSERTION=$(@D)/insertion_ns.txt) \
	    $(LAYOUT_CMD) $(SLICE_FLOW)/views.tcl > $(@D)/views_$*.log 2>&1 || (tail -20 $(@D)/views_$*.log; exit 1)

$(SLICE_ECO_VIEWS)/insertion_ns.txt: $(SLICE_ECO_VIEWS)/vpu_slice_slow.lib
	test -s $@

$(SLICE_ECO_VIEWS)/vpu_slice.lef: $(SLICE_ECO)/final/vpu_slice.def $(SLICE_FLOW)/abstract.tcl
	mkdir -p $(@D)
	SLICE_DB=$(SLICE_ECO)/vpu_slice.odb SLICE_LEF=$@ $(LAYOUT_CMD) $(SLICE_FLOW)/abstract.tcl > $(@D)/abstract.log 2>&1 \
	    || (tail -20 $(@D)/abstract.log; exit 1)

# --- vpu_top ---------------------------------------------------------------------------------------------------------

TOP_ECO := $(TOP_BUILD)/eco
TOP_ECO_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/vpu_top/eco
TOP_ECO_SLICE_VIEWS := $(abspath $(SLICE_ECO_VIEWS))
TOP_ECO_SLICE_GDS := $(abspath $(SLICE_ECO)/final/vpu_slice.gds)
TOP_ECO_ENV = $(ECO_ENV) ECO_APPROVED_TCL=$(TOP_BUILD)/cells/approved.tcl ECO_LEVEL=vpu_top ECO_DEF=$(TOP_BUILD)/final/vpu_top.def ECO_SDC=$(TOP_SDC) \
    ECO_LEFS="$(call ECO_LEFS,$(TOP_TABLE)) $(TOP_ECO_SLICE_VIEWS)/vpu_slice.lef" \
    ECO_SLOW_LIBS="$(ECO_CELLS_slow) $(call ECO_SRAM_slow,$(TOP_TABLE)) $(TOP_ECO_SLICE_VIEWS)/vpu_slice_slow.lib" \
    ECO_FAST_LIBS="$(ECO_CELLS_fast) $(call ECO_SRAM_fast,$(TOP_TABLE)) $(TOP_ECO_SLICE_VIEWS)/vpu_slice_fast.lib" \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 ECO_ROUTE_TCL="$(TOP_FLOW)/layers.tcl" \
    ECO_FILL_CELLS="$(filter sg13g2_fill_%,$(shell cat $(TOP_BUILD)/cells/approved.txt 2>/dev/null))"

top-eco: $(TOP_ECO)/final/vpu_top.def $(TOP_ECO)/final/vpu_top.gds

$(TOP_STAMPS)/eco_analysis: FORCE | $(TOP_BUILD)/final/vpu_top.def
	@$(call top_stamp,$(TOP_BUILD)/final/vpu_top.def $(TOP_SDC) $(TOP_BUILD)/cells/approved.tcl $(TOP_FLOW)/layers.tcl $(ECO_SCRIPTS))

$(TOP_ECO)/analysis/summary.txt: $(TOP_STAMPS)/eco_analysis $(SLICE_ECO_VIEW_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TOP_ECO_ENV) ECO_OUT=$(@D) $(LAYOUT_CMD) $(ECO_FLOW)/analysis.tcl > $(@D)/analysis.log 2>&1 \
	    || (grep -v 'GRT-1347\|RSZ-0026' $(@D)/analysis.log | tail -20; rm -f $@; exit 1)
	cat $@

$(TOP_ECO)/apply/eco.odb: $(TOP_ECO)/analysis/summary.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TOP_ECO_ENV) ECO_LISTS=$(<D) ECO_OUT=$(@D) ECO_DB_OUT=$@ $(LAYOUT_CMD) $(ECO_FLOW)/apply.tcl \
	    > $(@D)/apply.log 2>&1 || (tail -30 $(@D)/apply.log; rm -f $@; exit 1)
	grep -E '^(before|removed|moved|resized|rebuilt|nets to|routed|repair of|after repair|final)' $(@D)/apply.log

$(TOP_ECO)/final/vpu_top.def: $(TOP_ECO)/apply/eco.odb
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS) $(@D)
	cp $< $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco SLICE_VIEWS=$(TOP_ECO_SLICE_VIEWS) SLICE_GDS=$(TOP_ECO_SLICE_GDS) do-6_report
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO)/vpu_top.odb
	cp $(TOP_ECO_RESULTS)/6_final.def $@
	TOP_DB=$(TOP_ECO)/vpu_top.odb TOP_VERILOG=$(@D)/vpu_top.v $(LAYOUT_CMD) $(TOP_FLOW)/export.tcl \
	    > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)

$(TOP_ECO)/final/vpu_top.gds: $(TOP_ECO)/final/vpu_top.def $(SLICE_ECO)/final/vpu_slice.gds
	$(TOP_ORFS) FLOW_VARIANT=eco SLICE_VIEWS=$(TOP_ECO_SLICE_VIEWS) SLICE_GDS=$(TOP_ECO_SLICE_GDS) do-gds
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

# --- pictures of both ECO layouts --------------------------------------------------------------------------------------

eco-pictures: doc/images/vpu_slice_eco_routed.png doc/images/vpu_top_eco_routed.png

doc/images/vpu_slice_eco_routed.png: $(SLICE_ECO)/final/vpu_slice.def $(SLICE_FLOW)/picture.tcl
	mkdir -p $(SLICE_ECO)/picture $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$(abspath $@) \
	PICTURE_LEFS="$(SLICE_PLATFORM)/lef/sg13g2_tech.lef $(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef)" \
	    openroad -no_init -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_ECO)/picture/routed_picture.log 2>&1

doc/images/vpu_top_eco_routed.png: $(TOP_ECO)/final/vpu_top.def
	mkdir -p $(@D)
	klayout -zz -rd def_file=$< -rd lefs="$(subst $(TOP_SLICE_VIEWS)/,$(TOP_ECO_SLICE_VIEWS)/,$(TOP_LEFS))" -rd png=$(abspath $@) \
	    -rd width=900 -r $(TOP_FLOW)/picture.py

# The placement estimate of the nets that the ECO makes, compared with sign-off's extraction on the released layouts
# (flow/eco/wire_estimate.tcl); the ECO's run record quotes the last line of each log.
.PHONY: eco-wire-estimate
eco-wire-estimate: $(SLICE_ECO)/analysis/wire_estimate.tsv $(TOP_ECO)/analysis/wire_estimate.tsv

$(SLICE_ECO)/analysis/wire_estimate.tsv: $(SLICE_ECO)/analysis/summary.txt $(ECO_FLOW)/wire_estimate.tcl
	$(SLICE_ECO_ENV) ECO_LISTS=$(<D) ECO_OUT=$@ $(LAYOUT_CMD) $(ECO_FLOW)/wire_estimate.tcl > $(@D)/wire_estimate.log 2>&1 \
	    || (tail -20 $(@D)/wire_estimate.log; rm -f $@; exit 1)
	tail -1 $(@D)/wire_estimate.log

$(TOP_ECO)/analysis/wire_estimate.tsv: $(TOP_ECO)/analysis/summary.txt $(ECO_FLOW)/wire_estimate.tcl
	$(TOP_ECO_ENV) ECO_LISTS=$(<D) ECO_OUT=$@ $(LAYOUT_CMD) $(ECO_FLOW)/wire_estimate.tcl > $(@D)/wire_estimate.log 2>&1 \
	    || (tail -20 $(@D)/wire_estimate.log; rm -f $@; exit 1)
	tail -1 $(@D)/wire_estimate.log
