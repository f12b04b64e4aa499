# The injection ECO on one routed top, a template that flow/inject/rules.mk expands for each level L with these set:
#   $(L)_OUT      its build folder
#   $(L)_DEF      the routed top it starts from, with $(L)_NETLIST its netlist
#   $(L)_SDC      the flow's constraints of that release
#   $(L)_VIEWS    the slice views that release placed
#   $(L)_RESULTS  the flow's results folder of its variant, $(L)_ORFS the flow's call and $(L)_SLICE_GDS the slices'
#                 GDS, for the merge
#
# Steps, each with its own database: patch (the cones to copy), edit (the netlist patch, scan, clock, places in the
# fill), repair (the changed nets only), route (the changed nets only) and final (extraction, the new paths, DEF and
# netlist), then the GDS merge. A step runs again when the content of its inputs changes.

INJECT_SCRIPTS := flow/inject/session.tcl flow/eco/session.tcl flow/inject/settings.mk $(TOP_FLOW)/layers.tcl

define inject_stage
.PHONY: $(1)-patch $(1)-edit $(1)-repair $(1)-route $(1)-final $(1)-gds
$(1)-patch: $($(1)_OUT)/patch/edits.tcl
$(1)-edit: $($(1)_OUT)/edit/edit.odb
$(1)-repair: $($(1)_OUT)/repair/repair.odb
$(1)-route: $($(1)_OUT)/route/route.odb
$(1)-final: $($(1)_OUT)/final/vpu_top.def
$(1)-gds: $($(1)_OUT)/final/vpu_top.gds

$(1)_ENV = $(ECO_ENV) ECO_THREADS=$(INJECT_THREADS) ECO_APPROVED_TCL=$(TOP_BUILD)/cells/approved.tcl ECO_SDC=$($(1)_SDC) \
    ECO_LEFS="$(call ECO_LEFS,$(TOP_TABLE)) $($(1)_VIEWS)/vpu_slice.lef" \
    ECO_SLOW_LIBS="$(ECO_CELLS_slow) $(call ECO_SRAM_slow,$(TOP_TABLE)) $($(1)_VIEWS)/vpu_slice_slow.lib" \
    ECO_FAST_LIBS="$(ECO_CELLS_fast) $(call ECO_SRAM_fast,$(TOP_TABLE)) $($(1)_VIEWS)/vpu_slice_fast.lib" \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 ECO_ROUTE_TCL="$(TOP_FLOW)/layers.tcl" \
    ECO_FILL_CELLS="$(filter sg13g2_fill_%,$(shell cat $(TOP_BUILD)/cells/approved.txt 2>/dev/null))" \
    INJECT_SCAN_FLOP=$(INJECT_SCAN_FLOP) INJECT_TIE_HIGH="$(INJECT_TIE_HIGH)" INJECT_TIE_LOW="$(INJECT_TIE_LOW)" \
    INJECT_CLOCK_FANOUT=$(INJECT_CLOCK_FANOUT) INJECT_CLOCK_REACH=$(INJECT_CLOCK_REACH) \
    INJECT_FILL_PENALTY=$(INJECT_FILL_PENALTY) INJECT_DIODE=$(ANTENNA_DIODE) INJECT_ANTENNA_ROUNDS=$(INJECT_ANTENNA_ROUNDS)
$(1)_LIBS := $(ECO_CELLS_slow) $(call ECO_SRAM_slow,$(TOP_TABLE)) $($(1)_VIEWS)/vpu_slice_slow.lib
$(1)_INPUTS := $($(1)_SDC) $($(1)_VIEWS)/vpu_slice.lef $($(1)_VIEWS)/vpu_slice_slow.lib $($(1)_VIEWS)/vpu_slice_fast.lib \
    $(TOP_BUILD)/cells/approved.tcl $(INJECT_SCRIPTS)

# the patch: cones of the changed and new registers, against the routed netlist
$($(1)_OUT)/stamps/patch: FORCE | $(INJECT_NETLIST) $($(1)_DEF)
	@$$(call top_stamp,$(INJECT_NETLIST) $($(1)_NETLIST) $$($(1)_LIBS) flow/inject/cone_patch.py)

$($(1)_OUT)/patch/edits.tcl: $($(1)_OUT)/stamps/patch
	mkdir -p $$(@D)
	python3 flow/inject/cone_patch.py --new $(INJECT_NETLIST) --routed $($(1)_NETLIST) \
	    $$(foreach lib,$$($(1)_LIBS),--liberty $$(lib)) \
	    --ignore 'port:scan_out*' --ignore 'pin:u_slice*/scan_in*' --tcl $$@.new --report $$(@D)/cone_report.txt
	mv $$@.new $$@

# the netlist patch, scan, clock and places
$($(1)_OUT)/stamps/edit: FORCE | $($(1)_OUT)/patch/edits.tcl
	@$$(call top_stamp,$($(1)_OUT)/patch/edits.tcl $($(1)_DEF) $$($(1)_INPUTS) flow/inject/edit.tcl)

$($(1)_OUT)/edit/edit.odb: $($(1)_OUT)/stamps/edit
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$($(1)_ENV) INJECT_START=$($(1)_DEF) INJECT_EDITS=$($(1)_OUT)/patch/edits.tcl ECO_OUT=$$(@D) ECO_DB_OUT=$$@ \
	    $(LAYOUT_CMD) flow/inject/edit.tcl > $$(@D)/edit.log 2>&1 || (tail -30 $$(@D)/edit.log; rm -f $$@; exit 1)
	grep -E '^(start|edit|fill)' $$(@D)/edit.log

# repair of the changed nets
$($(1)_OUT)/stamps/repair: FORCE | $($(1)_OUT)/edit/edit.odb
	@$$(call top_stamp,$($(1)_OUT)/edit/edit.odb $$($(1)_INPUTS) flow/inject/repair.tcl)

$($(1)_OUT)/repair/repair.odb: $($(1)_OUT)/stamps/repair
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$($(1)_ENV) INJECT_EDIT_DB=$($(1)_OUT)/edit/edit.odb ECO_OUT=$$(@D) ECO_DB_OUT=$$@ \
	    $(LAYOUT_CMD) flow/inject/repair.tcl > $$(@D)/repair.log 2>&1 || (tail -30 $$(@D)/repair.log; rm -f $$@; exit 1)
	grep -E '^(held|before|repair|fill|after)' $$(@D)/repair.log

# routing of the changed nets, and their antennas
$($(1)_OUT)/stamps/route: FORCE | $($(1)_OUT)/repair/repair.odb
	@$$(call top_stamp,$($(1)_OUT)/repair/repair.odb $$($(1)_INPUTS) flow/inject/route.tcl)

$($(1)_OUT)/route/route.odb: $($(1)_OUT)/stamps/route
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$($(1)_ENV) INJECT_REPAIR_DB=$($(1)_OUT)/repair/repair.odb ECO_OUT=$$(@D) ECO_DB_OUT=$$@ \
	    $(LAYOUT_CMD) flow/inject/route.tcl > $$(@D)/route.log 2>&1 || (tail -30 $$(@D)/route.log; rm -f $$@; exit 1)
	grep -E '^(routed|antenna|fill)' $$(@D)/route.log

# extraction, the new paths, DEF and netlist
$($(1)_OUT)/stamps/final: FORCE | $($(1)_OUT)/route/route.odb
	@$$(call top_stamp,$($(1)_OUT)/route/route.odb $$($(1)_INPUTS) flow/inject/final.tcl $(TOP_FLOW)/export.tcl)

$($(1)_OUT)/final/vpu_top.def: $($(1)_OUT)/stamps/final
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$($(1)_ENV) INJECT_ROUTE_DB=$($(1)_OUT)/route/route.odb ECO_OUT=$$(@D) ECO_DB_OUT=$$(@D)/vpu_top.odb \
	    $(LAYOUT_CMD) flow/inject/final.tcl > $$(@D)/final.log 2>&1 || (tail -30 $$(@D)/final.log; rm -f $$@; exit 1)
	TOP_DB=$$(@D)/vpu_top.odb TOP_VERILOG=$$(@D)/vpu_top.v $(LAYOUT_CMD) $(TOP_FLOW)/export.tcl \
	    > $$(@D)/export.log 2>&1 || (tail -20 $$(@D)/export.log; rm -f $$@; exit 1)
	grep -E '^(final|paths)' $$(@D)/final.log

# the flow's GDS merge, in a variant of the release's own build
$($(1)_OUT)/stamps/gds: FORCE | $($(1)_OUT)/final/vpu_top.def
	@$$(call top_stamp,$($(1)_OUT)/final/vpu_top.def $($(1)_SLICE_GDS))

$($(1)_OUT)/final/vpu_top.gds: $($(1)_OUT)/stamps/gds
	rm -rf $($(1)_RESULTS)
	mkdir -p $($(1)_RESULTS) $(subst /results/,/logs/,$($(1)_RESULTS))
	cp $($(1)_OUT)/final/vpu_top.def $($(1)_RESULTS)/6_final.def
	$$($(1)_ORFS) FLOW_VARIANT=$(1) do-gds
	cp $($(1)_RESULTS)/6_final.gds $$@
endef
