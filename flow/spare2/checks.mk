# scan shift, own checks, spare check and spare map of release 1.8

# scan shift through every chain, the top's chains traced from its own stitching log and held to its own chain
# description
SPARE2_TOP_STITCH_LOG := build/vpu_top_spare2/orfs/logs/ihp-sg13g2/vpu_top/base/3_3_spares.log

.PHONY: top-spare2-scan-shift own-checks-spare2 check-spares-spare2 spare2-map

top-spare2-scan-shift:
	$(SCAN_SHIFT) --top vpu_top --netlist build/vpu_top_spare2/final/vpu_top.v --netlist build/vpu_slice_spare/final/vpu_slice.v \
	    --stitch-log vpu_top=$(SPARE2_TOP_STITCH_LOG) --stitch-log vpu_slice=$(SPARE_SLICE_STITCH_LOG) \
	    --chains build/vpu_top_spare2/handoff/vpu_top_scan_chains.txt --out $(SCAN_BUILD)/vpu_top_spare2

# the spare base's checks on release 1.8's top
CHECK_SPARE2 := $(filter-out CHECK_TOP_% CHECK_FLAT=% CHECK_CAPTURE=% CHECK_IR_FED=% CHECK_IR_FED_CONFIG=% \
    CHECK_IR_ENDS=% CHECK_IR_ENDS_CONFIG=% CHECK_ANTENNA_GDS=% CHECK_ANTENNA=% INJECT_%,$(CHECK_SPARE)) \
    CHECK_TOP_DEF=build/vpu_top_spare2/final/vpu_top.def \
    CHECK_TOP_NETLIST=build/vpu_top_spare2/final/vpu_top.v \
    CHECK_TOP_DB=build/vpu_top_spare2/antenna/vpu_top.odb \
    $(call inject_signoff,build/vpu_top_spare2/signoff) \
    CHECK_TOP_CONFIG=signoff/vpu_top_spare2.toml \
    CHECK_FLAT=$(CHECK_BUILD)/flat_spare2 \
    CHECK_CAPTURE=$(CHECK_BUILD)/flat_capture_spare2 \
    CHECK_IR_FED=$(CHECK_BUILD)/slice_ir_fed_spare2 \
    CHECK_IR_FED_CONFIG=$(CHECK_BUILD)/vpu_slice_spare2_fed.toml \
    CHECK_IR_ENDS=$(CHECK_BUILD)/top_ir_ends_spare2 \
    CHECK_IR_ENDS_CONFIG=$(CHECK_BUILD)/vpu_top_spare2_ends.toml \
    CHECK_ANTENNA_GDS=build/vpu_top_spare2/final/vpu_top.gds \
    CHECK_ANTENNA=$(CHECK_BUILD)/antenna_deck_spare2

OWN_CHECKS_SPARE2 := $(OWN_CHECKS_COMPACT) check-spares-spare2

own-checks-spare2: slice-spare-def
	@$(call own_checks,$(OWN_CHECKS_SPARE2),$(CHECK_SPARE2))

check-spares-spare2:
	@status=0; \
	echo "=== vpu_slice_spare"; \
	$(call spare_check,$(SPARE_SLICE_BUILD)/final/vpu_slice.def,$(SPARE_REGIONS_SLICE)) || status=1; \
	echo "=== vpu_top_spare2"; \
	$(call spare_check,$(SPARE2_TOP_BUILD)/final/vpu_top.def,$(SPARE_REGIONS_TOP),$(SPARE_SLICE_BUILD)/views/vpu_slice.lef) \
	    || status=1; \
	exit $$status

# generated map of the top's spares in the documents, from the routed layout of the checkout's build
spare2-map:
	$(call spare_check,build/vpu_top_spare2/final/vpu_top.def,$(SPARE_REGIONS_TOP),build/vpu_slice_spare/views/vpu_slice.lef) \
	    --map doc/spare_map_top_spare2.rst --run "$(DOC_RUN)"
