# Release 1.2: the slice's abstract with antenna figures, and the top's antenna protection from its own check, on
# release 1.1's routed layouts. Included by the top Makefile after the ECO's rules.
#
#   slice-antenna-views  release 1.1's slice views, with an abstract whose pins carry the antenna figures of the
#                        routed slice (scripts/lef_antenna.py)
#   top-eco2             on release 1.1's routed top, flow/antenna/open.tcl takes the blanket diodes out and routes the
#                        changed nets again with no repair; the stricter deck reads that layout's merged GDS, and
#                        OpenROAD's check, as sign-off runs it, its DEF; then flow/antenna/repair.tcl puts diodes
#                        where the deck found a gate over the limit or the OpenROAD check a pin, mends what
#                        the check with the slices' figures still finds, extracts, times and fills; last come the
#                        flow's final report and GDS merge as its variant "eco2"

include flow/antenna/settings.mk

ANTENNA_FLOW := flow/antenna
ANTENNA_TECH_LEF := $(ECO_PLATFORM)/lef/sg13g2_tech.lef
ANTENNA_CELL_LEFS := $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach sram,$(sort $(SLICE_SRAMS) $(TOP_TABLE)),$(ECO_KIT)/sg13g2_sram/lef/$(sram).lef)

.PHONY: slice-antenna-views top-eco2 top-eco2-open eco2

eco2: top-eco2

# --- the stricter antenna deck -------------------------------------------------------------------------------------------

# The sign-off command's notes on this kit give a stricter copy of the kit's antenna deck. The kit's deck counts a
# net as protected wherever a diffusion of over 0.16 um2 joins it on any layer, so a driver that only a higher metal
# reaches protects the lower layers too. The copy counts a diffusion only at the layers that already join it. We
# derive it from the installed deck at run time, and each of the three edits must match exactly once.
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(abspath build/antenna_deck/strict_antenna.drc)
ANTENNA_DECK_THREADS := 4

$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc
	mkdir -p $(@D)
	test "$$(grep -c "area(d) > 0.16 ? 1 : 0" $<)" = 1
	test "$$(grep -c "{ var =>" $<)" = 1
	test "$$(grep -c "area(#{var})" $<)" = 1
	test "$$(grep -c "^ *script_dir = " $<)" = 1
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@

# $(call antenna_deck_run,GDS,FOLDER) and the judge's options $(call antenna_deck_judge,FOLDER,TOP_DEF,SLICE_DEF)
antenna_deck_run = rm -rf $(2) && mkdir -p $(2) && \
    klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=vpu_top -rd threads=$(ANTENNA_DECK_THREADS) \
        -rd report=$(abspath $(2))/antenna.lyrdb -rd log=$(abspath $(2))/antenna.log > $(2)/klayout.log 2>&1 \
    || (tail -20 $(2)/klayout.log; exit 1)
antenna_deck_judge = --report $(1)/antenna.lyrdb --log $(1)/antenna.log --def $(2) --slice-def $(3) \
    $(foreach lef,$(ANTENNA_CELL_LEFS) $(SLICE_ANTENNA_VIEWS)/vpu_slice.lef,--lef $(lef)) --table $(1)/gates.tsv

# --- slice views of release 1.2 ----------------------------------------------------------------------------------------

# Release 1.1's views, with the abstract's pins given the antenna figures of the routed slice by scripts/lef_antenna.py
# in place of the abstract writer's own. The shapes are those of release 1.1, which equal release 1.0's
# (make lef-compare).
SLICE_ANTENNA_VIEWS := $(SLICE_BUILD)/antenna_views
SLICE_ANTENNA_VIEW_FILES := $(SLICE_ANTENNA_VIEWS)/vpu_slice.lef \
    $(foreach corner,slow typ fast,$(SLICE_ANTENNA_VIEWS)/vpu_slice_$(corner).lib) $(SLICE_ANTENNA_VIEWS)/insertion_ns.txt

slice-antenna-views: $(SLICE_ANTENNA_VIEW_FILES)

$(SLICE_ANTENNA_VIEWS)/vpu_slice.lef: $(SLICE_ECO_VIEWS)/vpu_slice.lef $(SLICE_ECO)/final/vpu_slice.def scripts/lef_antenna.py
	mkdir -p $(@D)
	python3 scripts/lef_antenna.py --lef $< --def $(SLICE_ECO)/final/vpu_slice.def --tech-lef $(ANTENNA_TECH_LEF) \
	    $(foreach lef,$(ANTENNA_CELL_LEFS),--cell-lef $(lef)) --replace --report $(@D)/vpu_slice_antenna.tsv --out $@

$(SLICE_ANTENNA_VIEWS)/vpu_slice_%.lib: $(SLICE_ECO_VIEWS)/vpu_slice_%.lib
	mkdir -p $(@D)
	cp $< $@

$(SLICE_ANTENNA_VIEWS)/insertion_ns.txt: $(SLICE_ECO_VIEWS)/insertion_ns.txt
	mkdir -p $(@D)
	cp $< $@

# --- vpu_top -----------------------------------------------------------------------------------------------------------

TOP_ECO2 := $(TOP_BUILD)/eco2
TOP_ECO2_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/vpu_top/eco2
TOP_ECO2_OPEN_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/vpu_top/eco2_open
TOP_ECO2_SLICE_VIEWS := $(abspath $(SLICE_ANTENNA_VIEWS))
TOP_ECO2_ORFS = $(TOP_ORFS) SLICE_VIEWS=$(TOP_ECO2_SLICE_VIEWS) SLICE_GDS=$(TOP_ECO_SLICE_GDS)
TOP_ECO2_ENV = $(ECO_ENV) ECO_APPROVED_TCL=$(TOP_BUILD)/cells/approved.tcl ECO_LEVEL=vpu_top \
    ECO_DEF=$(TOP_ECO)/final/vpu_top.def ECO_SDC=$(TOP_SDC) \
    ECO_LEFS="$(call ECO_LEFS,$(TOP_TABLE)) $(TOP_ECO2_SLICE_VIEWS)/vpu_slice.lef" \
    ECO_SLOW_LIBS="$(ECO_CELLS_slow) $(call ECO_SRAM_slow,$(TOP_TABLE)) $(TOP_ECO2_SLICE_VIEWS)/vpu_slice_slow.lib" \
    ECO_FAST_LIBS="$(ECO_CELLS_fast) $(call ECO_SRAM_fast,$(TOP_TABLE)) $(TOP_ECO2_SLICE_VIEWS)/vpu_slice_fast.lib" \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 ECO_ROUTE_TCL="$(TOP_FLOW)/layers.tcl" \
    ECO_FILL_CELLS="$(filter sg13g2_fill_%,$(shell cat $(TOP_BUILD)/cells/approved.txt 2>/dev/null))" \
    ANTENNA_DIODE=$(ANTENNA_DIODE) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) ANTENNA_RATIO_MARGIN=$(ANTENNA_RATIO_MARGIN)

top-eco2: $(TOP_ECO2)/final/vpu_top.def $(TOP_ECO2)/final/vpu_top.gds

# the blanket diodes out and the changed nets routed again with no repair
$(TOP_STAMPS)/eco2_open: FORCE | $(TOP_ECO)/final/vpu_top.def
	@$(call top_stamp,$(TOP_ECO)/final/vpu_top.def $(TOP_SDC) $(TOP_BUILD)/cells/approved.tcl $(TOP_FLOW)/layers.tcl \
	    $(ECO_FLOW)/session.tcl $(ECO_FLOW)/settings.mk $(ANTENNA_FLOW)/open.tcl $(ANTENNA_FLOW)/settings.mk)

$(TOP_ECO2)/open/open.odb: $(TOP_STAMPS)/eco2_open $(SLICE_ANTENNA_VIEW_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TOP_ECO2_ENV) ECO_OUT=$(@D) ECO_DB_OUT=$@ $(LAYOUT_CMD) $(ANTENNA_FLOW)/open.tcl \
	    > $(@D)/open.log 2>&1 || (tail -30 $(@D)/open.log; rm -f $@; exit 1)
	grep -E '^(start|removed|open)' $(@D)/open.log

# the open layout merged with the slices and the SRAMs like the final one, for the flat deck
top-eco2-open: $(TOP_ECO2)/open/vpu_top.gds

$(TOP_ECO2)/open/vpu_top.gds: $(TOP_ECO2)/open/open.odb $(SLICE_ECO)/final/vpu_slice.gds
	rm -rf $(TOP_ECO2_OPEN_RESULTS)
	mkdir -p $(TOP_ECO2_OPEN_RESULTS) $(TOP_BUILD)/orfs/logs/ihp-sg13g2/vpu_top/eco2_open
	cp $(TOP_ECO2)/open/open.def $(TOP_ECO2_OPEN_RESULTS)/6_final.def
	$(TOP_ECO2_ORFS) FLOW_VARIANT=eco2_open do-gds
	cp $(TOP_ECO2_OPEN_RESULTS)/6_final.gds $@

# The flat deck on the open layout must find gates over the limit (exit 1), and each one becomes a diode on the
# net that feeds it. Exit 2, a report that can't be read, stops here.
$(TOP_ECO2)/open/deck/flat_diodes.tsv: $(TOP_ECO2)/open/vpu_top.gds $(ANTENNA_DECK) scripts/check_antenna_deck.py
	$(call antenna_deck_run,$<,$(@D))
	python3 scripts/check_antenna_deck.py $(call antenna_deck_judge,$(@D),$(TOP_ECO2)/open/open.def,$(SLICE_ECO)/final/vpu_slice.def) \
	    --start-def $(TOP_ECO)/final/vpu_top.def --diodes $@.new > $(@D)/judge.txt; \
	    status=$$?; tail -3 $(@D)/judge.txt; \
	    if [ $$status -ne 1 ]; then echo "the flat deck passed the open layout, or could not judge it (exit $$status)"; exit 1; fi
	mv $@.new $@

# the antenna check as sign-off runs it, in OpenROAD, with the slices' figures, on the open layout (where its marks
# become diodes too) and on the final one (where it must find nothing)
ANTENNA_OPENROAD := openroad -no_init -threads 4 -exit
antenna_openroad = CHECK_LEFS="$(call ECO_LEFS,$(TOP_TABLE)) $(TOP_ECO2_SLICE_VIEWS)/vpu_slice.lef" CHECK_DEF=$(1) \
    CHECK_REPORT=$(2).rpt CHECK_DIODES=$(2).tsv $(ANTENNA_OPENROAD) $(ANTENNA_FLOW)/openroad_check.tcl > $(2).log 2>&1 \
    || (tail -20 $(2).log; exit 1)

$(TOP_ECO2)/open/openroad/diodes.tsv: $(TOP_ECO2)/open/open.odb $(ANTENNA_FLOW)/openroad_check.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call antenna_openroad,$(TOP_ECO2)/open/open.def,$(@D)/open)
	grep '^antenna check\|^wrote' $(@D)/open.log
	mv $(@D)/open.tsv $@

# repair where the check with the slices' figures, the flat deck or sign-off's check finds a fault, then timing and
# fill
$(TOP_STAMPS)/eco2_repair: FORCE
	@$(call top_stamp,$(ANTENNA_FLOW)/repair.tcl $(ANTENNA_FLOW)/settings.mk $(ECO_FLOW)/session.tcl $(ECO_FLOW)/settings.mk)

$(TOP_ECO2)/apply/eco2.odb: $(TOP_ECO2)/open/open.odb $(TOP_ECO2)/open/deck/flat_diodes.tsv \
    $(TOP_ECO2)/open/openroad/diodes.tsv $(TOP_STAMPS)/eco2_repair
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TOP_ECO2_ENV) ANTENNA_OPEN_DB=$(TOP_ECO2)/open/open.odb \
	    ANTENNA_DIODE_TABLES="$(TOP_ECO2)/open/deck/flat_diodes.tsv $(TOP_ECO2)/open/openroad/diodes.tsv" \
	    ECO_OUT=$(@D) ECO_DB_OUT=$@ $(LAYOUT_CMD) $(ANTENNA_FLOW)/repair.tcl \
	    > $(@D)/repair.log 2>&1 || (tail -30 $(@D)/repair.log; rm -f $@; exit 1)
	grep -E '^(open|placed|flat_diodes|bridged|repaired|routed|hold round|repair of|after repair|after_timing|final)' $(@D)/repair.log

$(TOP_ECO2)/final/vpu_top.def: $(TOP_ECO2)/apply/eco2.odb
	rm -rf $(TOP_ECO2_RESULTS)
	mkdir -p $(TOP_ECO2_RESULTS) $(@D)
	cp $< $(TOP_ECO2_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO2_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO2_RESULTS)/6_final.sdc
	$(TOP_ECO2_ORFS) FLOW_VARIANT=eco2 do-6_report
	cp $(TOP_ECO2_RESULTS)/6_final.odb $(TOP_ECO2)/vpu_top.odb
	cp $(TOP_ECO2_RESULTS)/6_final.def $@
	TOP_DB=$(TOP_ECO2)/vpu_top.odb TOP_VERILOG=$(@D)/vpu_top.v $(LAYOUT_CMD) $(TOP_FLOW)/export.tcl \
	    > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)
	$(call antenna_openroad,$@,$(@D)/openroad_antennas)
	grep '^antenna check' $(@D)/openroad_antennas.log
	grep -q '^antenna check: 0 nets' $(@D)/openroad_antennas.log || (rm -f $@; exit 1)

$(TOP_ECO2)/final/vpu_top.gds: $(TOP_ECO2)/final/vpu_top.def $(SLICE_ECO)/final/vpu_slice.gds
	$(TOP_ECO2_ORFS) FLOW_VARIANT=eco2 do-gds
	cp $(TOP_ECO2_RESULTS)/6_final.gds $@

# picture of the routed top of release 1.2
.PHONY: eco2-picture
eco2-picture: doc/images/vpu_top_eco2_routed.png

doc/images/vpu_top_eco2_routed.png: $(TOP_ECO2)/final/vpu_top.def
	mkdir -p $(@D)
	klayout -zz -rd def_file=$< -rd lefs="$(subst $(TOP_SLICE_VIEWS)/,$(TOP_ECO2_SLICE_VIEWS)/,$(TOP_LEFS))" \
	    -rd png=$(abspath $@) -rd width=900 -r $(TOP_FLOW)/picture.py
