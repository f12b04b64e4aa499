# Own checks of the targets that the sign-off command does not measure, included by the top Makefile

CHECK_BUILD := build/checks
CHECK_JOBS ?= 3
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_CELL_LEFS := $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
                   $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/lef/$(sram).lef)

# layout of release 1.0
CHECK_SLICE_LEF ?= build/vpu_slice/views/vpu_slice.lef
CHECK_SLICE_DEF ?= build/vpu_slice/final/vpu_slice.def
CHECK_SLICE_NETLIST ?= build/vpu_slice/final/vpu_slice.v
CHECK_SLICE_DB ?= build/vpu_slice/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb
CHECK_SLICE_SIGNOFF ?= build/vpu_slice/signoff
CHECK_SLICE_CONFIG ?= signoff/vpu_slice.toml
CHECK_TOP_DEF ?= build/vpu_top/final/vpu_top.def
CHECK_TOP_NETLIST ?= build/vpu_top/final/vpu_top.v
CHECK_TOP_DB ?= build/vpu_top/orfs/results/ihp-sg13g2/vpu_top/base/6_final.odb
CHECK_TOP_SIGNOFF ?= build/vpu_top/signoff
CHECK_TOP_CONFIG ?= signoff/vpu_top.toml

# placed slice, for its starting utilization
CHECK_SLICE_SYNTH ?= build/vpu_slice/synth/vpu_slice.v
CHECK_SLICE_PLACED ?= build/vpu_slice/placed/vpu_slice.def

# layout of release 1.1, with its own sign-off runs and work folders
# Each path is written as the ECO's sign-off configuration writes it, because the checks look up the DEF's checksum
# in the sign-off report under that name.
CHECK_ECO := CHECK_SLICE_LEF=build/vpu_slice/eco/views/vpu_slice.lef \
    CHECK_SLICE_DEF=build/vpu_slice/eco/final/vpu_slice.def \
    CHECK_SLICE_NETLIST=build/vpu_slice/eco/final/vpu_slice.v \
    CHECK_SLICE_DB=build/vpu_slice/eco/vpu_slice.odb \
    CHECK_SLICE_SIGNOFF=build/vpu_slice/eco/signoff \
    CHECK_SLICE_CONFIG=signoff/vpu_slice_eco.toml \
    CHECK_TOP_DEF=build/vpu_top/eco/final/vpu_top.def \
    CHECK_TOP_NETLIST=build/vpu_top/eco/final/vpu_top.v \
    CHECK_TOP_DB=build/vpu_top/eco/vpu_top.odb \
    CHECK_TOP_SIGNOFF=build/vpu_top/eco/signoff \
    CHECK_TOP_CONFIG=signoff/vpu_top_eco.toml \
    CHECK_FLAT=$(CHECK_BUILD)/flat_eco \
    CHECK_IR_FED=$(CHECK_BUILD)/slice_ir_fed_eco \
    CHECK_IR_FED_CONFIG=$(CHECK_BUILD)/vpu_slice_eco_fed.toml \
    CHECK_IR_ENDS=$(CHECK_BUILD)/top_ir_ends_eco \
    CHECK_IR_ENDS_CONFIG=$(CHECK_BUILD)/vpu_top_eco_ends.toml \
    CHECK_VIEWS='build/vpu_slice/eco/views/vpu_slice build/vpu_top/handoff/vpu_top'

# layout of release 1.2: release 1.1's slice with its antenna abstract, and the top of the antenna stage
CHECK_ECO2 := CHECK_SLICE_LEF=build/vpu_slice/antenna_views/vpu_slice.lef \
    CHECK_SLICE_DEF=build/vpu_slice/eco/final/vpu_slice.def \
    CHECK_SLICE_NETLIST=build/vpu_slice/eco/final/vpu_slice.v \
    CHECK_SLICE_DB=build/vpu_slice/eco/vpu_slice.odb \
    CHECK_SLICE_SIGNOFF=build/vpu_slice/eco/signoff \
    CHECK_SLICE_CONFIG=signoff/vpu_slice_eco.toml \
    CHECK_TOP_DEF=build/vpu_top/eco2/final/vpu_top.def \
    CHECK_TOP_NETLIST=build/vpu_top/eco2/final/vpu_top.v \
    CHECK_TOP_DB=build/vpu_top/eco2/vpu_top.odb \
    CHECK_TOP_SIGNOFF=build/vpu_top/eco2/signoff \
    CHECK_TOP_CONFIG=signoff/vpu_top_eco2.toml \
    CHECK_FLAT=$(CHECK_BUILD)/flat_eco2 \
    CHECK_IR_FED=$(CHECK_BUILD)/slice_ir_fed_eco2 \
    CHECK_IR_FED_CONFIG=$(CHECK_BUILD)/vpu_slice_eco2_fed.toml \
    CHECK_IR_ENDS=$(CHECK_BUILD)/top_ir_ends_eco2 \
    CHECK_IR_ENDS_CONFIG=$(CHECK_BUILD)/vpu_top_eco2_ends.toml \
    CHECK_VIEWS='build/vpu_slice/antenna_views/vpu_slice build/vpu_top/handoff/vpu_top' \
    CHECK_ANTENNA_GDS=build/vpu_top/eco2/final/vpu_top.gds

OWN_CHECKS := check-flat-timing check-clock-tree check-channels check-utilization check-hold-share check-ir-split \
    check-views

# The ECO changes only the routed layout, so check-utilization judges the placed slice of release 1.0 and runs
# unchanged. The ECO's rules have no final checks of their own, so its cell list is checked here.
OWN_CHECKS_ECO := $(OWN_CHECKS) check-approved

# Release 1.2 adds the stricter antenna deck on the merged GDS.
OWN_CHECKS_ECO2 := $(OWN_CHECKS_ECO) check-antenna-deck

.PHONY: own-checks own-checks-eco own-checks-eco2 own-checks-cases slice-ir-fed top-ir-ends check-antenna-deck-cases \
    $(OWN_CHECKS_ECO2)

# $(call own_checks,CHECKS,VARIABLES) runs every check, each one even when an earlier one fails
own_checks = failed=""; \
	for check in $(1); do \
	    echo "=== $$check"; \
	    $(CHECK_MAKE) $$check $(2) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-checks:
	@$(call own_checks,$(OWN_CHECKS))

own-checks-eco:
	@$(call own_checks,$(OWN_CHECKS_ECO),$(CHECK_ECO))

own-checks-eco2:
	@$(call own_checks,$(OWN_CHECKS_ECO2),$(CHECK_ECO2))

# flat timing of the top with the four slices, one session for each mode and corner
# Sign-off times with the platform's copy of the cell library, which is an older revision than the kit's, so we
# take the same copy to keep the flat figures comparable with sign-off's.
CHECK_FLAT ?= $(CHECK_BUILD)/flat
CHECK_FUNC_SDC ?= constraints/vpu_top_func.sdc
CHECK_SHIFT_SDC ?= constraints/vpu_top_shift.sdc
CHECK_SLOW_LIBS := $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
CHECK_FAST_LIBS := $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
CHECK_FLAT_INPUTS := $(CHECK_TOP_DEF) $(CHECK_SLICE_DEF) $(CHECK_SLICE_SIGNOFF)/report.json \
                     $(wildcard $(CHECK_TOP_SIGNOFF)/report.json) \
                     $(CHECK_FUNC_SDC) $(CHECK_SHIFT_SDC) constraints/vpu_top.sdc \
                     scripts/flat_timing.py scripts/flat_timing.tcl scripts/extract_top.tcl

$(CHECK_FLAT)/inputs.txt: $(CHECK_FLAT_INPUTS)
	python3 scripts/flat_timing.py run --work $(CHECK_FLAT) --layout-cmd "$(LAYOUT_CMD)" --jobs $(CHECK_JOBS) \
	    --top-def $(CHECK_TOP_DEF) --top-signoff $(CHECK_TOP_SIGNOFF) \
	    --slice-signoff $(CHECK_SLICE_SIGNOFF) --slice-def $(CHECK_SLICE_DEF) \
	    --slice-netlist $(CHECK_SLICE_SIGNOFF)/layout/final.v \
	    $(foreach lef,$(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF),--lef $(lef)) \
	    --rules $(CHECK_PLATFORM)/rcx_patterns.rules \
	    $(foreach lib,$(CHECK_SLOW_LIBS),--slow-lib $(lib)) $(foreach lib,$(CHECK_FAST_LIBS),--fast-lib $(lib)) \
	    --func-sdc $(CHECK_FUNC_SDC) --shift-sdc $(CHECK_SHIFT_SDC)

check-flat-timing: $(CHECK_FLAT)/inputs.txt
	python3 scripts/flat_timing.py judge --work $(CHECK_FLAT)

# clock trees of both levels, from the functional sessions of the flat timing
check-clock-tree: $(CHECK_FLAT)/inputs.txt
	python3 scripts/check_clock_tree.py \
	    --arrivals slow=$(CHECK_FLAT)/func_slow.tsv --arrivals fast=$(CHECK_FLAT)/func_fast.tsv

# plain channels between the slices
check-channels:
	python3 scripts/check_channels.py --def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF)

# the slice's starting utilization, from the floorplan's arithmetic and the placed slice
check-utilization: slice-def
	python3 scripts/check_utilization.py --netlist $(CHECK_SLICE_SYNTH) \
	    --def $(CHECK_SLICE_PLACED) $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)) \
	    --floorplan flow/vpu_slice/floorplan.tcl

# hold buffers against the standard-cell area, at each level
check-hold-share:
	@status=0; \
	echo "vpu_slice:"; \
	python3 flow/vpu_slice/hold_share.py --def $(CHECK_SLICE_DEF) $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)) \
	    || status=1; \
	echo "vpu_top:"; \
	python3 flow/vpu_slice/hold_share.py --def $(CHECK_TOP_DEF) \
	    $(foreach lef,$(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF),--lef $(lef)) || status=1; \
	exit $$status

# approved cells alone in the routed netlist, DEF and database of each level
check-approved:
	@status=0; \
	python3 scripts/check_approved.py --approved build/vpu_slice/cells/approved.txt \
	    $(CHECK_SLICE_NETLIST) $(CHECK_SLICE_DEF) $(CHECK_SLICE_DB) || status=1; \
	python3 scripts/check_approved.py --approved build/vpu_top/cells/approved.txt \
	    $(CHECK_TOP_NETLIST) $(CHECK_TOP_DEF) $(CHECK_TOP_DB) || status=1; \
	exit $$status

# Each corner's timing view carries its own corner's delays. Release 1.0's top views are built only for its own
# hand-off folder, so release 1.0 checks the slice's views, and release 1.1 the slice's and the hand-off's.
CHECK_VIEWS ?= build/vpu_slice/views/vpu_slice

check-views:
	python3 scripts/check_views.py $(CHECK_VIEWS)

# the stricter antenna deck on the merged GDS of the top, the slices and the SRAMs (flow/antenna/rules.mk)
# A ratio of up to 220 on a metal rule may stand; the table names the cell and the top's net of each gate it marks.
CHECK_ANTENNA_GDS ?= build/vpu_top/eco2/final/vpu_top.gds
CHECK_ANTENNA ?= $(CHECK_BUILD)/antenna_deck

check-antenna-deck: $(ANTENNA_DECK)
	$(call antenna_deck_run,$(CHECK_ANTENNA_GDS),$(CHECK_ANTENNA))
	python3 scripts/check_antenna_deck.py $(call antenna_deck_judge,$(CHECK_ANTENNA),$(CHECK_TOP_DEF),$(CHECK_SLICE_DEF))

# the judge on hand-written reports: a ratio that may stand passes, one over it fails, and a log that ends early
# stops it (exit 2)
ANTENNA_DECK_CASES := tests/cases/antenna_deck

check-antenna-deck-cases:
	@failed=""; \
	expect() { echo "=== $$2 $$3, exit $$1 expected"; python3 scripts/check_antenna_deck.py \
	    --report $(ANTENNA_DECK_CASES)_$$2.lyrdb --log $(ANTENNA_DECK_CASES)_$$3.log; status=$$?; \
	    [ $$status -eq $$1 ] || failed="$$failed $$2/$$3"; }; \
	expect 0 standing finished; \
	expect 1 over finished; \
	expect 2 standing unfinished; \
	if [ -n "$$failed" ]; then echo "antenna deck cases that ended otherwise:$$failed"; exit 1; fi; \
	echo "every antenna deck case ended as expected"

# static IR drop shared between the levels
CHECK_IR_FED ?= $(CHECK_BUILD)/slice_ir_fed
CHECK_IR_FED_CONFIG ?= $(CHECK_BUILD)/vpu_slice_fed.toml

check-ir-split:
	python3 scripts/check_ir_split.py --slice $(CHECK_SLICE_SIGNOFF)/report.json --slice-def $(CHECK_SLICE_DEF) \
	    --top $(CHECK_TOP_SIGNOFF)/report.json --top-def $(CHECK_TOP_DEF) \
	    $(if $(wildcard $(CHECK_IR_FED)/report.json),--slice-fed $(CHECK_IR_FED)/report.json)

# The slice's own run feeds its TopMetal1 straps along their whole length, while the top feeds them only where its
# TopMetal2 straps cross. This run of the slice's power and drop takes those crossings as its only feed points.
slice-ir-fed:
	mkdir -p $(dir $(CHECK_IR_FED_CONFIG))
	python3 scripts/slice_ir_sources.py --top-def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF) \
	    --config $(CHECK_SLICE_CONFIG) --out $(CHECK_IR_FED_CONFIG)
	signoff run $(CHECK_IR_FED_CONFIG) --only power,ir -j $(CHECK_JOBS) --out $(CHECK_IR_FED)

# The top's own run feeds its TopMetal2 straps along their whole length. This run feeds each strap only at its two
# ends, which is the least that the chip may provide (see the integration notes, section Physical).
CHECK_IR_ENDS ?= $(CHECK_BUILD)/top_ir_ends
CHECK_IR_ENDS_CONFIG ?= $(CHECK_BUILD)/vpu_top_ends.toml

top-ir-ends:
	mkdir -p $(dir $(CHECK_IR_ENDS_CONFIG))
	python3 scripts/top_ir_ends.py --def $(CHECK_TOP_DEF) --config $(CHECK_TOP_CONFIG) --out $(CHECK_IR_ENDS_CONFIG)
	signoff run $(CHECK_IR_ENDS_CONFIG) --only power,ir -j $(CHECK_JOBS) --out $(CHECK_IR_ENDS)

# each check on its bad input from tests/cases, where every one must fail
# Several cases pair a bad input with files of the built layout. Those files must exist first, or such a case would
# fail for want of them, and a check that no longer sees its fault would go unnoticed.
CHECK_CASE_INPUTS := $(CHECK_SLICE_SYNTH) $(CHECK_SLICE_PLACED) $(CHECK_SLICE_LEF) $(CHECK_SLICE_DEF) \
    $(CHECK_SLICE_SIGNOFF)/report.json $(CHECK_TOP_DEF) build/vpu_slice/cells/approved.txt

own-checks-cases: slice-def
	@missing=""; \
	for input in $(CHECK_CASE_INPUTS); do test -s $$input || missing="$$missing $$input"; done; \
	if [ -n "$$missing" ]; then echo "own check cases cannot run without:$$missing"; exit 1; fi
	@failed=""; \
	expect_fail() { name=$$1; echo "=== $$name"; shift; if "$$@"; then failed="$$failed '$$name'"; fi; }; \
	expect_fail "flat timing, u_slice0 clocked late" $(CHECK_MAKE) check-flat-timing \
	    CHECK_FLAT=$(CHECK_BUILD)/flat_late_slice CHECK_FUNC_SDC=tests/cases/vpu_top_func_late_slice.sdc; \
	expect_fail "clock tree, u_slice0 clocked late" $(CHECK_MAKE) check-clock-tree \
	    CHECK_FLAT=$(CHECK_BUILD)/flat_late_slice CHECK_FUNC_SDC=tests/cases/vpu_top_func_late_slice.sdc; \
	expect_fail "clock tree, hand-made arrivals" python3 scripts/check_clock_tree.py \
	    --arrivals slow=tests/cases/clock_arrivals_late_slice.tsv; \
	expect_fail "channels" python3 scripts/check_channels.py --def tests/cases/vpu_top_wide_channel.def \
	    --lef $(CHECK_SLICE_LEF); \
	expect_fail "utilization, loose floorplan" python3 scripts/check_utilization.py \
	    --netlist $(CHECK_SLICE_SYNTH) --def $(CHECK_SLICE_PLACED) \
	    $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)) --floorplan tests/cases/vpu_slice_loose_floorplan.tcl; \
	expect_fail "utilization, sparse placement" python3 scripts/check_utilization.py \
	    --netlist $(CHECK_SLICE_SYNTH) --def tests/cases/vpu_slice_bad_floorplan.def \
	    $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)) --floorplan flow/vpu_slice/floorplan.tcl; \
	expect_fail "hold share" python3 flow/vpu_slice/hold_share.py --def tests/cases/hold_heavy.def \
	    $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)); \
	expect_fail "approved cells, netlist with unapproved cells" $(CHECK_MAKE) check-approved \
	    CHECK_SLICE_NETLIST=tests/cases/unapproved_cells.v; \
	expect_fail "IR split" python3 scripts/check_ir_split.py --slice tests/cases/ir_report_high.json \
	    --top tests/cases/ir_report_high.json; \
	expect_fail "strap ends, upright straps" python3 scripts/top_ir_ends.py \
	    --def tests/cases/vpu_top_upright_straps.def --config signoff/vpu_top.toml --out $(CHECK_BUILD)/bad_ends.toml; \
	expect_fail "layout table, pin off the edge" python3 scripts/integration_layout.py \
	    --def tests/cases/vpu_top_pin_inside.def --run case --out $(CHECK_BUILD)/bad_layout.rst; \
	expect_fail "views, fast view with the slow clock-to-output" python3 scripts/check_views.py tests/cases/views_mixed; \
	expect_fail "size table, stray buffer" python3 scripts/size_table.py --level vpu_slice tests/cases/size_table_stray.v \
	    tests/cases/size_table_stray.def --lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef; \
	if [ -n "$$failed" ]; then echo "passed on a bad input:$$failed"; exit 1; fi; \
	echo "every own check failed on its bad input"
