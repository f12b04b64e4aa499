# scan shift and own checks of the compact derivative, included by the top Makefile after release 1.4's checks

# scan shift simulation of the derivative's routed netlists
# The compact top is laid out afresh from release 1.4's patched netlist, so the flow's own stitching chains the flops
# that release 1.4 added, and its stitch log describes every chain without an edit log.
.PHONY: slice-compact-scan-shift top-compact-scan-shift

slice-compact-scan-shift:
	$(SCAN_SHIFT) --top vpu_slice --netlist $(SLICEC_FINAL)/vpu_slice.v \
	    --stitch-log vpu_slice=$(SLICEC_LOGS)/3_3_place_gp.log --out $(SCAN_BUILD)/vpu_slice_compact

top-compact-scan-shift:
	$(SCAN_SHIFT) --top vpu_top --netlist $(TOPC_FINAL)/vpu_top.v --netlist $(SLICEC_FINAL)/vpu_slice.v \
	    --stitch-log vpu_top=$(TOPC_LOGS)/3_3_place_gp.log --stitch-log vpu_slice=$(SLICEC_LOGS)/3_3_place_gp.log \
	    --out $(SCAN_BUILD)/vpu_top_compact

# floorplan of the derivative
# The derivative's floorplan starts at 65.5% (flow/vpu_slice_compact/config.mk) instead of the specification's 52%.
# By global placement the tie cells and the sizing of timing-driven placement add about 36,000 um2, as in release
# 1.0, which is four points over the smaller core (69.3% placed). Release 1.0's range allows up to 45,000 um2 of
# such growth, five points here.
COMPACT_UTILIZATION := 64 70
compact_floorplan = python3 scripts/check_floorplan.py $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)) \
    --config $(1) --floorplan flow/vpu_slice/floorplan.tcl --rows flow/vpu_slice/rows.tcl \
    --pdn flow/vpu_slice/pdn.tcl --utilization $(COMPACT_UTILIZATION)
COMPACT_FLOORPLAN = $(call compact_floorplan,flow/vpu_slice_compact/config.mk)

.PHONY: check-floorplan-compact check-floorplan-compact-cases

# the placed slice against the derivative's settings, and the routed top's channels, slice orientation and pin edges
# The DEFs are read as they stand, so that this never starts a layout stage.
check-floorplan-compact:
	@status=0; \
	echo "=== vpu_slice, placed"; \
	$(COMPACT_FLOORPLAN) --def $(CHECK_SLICE_PLACED) $(if $(CHECK_SLICE_CHAINS),--chains-def $(CHECK_SLICE_CHAINS)) || status=1; \
	echo "=== vpu_top"; \
	python3 scripts/check_channels.py --floorplan --def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF) || status=1; \
	exit $$status

# Each case must fail with the first pattern among its FAIL lines, and every other FAIL line must match the second.
# Release 1.0's placed slice must fail the derivative's utilization range, and its outline, and nothing else. The
# hand-written slice is far too sparse, so its utilization fails beside the fault that it carries.
COMPACT_TOP_CASE = python3 scripts/check_channels.py --floorplan --lef tests/cases/vpu_slice_compact_outline.lef --def

check-floorplan-compact-cases:
	@failed=""; \
	expect_fail() { name=$$1; reason=$$2; allowed=$$3; shift 3; echo "=== $$name, failure expected"; \
	    output=$$("$$@"); status=$$?; grep '^FAIL' <<< "$$output"; \
	    if [ $$status -ne 1 ] || ! grep -qE "$$reason" <<< "$$output" \
	        || grep '^FAIL' <<< "$$output" | grep -qvE "$$reason|$$allowed"; then failed="$$failed '$$name'"; fi; }; \
	expect_fail "release 1.0's placed slice" '^FAIL utilization: utilization 5[0-9]\.[0-9]% lies outside 64% to 70%$$' \
	    '^FAIL outline: the die \(1075\.68 by 1075\.68 um\)' \
	    $(COMPACT_FLOORPLAN) --def $(SLICE_BUILD)/placed/vpu_slice.def; \
	expect_fail "slice pins one track apart" '^FAIL pin sides: 1 pins .* scan_in\[0\] and scan_in\[1\] on Metal2 are 0\.48 um apart' \
	    '^FAIL utilization:' $(COMPACT_FLOORPLAN) --def tests/cases/vpu_slice_compact_crowded_pins.def; \
	expect_fail "slice side off the sites" '^FAIL outline: the core side of 948\.20 um is not a whole number' \
	    '^FAIL (utilization|pin sides):' $(call compact_floorplan,tests/cases/vpu_slice_compact_odd_side.mk) \
	    --def tests/cases/vpu_slice_compact_crowded_pins.def; \
	expect_fail "top channels of 84 sites" '^FAIL channel u_slice[02] \| u_slice[13]: 40\.32 um' '^FAIL channel' \
	    $(COMPACT_TOP_CASE) tests/cases/vpu_top_compact_channel_84_sites.def; \
	expect_fail "top slice turned" '^FAIL slice orientation: u_slice3 is placed N, expected FS$$' '^$$' \
	    $(COMPACT_TOP_CASE) tests/cases/vpu_top_compact_turned_slice.def; \
	expect_fail "top pins astray" '^FAIL pin edges: 5 pins out of place' '^$$' \
	    $(COMPACT_TOP_CASE) tests/cases/vpu_top_compact_pins_astray.def; \
	if [ -n "$$failed" ]; then echo "floorplan cases that ended otherwise:$$failed"; exit 1; fi; \
	echo "every floorplan case of the derivative failed as expected"

# layouts of the derivative, with their own sign-off runs and work folders
# Each path is written as the derivative's sign-off configurations write it, because the checks look up the DEF's
# checksum in the sign-off report under that name. The antenna judge finds the gates inside the slices by the
# slice's abstract, which must be the compact one.
CHECK_COMPACT := CHECK_SLICE_LEF=build/vpu_slice_compact/views/vpu_slice.lef \
    CHECK_SLICE_DEF=build/vpu_slice_compact/final/vpu_slice.def \
    CHECK_SLICE_NETLIST=build/vpu_slice_compact/final/vpu_slice.v \
    CHECK_SLICE_DB=build/vpu_slice_compact/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
    CHECK_SLICE_SIGNOFF=build/vpu_slice_compact/signoff \
    CHECK_SLICE_CONFIG=signoff/vpu_slice_compact.toml \
    CHECK_SLICE_PLACED=$(SLICEC_BUILD)/placed/vpu_slice.def \
    CHECK_TOP_DEF=build/vpu_top_compact/final/vpu_top.def \
    CHECK_TOP_NETLIST=build/vpu_top_compact/final/vpu_top.v \
    CHECK_TOP_DB=build/vpu_top_compact/antenna/vpu_top.odb \
    $(call inject_signoff,build/vpu_top_compact/signoff) \
    CHECK_TOP_CONFIG=signoff/vpu_top_compact.toml \
    CHECK_FUNC_SDC=constraints/vpu_top_func.sdc \
    CHECK_SHIFT_SDC=constraints/vpu_top_shift.sdc \
    CHECK_FLAT=$(CHECK_BUILD)/flat_compact \
    CHECK_CAPTURE=$(CHECK_BUILD)/flat_capture_compact \
    CHECK_CAPTURE_SDC=constraints/vpu_top.sdc \
    CHECK_IR_FED=$(CHECK_BUILD)/slice_ir_fed_compact \
    CHECK_IR_FED_CONFIG=$(CHECK_BUILD)/vpu_slice_compact_fed.toml \
    CHECK_IR_ENDS=$(CHECK_BUILD)/top_ir_ends_compact \
    CHECK_IR_ENDS_CONFIG=$(CHECK_BUILD)/vpu_top_compact_ends.toml \
    CHECK_VIEWS='build/vpu_slice_compact/views/vpu_slice' \
    CHECK_ANTENNA_GDS=build/vpu_top_compact/final/vpu_top.gds \
    CHECK_ANTENNA=$(CHECK_BUILD)/antenna_deck_compact \
    SLICE_ANTENNA_VIEWS=build/vpu_slice_compact/views

# Release 1.0's checks with the derivative's floorplan check in place of release 1.0's starting utilization, the
# cell list of both levels, the stricter antenna deck as from release 1.2 on, and scan_en in the capture cycle as in
# release 1.4. The SRAM lead and the port flops belong to the 160 MHz grade alone.
OWN_CHECKS_COMPACT := check-flat-timing check-clock-tree check-channels check-hold-share check-ir-split check-views \
    check-approved check-antenna-deck check-flat-capture check-floorplan-compact

.PHONY: own-checks-compact

own-checks-compact: slice-compact-def
	@$(call own_checks,$(OWN_CHECKS_COMPACT),$(CHECK_COMPACT))
