# Own checks of the targets that the sign-off command does not measure, included by the top Makefile

CHECK_BUILD := build/checks
CHECK_JOBS ?= 3
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_CELL_LEFS := $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
                   $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sg13g2_sram/lef/$(sram).lef)
CHECK_SLICE_LEF := build/vpu_slice/views/vpu_slice.lef

CHECK_SLICE_DEF := build/vpu_slice/final/vpu_slice.def
CHECK_SLICE_SIGNOFF ?= build/vpu_slice/signoff
CHECK_TOP_DEF ?= build/vpu_top/final/vpu_top.def
CHECK_TOP_SIGNOFF ?= build/vpu_top/signoff

OWN_CHECKS := check-flat-timing check-clock-tree check-channels check-utilization check-hold-share check-ir-split

.PHONY: own-checks own-checks-cases slice-ir-fed top-ir-ends $(OWN_CHECKS)

# every own check, each one run even when an earlier one fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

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
	python3 scripts/check_utilization.py --netlist build/vpu_slice/synth/vpu_slice.v \
	    --def build/vpu_slice/placed/vpu_slice.def $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)) \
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
	    --config signoff/vpu_slice.toml --out $(CHECK_IR_FED_CONFIG)
	signoff run $(CHECK_IR_FED_CONFIG) --only power,ir -j $(CHECK_JOBS) --out $(CHECK_IR_FED)

# The top's own run feeds its TopMetal2 straps along their whole length. This run feeds each strap only at its two
# ends, which is the least that the chip may provide (see the integration notes, section Physical).
CHECK_IR_ENDS ?= $(CHECK_BUILD)/top_ir_ends
CHECK_IR_ENDS_CONFIG ?= $(CHECK_BUILD)/vpu_top_ends.toml

top-ir-ends:
	mkdir -p $(dir $(CHECK_IR_ENDS_CONFIG))
	python3 scripts/top_ir_ends.py --def $(CHECK_TOP_DEF) --config signoff/vpu_top.toml --out $(CHECK_IR_ENDS_CONFIG)
	signoff run $(CHECK_IR_ENDS_CONFIG) --only power,ir -j $(CHECK_JOBS) --out $(CHECK_IR_ENDS)

# each check on its bad input from tests/cases, where every one must fail
own-checks-cases:
	@failed=""; \
	expect_fail() { echo "=== $$1"; shift; if "$$@"; then failed="$$failed $$1"; fi; }; \
	expect_fail "flat timing, u_slice0 clocked late" $(CHECK_MAKE) check-flat-timing \
	    CHECK_FLAT=$(CHECK_BUILD)/flat_late_slice CHECK_FUNC_SDC=tests/cases/vpu_top_func_late_slice.sdc; \
	expect_fail "clock tree, u_slice0 clocked late" $(CHECK_MAKE) check-clock-tree \
	    CHECK_FLAT=$(CHECK_BUILD)/flat_late_slice CHECK_FUNC_SDC=tests/cases/vpu_top_func_late_slice.sdc; \
	expect_fail "clock tree, hand-made arrivals" python3 scripts/check_clock_tree.py \
	    --arrivals slow=tests/cases/clock_arrivals_late_slice.tsv; \
	expect_fail "channels" python3 scripts/check_channels.py --def tests/cases/vpu_top_wide_channel.def \
	    --lef $(CHECK_SLICE_LEF); \
	expect_fail "utilization, loose floorplan" python3 scripts/check_utilization.py \
	    --netlist build/vpu_slice/synth/vpu_slice.v --def build/vpu_slice/placed/vpu_slice.def \
	    $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)) --floorplan tests/cases/vpu_slice_loose_floorplan.tcl; \
	expect_fail "utilization, sparse placement" python3 scripts/check_utilization.py \
	    --netlist build/vpu_slice/synth/vpu_slice.v --def tests/cases/vpu_slice_bad_floorplan.def \
	    $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)) --floorplan flow/vpu_slice/floorplan.tcl; \
	expect_fail "hold share" python3 flow/vpu_slice/hold_share.py --def tests/cases/hold_heavy.def \
	    $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)); \
	expect_fail "IR split" python3 scripts/check_ir_split.py --slice tests/cases/ir_report_high.json \
	    --top tests/cases/ir_report_high.json; \
	expect_fail "strap ends, upright straps" python3 scripts/top_ir_ends.py \
	    --def tests/cases/vpu_top_upright_straps.def --config signoff/vpu_top.toml --out $(CHECK_BUILD)/bad_ends.toml; \
	expect_fail "layout table, pin off the edge" python3 scripts/integration_layout.py \
	    --def tests/cases/vpu_top_pin_inside.def --run case --out $(CHECK_BUILD)/bad_layout.rst; \
	expect_fail "size table, stray buffer" python3 scripts/size_table.py --level vpu_slice tests/cases/size_table_stray.v \
	    tests/cases/size_table_stray.def --lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef; \
	if [ -n "$$failed" ]; then echo "passed on a bad input:$$failed"; exit 1; fi; \
	echo "every own check failed on its bad input"
