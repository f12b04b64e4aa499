# scan shift and own checks of the 160 MHz grade, included by the top Makefile after the other checks

# scan shift simulation of the grade's routed netlists, with the grade's own stitch logs
.PHONY: slice160-scan-shift top160-scan-shift own-checks-160

slice160-scan-shift:
	$(SCAN_SHIFT) --top vpu_slice --netlist $(SLICE160_FINAL)/vpu_slice.v \
	    --stitch-log vpu_slice=$(SLICE160_LOGS)/3_3_place_gp.log --out $(SCAN_BUILD)/vpu_slice_160

top160-scan-shift:
	$(SCAN_SHIFT) --top vpu_top --netlist $(TOP160_FINAL)/vpu_top.v --netlist $(SLICE160_FINAL)/vpu_slice.v \
	    --stitch-log vpu_top=$(TOP160_LOGS)/3_3_place_gp.log --stitch-log vpu_slice=$(SLICE160_LOGS)/3_3_place_gp.log \
	    --out $(SCAN_BUILD)/vpu_top_160

# layout of the grade, with its own sign-off runs and work folders
# Each path is written as the grade's sign-off configurations write it, because the checks look up the DEF's checksum
# in the sign-off report under that name.
CHECK_160 := CHECK_SLICE_LEF=build/vpu_slice_160/views/vpu_slice.lef \
    CHECK_SLICE_DEF=build/vpu_slice_160/final/vpu_slice.def \
    CHECK_SLICE_NETLIST=build/vpu_slice_160/final/vpu_slice.v \
    CHECK_SLICE_DB=build/vpu_slice_160/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
    CHECK_SLICE_SIGNOFF=build/vpu_slice_160/signoff \
    CHECK_SLICE_CONFIG=signoff/vpu_slice_160.toml \
    CHECK_SLICE_PLACED=build/vpu_slice_160/placed/vpu_slice.def \
    CHECK_TOP_DEF=build/vpu_top_160/final/vpu_top.def \
    CHECK_TOP_NETLIST=build/vpu_top_160/final/vpu_top.v \
    CHECK_TOP_DB=build/vpu_top_160/orfs/results/ihp-sg13g2/vpu_top/base/6_final.odb \
    CHECK_TOP_SIGNOFF=build/vpu_top_160/signoff \
    CHECK_TOP_CONFIG=signoff/vpu_top_160.toml \
    CHECK_FUNC_SDC=constraints/vpu_top_160_func.sdc \
    CHECK_SHIFT_SDC=constraints/vpu_top_160_shift.sdc \
    CHECK_FLAT=$(CHECK_BUILD)/flat_160 \
    CHECK_CAPTURE=$(CHECK_BUILD)/flat_capture_160 \
    CHECK_IR_FED=$(CHECK_BUILD)/slice_ir_fed_160 \
    CHECK_IR_FED_CONFIG=$(CHECK_BUILD)/vpu_slice_160_fed.toml \
    CHECK_IR_ENDS=$(CHECK_BUILD)/top_ir_ends_160 \
    CHECK_IR_ENDS_CONFIG=$(CHECK_BUILD)/vpu_top_160_ends.toml \
    CHECK_VIEWS='build/vpu_slice_160/views/vpu_slice' \
    CHECK_ANTENNA_GDS=build/vpu_top_160/final/vpu_top.gds \
    CHECK_ANTENNA=$(CHECK_BUILD)/antenna_deck_160 \
    SLICE_ANTENNA_VIEWS=build/vpu_slice_160/views

# The grade adds release 1.0's floorplan at both levels, the SRAMs' clock lead, the sample buffer's port flops and
# scan_en in the capture cycle.
OWN_CHECKS_160 := $(OWN_CHECKS_ECO2) check-floorplan-160 check-sram-lead check-port-flops check-flat-capture

own-checks-160: slice160-def
	@$(call own_checks,$(OWN_CHECKS_160),$(CHECK_160))
