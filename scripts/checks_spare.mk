# scan shift and own checks of the spare base, included by the top Makefile after the compact derivative's checks

# scan shift simulation through every chain with the spare flops
# The spare levels stitch their chains in the spare stage, whose log carries the stitching messages. The top's chains
# are also held to the hand-off's chain description, which is new in this release.
SPARE_SLICE_STITCH_LOG := build/vpu_slice_spare/orfs/logs/ihp-sg13g2/vpu_slice/base/3_3_spares.log
SPARE_TOP_STITCH_LOG := build/vpu_top_spare/orfs/logs/ihp-sg13g2/vpu_top/base/3_3_spares.log

.PHONY: slice-spare-scan-shift top-spare-scan-shift own-checks-spare

slice-spare-scan-shift:
	$(SCAN_SHIFT) --top vpu_slice --netlist build/vpu_slice_spare/final/vpu_slice.v \
	    --stitch-log vpu_slice=$(SPARE_SLICE_STITCH_LOG) --out $(SCAN_BUILD)/vpu_slice_spare

top-spare-scan-shift:
	$(SCAN_SHIFT) --top vpu_top --netlist build/vpu_top_spare/final/vpu_top.v --netlist build/vpu_slice_spare/final/vpu_slice.v \
	    --stitch-log vpu_top=$(SPARE_TOP_STITCH_LOG) --stitch-log vpu_slice=$(SPARE_SLICE_STITCH_LOG) \
	    --chains build/vpu_top_spare/handoff/vpu_top_scan_chains.txt --out $(SCAN_BUILD)/vpu_top_spare

# layouts of the spare base, with their own sign-off runs and work folders
# The floorplan check reads the slice's global placement from before the spares (placed_base/), since the outline
# cannot take their area at that stage, and the chains from the database after them, where they are stitched.
CHECK_SPARE := CHECK_SLICE_LEF=build/vpu_slice_spare/views/vpu_slice.lef \
    CHECK_SLICE_DEF=build/vpu_slice_spare/final/vpu_slice.def \
    CHECK_SLICE_NETLIST=build/vpu_slice_spare/final/vpu_slice.v \
    CHECK_SLICE_DB=build/vpu_slice_spare/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
    CHECK_SLICE_SIGNOFF=build/vpu_slice_spare/signoff \
    CHECK_SLICE_CONFIG=signoff/vpu_slice_spare.toml \
    CHECK_SLICE_PLACED=build/vpu_slice_spare/placed_base/vpu_slice.def \
    CHECK_SLICE_CHAINS=build/vpu_slice_spare/placed/vpu_slice.def \
    CHECK_TOP_DEF=build/vpu_top_spare/final/vpu_top.def \
    CHECK_TOP_NETLIST=build/vpu_top_spare/final/vpu_top.v \
    CHECK_TOP_DB=build/vpu_top_spare/antenna/vpu_top.odb \
    $(call inject_signoff,build/vpu_top_spare/signoff) \
    CHECK_TOP_CONFIG=signoff/vpu_top_spare.toml \
    CHECK_FUNC_SDC=constraints/vpu_top_func.sdc \
    CHECK_SHIFT_SDC=constraints/vpu_top_shift.sdc \
    CHECK_FLAT=$(CHECK_BUILD)/flat_spare \
    CHECK_CAPTURE=$(CHECK_BUILD)/flat_capture_spare \
    CHECK_CAPTURE_SDC=constraints/vpu_top.sdc \
    CHECK_IR_FED=$(CHECK_BUILD)/slice_ir_fed_spare \
    CHECK_IR_FED_CONFIG=$(CHECK_BUILD)/vpu_slice_spare_fed.toml \
    CHECK_IR_ENDS=$(CHECK_BUILD)/top_ir_ends_spare \
    CHECK_IR_ENDS_CONFIG=$(CHECK_BUILD)/vpu_top_spare_ends.toml \
    CHECK_VIEWS='build/vpu_slice_spare/views/vpu_slice' \
    CHECK_ANTENNA_GDS=build/vpu_top_spare/final/vpu_top.gds \
    CHECK_ANTENNA=$(CHECK_BUILD)/antenna_deck_spare \
    SLICE_ANTENNA_VIEWS=build/vpu_slice_spare/views

# the compact derivative's checks with the spares counted in, and the spare check
OWN_CHECKS_SPARE := $(OWN_CHECKS_COMPACT) check-spares

own-checks-spare: slice-spare-def
	@$(call own_checks,$(OWN_CHECKS_SPARE),$(CHECK_SPARE))
