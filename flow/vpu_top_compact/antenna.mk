# Antenna stage of the compact top, release 1.2's stage on the routed layout of the flow
#
# The router's own repair passes every net by the layout tool's check, but sign-off's check in OpenROAD reads a
# slice input's gate area as joined at the pin itself and marked two slice inputs of the routed top (u_slice0/scan_mode
# on Metal4, u_slice3/op_sample[8] on Metal3). So, as in release 1.2, the routed top is opened (fillers out), sign-off's
# check and the stricter deck on its merged GDS each give a table of diodes, flow/antenna/repair.tcl places them and
# mends what the layout tool's check then finds, extracts, times and fills, and the flow's final report and merge run
# as the variant "antenna". The final DEF must pass sign-off's check in OpenROAD.

TOPC_ANTENNA := $(TOPC_BUILD)/antenna
TOPC_ANTENNA_RESULTS := $(TOPC_BUILD)/orfs/results/ihp-sg13g2/vpu_top/antenna
TOPC_ANTENNA_LEFS = $(call ECO_LEFS,$(TOP_TABLE)) $(TOPC_SLICE_VIEWS)/vpu_slice.lef
TOPC_ANTENNA_ENV = $(ECO_ENV) ECO_APPROVED_TCL=$(TOPC_BUILD)/cells/approved.tcl ECO_LEVEL=vpu_top \
    ECO_DEF=$(TOPC_ROUTED)/vpu_top.def ECO_SDC=$(TOPC_SDC) ECO_LEFS="$(TOPC_ANTENNA_LEFS)" \
    ECO_SLOW_LIBS="$(ECO_CELLS_slow) $(call ECO_SRAM_slow,$(TOP_TABLE)) $(TOPC_SLICE_VIEWS)/vpu_slice_slow.lib" \
    ECO_FAST_LIBS="$(ECO_CELLS_fast) $(call ECO_SRAM_fast,$(TOP_TABLE)) $(TOPC_SLICE_VIEWS)/vpu_slice_fast.lib" \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 ECO_ROUTE_TCL="$(TOP_FLOW)/layers.tcl" \
    ECO_FILL_CELLS="$(filter sg13g2_fill_%,$(shell cat $(TOPC_BUILD)/cells/approved.txt 2>/dev/null))" \
    ANTENNA_DIODE=$(ANTENNA_DIODE) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) ANTENNA_RATIO_MARGIN=$(ANTENNA_RATIO_MARGIN)
topc_antenna_openroad = CHECK_LEFS="$(TOPC_ANTENNA_LEFS)" CHECK_DEF=$(1) CHECK_REPORT=$(2).rpt CHECK_DIODES=$(2).tsv \
    $(ANTENNA_OPENROAD) $(ANTENNA_FLOW)/openroad_check.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)

.PHONY: top-compact-final top-compact-gds

top-compact-final: $(TOPC_FINAL)/vpu_top.def
top-compact-gds: $(TOPC_FINAL)/vpu_top.gds

# the routed layout with its fillers out, routed again with no repair
$(TOPC_STAMPS)/antenna_open: FORCE | $(TOPC_ROUTED)/vpu_top.def
	@$(call top_stamp,$(TOPC_ROUTED)/vpu_top.def $(TOPC_SDC) $(TOPC_BUILD)/cells/approved.tcl $(TOP_FLOW)/layers.tcl \
	    $(ECO_FLOW)/session.tcl $(ECO_FLOW)/settings.mk $(ANTENNA_FLOW)/open.tcl $(ANTENNA_FLOW)/settings.mk)

$(TOPC_ANTENNA)/open/open.odb: $(TOPC_STAMPS)/antenna_open
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TOPC_ANTENNA_ENV) ECO_OUT=$(@D) ECO_DB_OUT=$@ $(LAYOUT_CMD) $(ANTENNA_FLOW)/open.tcl \
	    > $(@D)/open.log 2>&1 || (tail -30 $(@D)/open.log; rm -f $@; exit 1)
	grep -E '^(start|removed|open)' $(@D)/open.log

# sign-off's check in OpenROAD on the open layout, a diode for each pin it marks
$(TOPC_ANTENNA)/open/openroad/diodes.tsv: $(TOPC_ANTENNA)/open/open.odb $(ANTENNA_FLOW)/openroad_check.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call topc_antenna_openroad,$(TOPC_ANTENNA)/open/open.def,$(@D)/open)
	grep '^antenna check\|^wrote' $(@D)/open.log
	mv $(@D)/open.tsv $@

# the stricter deck on the flow's merged GDS, which has the same wires as the open layout, a diode for each gate over
# the limit (exit 1); a pass (exit 0) gives an empty table, and exit 2, a report that can't be read, stops here
$(TOPC_ANTENNA)/deck/flat_diodes.tsv: $(TOPC_ROUTED)/vpu_top.gds $(TOPC_ANTENNA)/open/open.odb $(ANTENNA_DECK) \
    scripts/check_antenna_deck.py
	$(call antenna_deck_run,$<,$(@D))
	python3 scripts/check_antenna_deck.py --report $(@D)/antenna.lyrdb --log $(@D)/antenna.log \
	    --def $(TOPC_ANTENNA)/open/open.def --slice-def $(SLICEC_FINAL)/vpu_slice.def \
	    $(foreach lef,$(ANTENNA_CELL_LEFS) $(TOPC_SLICE_VIEWS)/vpu_slice.lef,--lef $(lef)) --table $(@D)/gates.tsv \
	    --start-def $(TOPC_ROUTED)/vpu_top.def --diodes $@.new > $(@D)/judge.txt; \
	    status=$$?; tail -3 $(@D)/judge.txt; \
	    if [ $$status -gt 1 ]; then echo "the flat deck could not judge the routed layout (exit $$status)"; exit 1; fi
	mv $@.new $@

# diodes from both tables, repair of what the layout tool's check still finds, timing and fill
$(TOPC_STAMPS)/antenna_repair: FORCE
	@$(call top_stamp,$(ANTENNA_FLOW)/repair.tcl $(ANTENNA_FLOW)/settings.mk $(ECO_FLOW)/session.tcl $(ECO_FLOW)/settings.mk)

$(TOPC_ANTENNA)/apply/antenna.odb: $(TOPC_ANTENNA)/open/open.odb $(TOPC_ANTENNA)/deck/flat_diodes.tsv \
    $(TOPC_ANTENNA)/open/openroad/diodes.tsv $(TOPC_STAMPS)/antenna_repair
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TOPC_ANTENNA_ENV) ANTENNA_OPEN_DB=$(TOPC_ANTENNA)/open/open.odb \
	    ANTENNA_DIODE_TABLES="$(TOPC_ANTENNA)/deck/flat_diodes.tsv $(TOPC_ANTENNA)/open/openroad/diodes.tsv" \
	    ECO_OUT=$(@D) ECO_DB_OUT=$@ $(LAYOUT_CMD) $(ANTENNA_FLOW)/repair.tcl \
	    > $(@D)/repair.log 2>&1 || (tail -30 $(@D)/repair.log; rm -f $@; exit 1)
	grep -E '^(open|placed|flat_diodes|bridged|repaired|routed|hold round|repair of|after repair|after_timing|final)' $(@D)/repair.log

# the flow's final report on the repaired database, DEF, netlist, and sign-off's check, which must find nothing
$(TOPC_FINAL)/vpu_top.def: $(TOPC_ANTENNA)/apply/antenna.odb
	rm -rf $(TOPC_ANTENNA_RESULTS)
	mkdir -p $(TOPC_ANTENNA_RESULTS) $(@D)
	cp $< $(TOPC_ANTENNA_RESULTS)/6_1_fill.odb
	cp $(TOPC_RESULTS)/6_1_fill.sdc $(TOPC_ANTENNA_RESULTS)/6_1_fill.sdc
	cp $(TOPC_RESULTS)/6_final.sdc $(TOPC_ANTENNA_RESULTS)/6_final.sdc
	$(TOPC_ORFS) FLOW_VARIANT=antenna do-6_report
	cp $(TOPC_ANTENNA_RESULTS)/6_final.odb $(TOPC_ANTENNA)/vpu_top.odb
	cp $(TOPC_ANTENNA_RESULTS)/6_final.def $@
	TOP_DB=$(TOPC_ANTENNA)/vpu_top.odb TOP_VERILOG=$(@D)/vpu_top.v $(LAYOUT_CMD) $(TOP_FLOW)/export.tcl \
	    > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)
	$(call topc_antenna_openroad,$@,$(@D)/openroad_antennas)
	grep '^antenna check' $(@D)/openroad_antennas.log
	grep -q '^antenna check: 0 nets' $(@D)/openroad_antennas.log || (rm -f $@; exit 1)

$(TOPC_ANTENNA)/vpu_top.odb: $(TOPC_FINAL)/vpu_top.def

$(TOPC_FINAL)/vpu_top.gds: $(TOPC_FINAL)/vpu_top.def $(TOPC_SLICE_GDS)
	$(TOPC_ORFS) FLOW_VARIANT=antenna do-gds
	cp $(TOPC_ANTENNA_RESULTS)/6_final.gds $@
