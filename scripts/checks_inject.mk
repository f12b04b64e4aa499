# scan shift and own checks of release 1.4 on both ECO'd tops, included by the top Makefile after the grade's checks

# chains of the ECO'd tops
# The flow's stitch logs know nothing of the flops that the ECO added. Each run therefore also reads the ECO's edit
# log, where each new flop must sit on the traced chain and count beside the stitch log's figure, and a chain
# description traced in the ECO'd database, whose lengths, inverters and flop order the netlist must match.
INJECT_SCAN := build/vpu_top/inject
INJECT_160_SCAN := build/vpu_top_160/inject
INJECT_CHAINS := $(SCAN_BUILD)/vpu_top_inject/chains.txt
INJECT_160_CHAINS := $(SCAN_BUILD)/vpu_top_160_inject/chains.txt

.PHONY: top-scan-shift-inject top160-scan-shift-inject scan-shift-inject-case

# The databases are named relative to the checkout, so that make takes them as they stand and never starts a step of
# the ECO or of the slice's layout.
$(INJECT_CHAINS): INJECT_TOP_DB = $(INJECT_SCAN)/final/vpu_top.odb
$(INJECT_CHAINS): INJECT_SLICE_DB = build/vpu_slice/eco/vpu_slice.odb
$(INJECT_160_CHAINS): INJECT_TOP_DB = $(INJECT_160_SCAN)/final/vpu_top.odb
$(INJECT_160_CHAINS): INJECT_SLICE_DB = build/vpu_slice_160/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb
$(INJECT_CHAINS): $(INJECT_SCAN)/final/vpu_top.odb build/vpu_slice/eco/vpu_slice.odb
$(INJECT_160_CHAINS): $(INJECT_160_SCAN)/final/vpu_top.odb build/vpu_slice_160/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb

$(INJECT_CHAINS) $(INJECT_160_CHAINS): $(TOP_FLOW)/scan_chains.tcl
	mkdir -p $(@D)
	rm -f $@
	TOP_DB=$(INJECT_TOP_DB) SLICE_DB=$(INJECT_SLICE_DB) CHAIN_FILE=$@ $(TOP_CHAINS) > $(@D)/chains.log 2>&1 \
	    || (tail -20 $(@D)/chains.log; exit 1)
	grep -A 6 '^wrote' $(@D)/chains.log

# Release 1.4 at 140 MHz keeps release 1.1's slice, whose own chains slice-scan-shift-eco covers.
top-scan-shift-inject: $(INJECT_CHAINS)
	$(SCAN_SHIFT) --top vpu_top --netlist $(INJECT_SCAN)/final/vpu_top.v --netlist $(SCAN_SLICE_ECO_NETLIST) \
	    --stitch-log vpu_top=$(SCAN_TOP_LOGS)/3_3_place_gp.log --stitch-log vpu_slice=$(SLICE_LOGS)/3_3_place_gp.log \
	    --added $(INJECT_SCAN)/edit/edit.txt --chains $(INJECT_CHAINS) --out $(SCAN_BUILD)/vpu_top_inject

top160-scan-shift-inject: $(INJECT_160_CHAINS)
	$(SCAN_SHIFT) --top vpu_top --netlist $(INJECT_160_SCAN)/final/vpu_top.v --netlist $(SLICE160_FINAL)/vpu_slice.v \
	    --stitch-log vpu_top=$(TOP160_LOGS)/3_3_place_gp.log --stitch-log vpu_slice=$(SLICE160_LOGS)/3_3_place_gp.log \
	    --added $(INJECT_160_SCAN)/edit/edit.txt --chains $(INJECT_160_CHAINS) --out $(SCAN_BUILD)/vpu_top_160_inject

# The case's two chains shift correctly, each with one added flop. With its own edit log and description the run
# must pass. A description that lists skip_q[0] a place late, an edit log that puts skip_q[1] a place early, and the
# stitch log without the edit log must each fail on exactly that.
SCAN_INJECT_CASE := tests/cases/scan_chain_eco
scan_inject_case = $(SCAN_SHIFT) --top scan_chain_eco --netlist $(SCAN_INJECT_CASE).v \
    --stitch-log scan_chain_eco=$(SCAN_INJECT_CASE)_stitch.log $(2) --out $(SCAN_BUILD)/inject_case/$(1) > /dev/null

scan-shift-inject-case:
	@failed=""; \
	expect_fail() { name=$$1; reason=$$2; shift 2; echo "=== $$name, failure expected"; \
	    if $(call scan_inject_case,$$name,"$$@"); then failed="$$failed $$name"; return; fi; \
	    faults=$$(grep '^FAIL' $(SCAN_BUILD)/inject_case/$$name/report.txt); echo "$$faults"; \
	    grep -qE "$$reason" <<< "$$faults" && ! grep -qvE "$$reason" <<< "$$faults" || failed="$$failed $$name"; }; \
	echo "=== good, pass expected"; \
	$(call scan_inject_case,good,--chains $(SCAN_INJECT_CASE)_chains.txt --added $(SCAN_INJECT_CASE)_edit.txt) \
	    || failed="$$failed good"; \
	expect_fail late '^FAIL chain 0: position 2 holds skip_q\[0\]' \
	    --chains $(SCAN_INJECT_CASE)_chains_late.txt --added $(SCAN_INJECT_CASE)_edit.txt; \
	expect_fail misplaced '^FAIL chain 1: skip_q\[1\]\S+ sits between chain1_q\[1\]' \
	    --chains $(SCAN_INJECT_CASE)_chains.txt --added $(SCAN_INJECT_CASE)_edit_misplaced.txt; \
	expect_fail unlisted '^FAIL chain [01]: 4 flops in the netlist, 3 by the stitching messages$$'; \
	if [ -n "$$failed" ]; then echo "scan shift cases that ended otherwise:$$failed"; exit 1; fi; \
	echo "every scan shift case of the added flops ended as expected"

# layouts of release 1.4, with their own sign-off runs and work folders
# Each path is written as the ECO's sign-off configurations write it, because the checks look up the DEF's checksum
# in the sign-off report under that name. A sign-off folder named on the command line (CHECK_TOP_SIGNOFF=FOLDER),
# such as a trial run on the same DEF, takes the place of the ECO's own run.
inject_signoff = CHECK_TOP_SIGNOFF=$(if $(filter command line,$(origin CHECK_TOP_SIGNOFF)),$(CHECK_TOP_SIGNOFF),$(1))

# release 1.2's top with the ECO, and release 1.1's slice as release 1.2 uses it
# The top's timing views checked are those of the ECO's own hand-off bundle, which must be built first.
CHECK_INJECT := CHECK_SLICE_LEF=build/vpu_slice/antenna_views/vpu_slice.lef \
    CHECK_SLICE_DEF=build/vpu_slice/eco/final/vpu_slice.def \
    CHECK_SLICE_NETLIST=build/vpu_slice/eco/final/vpu_slice.v \
    CHECK_SLICE_DB=build/vpu_slice/eco/vpu_slice.odb \
    CHECK_SLICE_SIGNOFF=build/vpu_slice/eco/signoff \
    CHECK_SLICE_CONFIG=signoff/vpu_slice_eco.toml \
    CHECK_TOP_DEF=build/vpu_top/inject/final/vpu_top.def \
    CHECK_TOP_NETLIST=build/vpu_top/inject/final/vpu_top.v \
    CHECK_TOP_DB=build/vpu_top/inject/final/vpu_top.odb \
    $(call inject_signoff,build/vpu_top/inject/signoff) \
    CHECK_TOP_CONFIG=signoff/vpu_top_inject.toml \
    CHECK_FLAT=$(CHECK_BUILD)/flat_inject \
    CHECK_CAPTURE=$(CHECK_BUILD)/flat_capture_inject \
    CHECK_CAPTURE_SDC=constraints/vpu_top.sdc \
    CHECK_IR_FED=$(CHECK_BUILD)/slice_ir_fed_inject \
    CHECK_IR_FED_CONFIG=$(CHECK_BUILD)/vpu_slice_inject_fed.toml \
    CHECK_IR_ENDS=$(CHECK_BUILD)/top_ir_ends_inject \
    CHECK_IR_ENDS_CONFIG=$(CHECK_BUILD)/vpu_top_inject_ends.toml \
    CHECK_VIEWS='build/vpu_slice/antenna_views/vpu_slice build/vpu_top/inject/handoff/vpu_top' \
    CHECK_ANTENNA_GDS=build/vpu_top/inject/final/vpu_top.gds \
    CHECK_ANTENNA=$(CHECK_BUILD)/antenna_deck_inject

# release 1.3's top with the ECO, and the grade's slice
CHECK_INJECT_160 := CHECK_SLICE_LEF=build/vpu_slice_160/views/vpu_slice.lef \
    CHECK_SLICE_DEF=build/vpu_slice_160/final/vpu_slice.def \
    CHECK_SLICE_NETLIST=build/vpu_slice_160/final/vpu_slice.v \
    CHECK_SLICE_DB=build/vpu_slice_160/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
    CHECK_SLICE_SIGNOFF=build/vpu_slice_160/signoff \
    CHECK_SLICE_CONFIG=signoff/vpu_slice_160.toml \
    CHECK_SLICE_PLACED=build/vpu_slice_160/placed/vpu_slice.def \
    CHECK_TOP_DEF=build/vpu_top_160/inject/final/vpu_top.def \
    CHECK_TOP_NETLIST=build/vpu_top_160/inject/final/vpu_top.v \
    CHECK_TOP_DB=build/vpu_top_160/inject/final/vpu_top.odb \
    $(call inject_signoff,build/vpu_top_160/inject/signoff) \
    CHECK_TOP_CONFIG=signoff/vpu_top_160_inject.toml \
    CHECK_FUNC_SDC=constraints/vpu_top_160_func.sdc \
    CHECK_SHIFT_SDC=constraints/vpu_top_160_shift.sdc \
    CHECK_FLAT=$(CHECK_BUILD)/flat_inject_160 \
    CHECK_CAPTURE=$(CHECK_BUILD)/flat_capture_inject_160 \
    CHECK_IR_FED=$(CHECK_BUILD)/slice_ir_fed_inject_160 \
    CHECK_IR_FED_CONFIG=$(CHECK_BUILD)/vpu_slice_inject_160_fed.toml \
    CHECK_IR_ENDS=$(CHECK_BUILD)/top_ir_ends_inject_160 \
    CHECK_IR_ENDS_CONFIG=$(CHECK_BUILD)/vpu_top_inject_160_ends.toml \
    CHECK_VIEWS='build/vpu_slice_160/views/vpu_slice' \
    CHECK_ANTENNA_GDS=build/vpu_top_160/inject/final/vpu_top.gds \
    CHECK_ANTENNA=$(CHECK_BUILD)/antenna_deck_inject_160 \
    SRAM_LEAD_WORK=$(CHECK_BUILD)/sram_lead_inject_160 \
    PORT_FLOPS_DEF=build/vpu_top_160/inject/final/vpu_top.def \
    FLOORPLAN_TOP_GRADE=build/vpu_top_160/inject/final/vpu_top.def

# Each level keeps every check of its release. The checks of the slices (utilization, SRAM lead) see the same slices
# as before, because the ECO leaves them as they were. The 140 MHz level adds scan_en in the capture cycle, timed on
# the 140 MHz flow constraints, because the new flops take their scan enable from nets of the existing tree.
OWN_CHECKS_INJECT := $(OWN_CHECKS_ECO2) check-flat-capture
OWN_CHECKS_INJECT_160 := $(OWN_CHECKS_160)

.PHONY: own-checks-inject own-checks-inject-160

own-checks-inject:
	@$(call own_checks,$(OWN_CHECKS_INJECT),$(CHECK_INJECT))

own-checks-inject-160: slice160-def
	@$(call own_checks,$(OWN_CHECKS_INJECT_160),$(CHECK_INJECT_160))
