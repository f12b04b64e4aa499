# scan shift and own checks of release 1.7, the metal-only ECO on the spare base's top

# scan shift through every chain of the changed top
# No flop moved, so the chains are release 1.6's: they are traced from release 1.6's stitching logs and held to
# its chain description.
metal-scan-shift:
	$(SCAN_SHIFT) --top vpu_top --netlist build/vpu_top_metal/final/vpu_top.v --netlist build/vpu_slice_spare/final/vpu_slice.v \
	    --stitch-log vpu_top=$(SPARE_TOP_STITCH_LOG) --stitch-log vpu_slice=$(SPARE_SLICE_STITCH_LOG) \
	    --chains build/vpu_top_spare/handoff/vpu_top_scan_chains.txt --out $(SCAN_BUILD)/vpu_top_metal

# the spare base's checks on the changed top, with the spare check reading the edit log
CHECK_METAL := CHECK_SLICE_LEF=build/vpu_slice_spare/views/vpu_slice.lef \
    CHECK_SLICE_DEF=build/vpu_slice_spare/final/vpu_slice.def \
    CHECK_SLICE_NETLIST=build/vpu_slice_spare/final/vpu_slice.v \
    CHECK_SLICE_DB=build/vpu_slice_spare/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
    CHECK_SLICE_SIGNOFF=build/vpu_slice_spare/signoff \
    CHECK_SLICE_CONFIG=signoff/vpu_slice_spare.toml \
    CHECK_SLICE_PLACED=build/vpu_slice_spare/placed_base/vpu_slice.def \
    CHECK_SLICE_CHAINS=build/vpu_slice_spare/placed/vpu_slice.def \
    CHECK_TOP_DEF=build/vpu_top_metal/final/vpu_top.def \
    CHECK_TOP_NETLIST=build/vpu_top_metal/final/vpu_top.v \
    CHECK_TOP_DB=build/vpu_top_metal/orfs/results/ihp-sg13g2/vpu_top/metal/6_final.odb \
    $(call inject_signoff,build/vpu_top_metal/signoff) \
    CHECK_TOP_CONFIG=signoff/vpu_top_metal.toml \
    CHECK_FUNC_SDC=constraints/vpu_top_func.sdc \
    CHECK_SHIFT_SDC=constraints/vpu_top_shift.sdc \
    CHECK_FLAT=$(CHECK_BUILD)/flat_metal \
    CHECK_CAPTURE=$(CHECK_BUILD)/flat_capture_metal \
    CHECK_CAPTURE_SDC=constraints/vpu_top.sdc \
    CHECK_IR_FED=$(CHECK_BUILD)/slice_ir_fed_metal \
    CHECK_IR_FED_CONFIG=$(CHECK_BUILD)/vpu_slice_metal_fed.toml \
    CHECK_IR_ENDS=$(CHECK_BUILD)/top_ir_ends_metal \
    CHECK_IR_ENDS_CONFIG=$(CHECK_BUILD)/vpu_top_metal_ends.toml \
    CHECK_VIEWS='build/vpu_slice_spare/views/vpu_slice' \
    CHECK_ANTENNA_GDS=build/vpu_top_metal/final/vpu_top.gds \
    CHECK_ANTENNA=$(CHECK_BUILD)/antenna_deck_metal \
    SLICE_ANTENNA_VIEWS=build/vpu_slice_spare/views

OWN_CHECKS_METAL := $(OWN_CHECKS_COMPACT) check-spares-metal

.PHONY: metal-scan-shift own-checks-metal

own-checks-metal: slice-spare-def
	@$(call own_checks,$(OWN_CHECKS_METAL),$(CHECK_METAL))
