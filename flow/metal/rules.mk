# Release 1.7: a metal-only functional ECO on release 1.6's routed top (the spare base)
#
# The series in eco/metal/ is applied after release 1.4's series (eco/rules.mk) to a copy of its patched sources, so
# that the checkout keeps the frozen sources and release 1.4's locked bench patch. The patched RTL is synthesized
# again with release 1.0's script, constraints, approved list and slice views; that netlist is the equivalence
# reference of the ECO. flow/metal/stage.mk then changes release 1.6's routed top in the metal layers alone.

METAL_BUILD := $(abspath $(BUILD)/metal)
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(addprefix eco/metal/,$(shell cat eco/metal/series))
METAL_NETLIST := $(METAL_BUILD)/synth/vpu_top.v
METAL_RTL = $(wildcard $(subst rtl/,$(METAL_SRC)/rtl/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vpu_top.json"))["files"]))')))

.PHONY: metal-src metal-synth

metal-src: $(METAL_SRC)/applied

$(METAL_BUILD)/stamps/src: $(ECO_SRC)/applied FORCE
	@$(call top_stamp,$(ECO_SRC)/applied eco/metal/series $(METAL_PATCHES))

$(METAL_SRC)/applied: $(METAL_BUILD)/stamps/src
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; done
	cp $< $@

metal-synth: $(METAL_NETLIST)

$(METAL_BUILD)/stamps/synth: $(METAL_SRC)/applied $(TOP_BUILD)/cells/approved.mk FORCE
	@$(call top_stamp,$(METAL_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_BUILD)/cells/approved.tcl $(TOP_SLICE_FILES))

$(METAL_NETLIST): $(METAL_BUILD)/stamps/synth
	mkdir -p $(METAL_BUILD)
	DESIGN_NAME=vpu_top SYNTH_OUT=$(METAL_BUILD)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_LEFS="$(TOP_LEFS)" APPROVED_TCL=$(TOP_BUILD)/cells/approved.tcl \
	SYNTH_RTL="$(METAL_RTL)" SYNTH_INCLUDE_DIRS="" SYNTH_BLACKBOXES="vpu_slice" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_CMD) > $(METAL_BUILD)/synth.log 2>&1 || (tail -20 $(METAL_BUILD)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(METAL_BUILD)/synth/results.rpt

# --- the ECO on release 1.6's routed top ----------------------------------------------------------------------------

include flow/metal/settings.mk

METAL_TOP := $(abspath $(BUILD)/vpu_top_metal)
METAL_ECO := $(METAL_TOP)/eco
METAL_FINAL := $(METAL_TOP)/final
METAL_BASE_DEF := $(SPARE_TOP_BUILD)/final/vpu_top.def
METAL_BASE_NETLIST := $(SPARE_TOP_BUILD)/final/vpu_top.v
METAL_SLICE := $(SPARE_SLICE_BUILD)
METAL_LEF_FILES = $(call ECO_LEFS,$(TOP_TABLE)) $(METAL_SLICE)/views/vpu_slice.lef
METAL_LIBS = $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
METAL_RESULTS := $(METAL_TOP)/orfs/results/ihp-sg13g2/vpu_top/metal
METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOPC_FLOW)/config.mk) \
    WORK_HOME=$(METAL_TOP)/orfs TOP_BUILD=$(SPARE_TOP_BUILD) SLICE_VIEWS=$(METAL_SLICE)/views \
    SLICE_GDS=$(METAL_SLICE)/final/vpu_slice.gds SYNTH_NETLIST_FILES=$(INJECT_NETLIST) FLOW_VARIANT=metal \
    TOP_SLICE_INSERTION="$(foreach corner,slow fast,$(corner) $(shell cat $(METAL_SLICE)/views/insertion_$(corner).txt 2>/dev/null))"
METAL_ENV = METAL_LEFS="$(METAL_LEF_FILES)" METAL_THREADS=$(METAL_THREADS) METAL_REGION=$(METAL_REGION) \
    METAL_MUX=$(METAL_MUX) METAL_NAND2=$(METAL_NAND2) METAL_NOR2=$(METAL_NOR2) METAL_FANOUT_LIMIT=$(METAL_FANOUT_LIMIT) \
    METAL_ROUTING_LAYERS=$(METAL_ROUTING_LAYERS)

.PHONY: metal-base metal-plan metal-edit metal-route metal-final metal-gds

# release 1.6's routed top, rebuilt by its own rules
metal-base:
	$(MAKE) --no-print-directory top-spare-gds

metal-plan: $(METAL_ECO)/plan.tsv
metal-edit: $(METAL_ECO)/edited.def
metal-route: $(METAL_ECO)/eco.def
metal-final: $(METAL_FINAL)/vpu_top.def
metal-gds: $(METAL_FINAL)/vpu_top.gds

# plan: the registers whose next state differs, and the change of each, checked over all its cone's inputs
$(METAL_TOP)/stamps/plan: FORCE
	@$(call top_stamp,$(METAL_BASE_NETLIST) $(METAL_NETLIST) flow/metal/plan.py flow/metal/netlist.py)

$(METAL_ECO)/plan.tsv: $(METAL_TOP)/stamps/plan $(METAL_NETLIST)
	mkdir -p $(@D)
	python3 flow/metal/plan.py --old $(METAL_BASE_NETLIST) --new $(METAL_NETLIST) --lib $(METAL_LIBS) \
	    --lib $(METAL_SLICE)/views/vpu_slice_typ.lib $(foreach sram,$(TOP_TABLE),--lib $(call ECO_SRAM_slow,$(sram))) \
	    --scope $(METAL_SCOPE) --out $@ > $(@D)/plan.log 2>&1 || (cat $(@D)/plan.log; rm -f $@; exit 1)
	cat $(@D)/plan.log

# connections: spare gates of the register file's clusters, found by query, and the tie
$(METAL_TOP)/stamps/edit: FORCE
	@$(call top_stamp,$(METAL_BASE_DEF) flow/metal/edit.tcl flow/metal/settings.mk)

$(METAL_ECO)/edited.def: $(METAL_ECO)/plan.tsv $(METAL_TOP)/stamps/edit
	$(METAL_ENV) METAL_BASE_DEF=$(METAL_BASE_DEF) METAL_PLAN=$< METAL_EDIT_LOG=$(@D)/edit_log.tsv METAL_EDIT_DEF=$@ \
	    $(LAYOUT_CMD) flow/metal/edit.tcl > $(@D)/edit.log 2>&1 || (tail -20 $(@D)/edit.log; rm -f $@; exit 1)
	grep -E '^(spares|mux|tie|moved|touched)' $(@D)/edit.log

$(METAL_ECO)/edit_log.tsv: $(METAL_ECO)/edited.def

# judged before the router: the connected netlist proved equal to the patched RTL, and the changed registers' worst
# paths in the functional mode at both corners on placement estimates, beside release 1.6's
METAL_JUDGE_REGISTERS := u_regfile.fault_irq$$_DFF_P_ u_regfile.axi_rdata[4]$$_DFFE_PP_
METAL_JUDGE_ENV = $(ECO_ENV) ECO_LEFS="$(METAL_LEF_FILES)" ECO_SDC=constraints/vpu_top_func.sdc \
    ECO_SLOW_LIBS="$(ECO_CELLS_slow) $(call ECO_SRAM_slow,$(TOP_TABLE)) $(METAL_SLICE)/views/vpu_slice_slow.lib" \
    ECO_FAST_LIBS="$(ECO_CELLS_fast) $(call ECO_SRAM_fast,$(TOP_TABLE)) $(METAL_SLICE)/views/vpu_slice_fast.lib" \
    METAL_JUDGE_REGISTERS='$(METAL_JUDGE_REGISTERS)'

.PHONY: metal-judge

metal-judge: $(METAL_ECO)/judge/summary.txt

$(METAL_ECO)/judge/summary.txt: $(METAL_ECO)/edited.def flow/metal/judge.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	METAL_LEFS="$(METAL_LEF_FILES)" METAL_DEF=$< METAL_VERILOG=$(@D)/edited.v $(LAYOUT_CMD) flow/metal/database.tcl \
	    > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; exit 1)
	$(EQUIV_CMD) --top vpu_top --work $(@D)/equiv --netlist $(@D)/edited.v \
	    --libs "$(filter-out %vpu_slice_slow.lib,$(TOP_SLOW_LIBS)) $(METAL_SLICE)/views/vpu_slice_slow.lib" \
	    --rtl "$(METAL_RTL)" --stages $(METAL_BUILD)/synth/stages --clock clk --clock axi_clk --constant scan_en=0 \
	    --layout-port scan_out --layout-pin 'u_slice*/scan_in' --layout-register 'spare_*_flop' > $(@D)/equiv.log 2>&1 || (tail -20 $(@D)/equiv.log; exit 1)
	for corner in slow fast; do \
	  for layout in base:$(METAL_BASE_DEF) eco:$<; do \
	    through=$$(if [ $${layout%%:*} = eco ]; then awk -F'\t' '!/^#/ && $$1 != "cell" {print $$1 "/" $$2}' \
	        $(METAL_ECO)/edit_log.tsv; fi); \
	    $(METAL_JUDGE_ENV) METAL_CORNER=$$corner METAL_JUDGE_DEF=$${layout#*:} \
	        METAL_JUDGE_OUT=$(@D)/$${layout%%:*}_$$corner.tsv METAL_JUDGE_THROUGH="$$through" \
	        $(LAYOUT_CMD) flow/metal/judge.tcl \
	        > $(@D)/$${layout%%:*}_$$corner.log 2>&1 || { tail -20 $(@D)/$${layout%%:*}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 flow/metal/judge.py --folder $(@D) --fanout $(METAL_FANOUT_LIMIT) --edit-log $(METAL_ECO)/edit_log.tsv \
	    --edit-report $(METAL_ECO)/edit.log > $@ || (cat $@; rm -f $@; exit 1)
	cat $@

# wiring: cut the branches to pins that moved, route the new branches alone on Metal2 to Metal4, splice them in
$(METAL_ECO)/cut.def: $(METAL_ECO)/edited.def $(METAL_ECO)/judge/summary.txt flow/metal/wires.py
	python3 flow/metal/wires.py cut --base-def $(METAL_BASE_DEF) --edited-def $< --log $(@D)/edit_log.tsv \
	    $(foreach lef,$(call ECO_LEFS,),--lef $(lef)) --held $(METAL_HELD) --margin $(METAL_WINDOW) --out-def $@ \
	    --scratch-def $(@D)/scratch.def --branches $(@D)/branches.tsv --report $(@D)/cut.tsv

$(METAL_ECO)/eco.def: $(METAL_ECO)/cut.def flow/metal/route.tcl
	$(METAL_ENV) METAL_SCRATCH_DEF=$(@D)/scratch.def METAL_ROUTE_DRC=$(@D)/route_drc.rpt \
	    METAL_ROUTED_DEF=$(@D)/scratch_routed.def $(LAYOUT_CMD) flow/metal/route.tcl > $(@D)/route.log 2>&1 \
	    || (tail -20 $(@D)/route.log; exit 1)
	python3 flow/metal/wires.py splice --cut-def $< --routed-def $(@D)/scratch_routed.def --branches $(@D)/branches.tsv \
	    --drc $(@D)/route_drc.rpt --held $(METAL_HELD) --out-def $@ --report $(@D)/branches_added.tsv

# the flow's final report and GDS on the changed database, as a variant of its own
$(METAL_FINAL)/vpu_top.def: $(METAL_ECO)/eco.def
	rm -rf $(METAL_RESULTS) $(METAL_TOP)/orfs/logs/ihp-sg13g2/vpu_top/metal
	mkdir -p $(METAL_RESULTS) $(@D)
	METAL_LEFS="$(METAL_LEF_FILES)" METAL_DEF=$< METAL_DB=$(METAL_RESULTS)/6_1_fill.odb \
	    $(LAYOUT_CMD) flow/metal/database.tcl > $(METAL_ECO)/database.log 2>&1 || (tail -20 $(METAL_ECO)/database.log; exit 1)
	cp $(SPARE_TOP_BUILD)/orfs/results/ihp-sg13g2/vpu_top/base/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(SPARE_TOP_BUILD)/orfs/results/ihp-sg13g2/vpu_top/base/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_ORFS) do-6_report > $(METAL_ECO)/report.log 2>&1 || (tail -20 $(METAL_ECO)/report.log; exit 1)
	cp $(METAL_RESULTS)/6_final.def $@
	TOP_DB=$(METAL_RESULTS)/6_final.odb TOP_VERILOG=$(@D)/vpu_top.v $(LAYOUT_CMD) $(TOP_FLOW)/export.tcl \
	    > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)
	CHECK_LEFS="$(METAL_LEF_FILES)" CHECK_DEF=$@ CHECK_REPORT=$(@D)/openroad_antennas.rpt \
	    CHECK_DIODES=$(@D)/openroad_antennas.tsv $(ANTENNA_OPENROAD) $(ANTENNA_FLOW)/openroad_check.tcl \
	    > $(@D)/openroad_antennas.log 2>&1 || (tail -20 $(@D)/openroad_antennas.log; exit 1)
	grep '^antenna check' $(@D)/openroad_antennas.log
	grep -q '^antenna check: 0 nets' $(@D)/openroad_antennas.log || (rm -f $@; exit 1)

$(METAL_FINAL)/vpu_top.gds: $(METAL_FINAL)/vpu_top.def
	$(METAL_ORFS) do-gds > $(METAL_ECO)/gds.log 2>&1 || (tail -20 $(METAL_ECO)/gds.log; exit 1)
	cp $(METAL_RESULTS)/6_final.gds $@

# the changed paths after routing, on sign-off's parasitics of each corner, beside release 1.6's on its own
METAL_CORNER_NAME_slow := slow_1p08V_125C
METAL_CORNER_NAME_fast := fast_1p32V_m40C

.PHONY: metal-routed-timing

metal-routed-timing: $(METAL_FINAL)/vpu_top.def
	rm -rf $(METAL_TOP)/routed_timing
	mkdir -p $(METAL_TOP)/routed_timing
	through=$$(awk -F'\t' '!/^#/ && $$1 != "cell" {print $$1 "/" $$2}' $(METAL_ECO)/edit_log.tsv); \
	for corner in slow fast; do \
	  for layout in base:$(METAL_BASE_DEF):$(SPARE_TOP_BUILD)/signoff eco:$<:$(METAL_TOP)/signoff; do \
	    name=$${layout%%:*}; rest=$${layout#*:}; def=$${rest%%:*}; signoff=$${rest#*:}; \
	    spef=$$signoff/parasitics/$$(case $$corner in slow) echo $(METAL_CORNER_NAME_slow);; *) echo $(METAL_CORNER_NAME_fast);; esac).spef; \
	    test -s $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
	    $(METAL_JUDGE_ENV) METAL_CORNER=$$corner METAL_JUDGE_DEF=$$def METAL_JUDGE_SPEF=$$spef \
	        METAL_JUDGE_OUT=$(METAL_TOP)/routed_timing/$${name}_$$corner.tsv \
	        METAL_JUDGE_THROUGH="$$(if [ $$name = eco ]; then echo $$through; fi)" $(LAYOUT_CMD) flow/metal/judge.tcl \
	        > $(METAL_TOP)/routed_timing/$${name}_$$corner.log 2>&1 || { tail -20 $(METAL_TOP)/routed_timing/$${name}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 flow/metal/judge.py --stage "after routing" --folder $(METAL_TOP)/routed_timing --fanout $(METAL_FANOUT_LIMIT) \
	    --edit-log $(METAL_ECO)/edit_log.tsv --edit-report $(METAL_ECO)/edit.log > $(METAL_TOP)/routed_timing/summary.txt \
	    || (cat $(METAL_TOP)/routed_timing/summary.txt; exit 1)
	cat $(METAL_TOP)/routed_timing/summary.txt
