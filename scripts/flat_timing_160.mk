# Flat timing of the 160 MHz grade beyond check-flat-timing, included by the top Makefile after scripts/checks.mk

# scan_en in the capture cycle, one session at the slow corner
# Sign-off's functional mode holds scan_en at 0, so this session takes the flow's constraints, which leave it free,
# and reports its branch to the scan flops apart from its branch to the SRAM enables. The layout comes from the
# same CHECK_* variables as check-flat-timing.
CHECK_CAPTURE ?= $(CHECK_BUILD)/flat_capture
CHECK_CAPTURE_SDC ?= constraints/vpu_top_160.sdc
CHECK_CAPTURE_INPUTS := $(CHECK_TOP_DEF) $(CHECK_SLICE_DEF) $(CHECK_SLICE_SIGNOFF)/report.json \
                        $(wildcard $(CHECK_TOP_SIGNOFF)/report.json) $(CHECK_CAPTURE_SDC) \
                        scripts/flat_capture.py scripts/flat_capture.tcl scripts/flat_timing.py scripts/extract_top.tcl

.PHONY: check-flat-capture

$(CHECK_CAPTURE)/inputs.txt: $(CHECK_CAPTURE_INPUTS)
	python3 scripts/flat_capture.py run --work $(CHECK_CAPTURE) --layout-cmd "$(LAYOUT_CMD)" \
	    --top-def $(CHECK_TOP_DEF) --top-signoff $(CHECK_TOP_SIGNOFF) \
	    --slice-signoff $(CHECK_SLICE_SIGNOFF) --slice-def $(CHECK_SLICE_DEF) \
	    --slice-netlist $(CHECK_SLICE_SIGNOFF)/layout/final.v \
	    $(foreach lef,$(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF),--lef $(lef)) \
	    --rules $(CHECK_PLATFORM)/rcx_patterns.rules \
	    $(foreach lib,$(CHECK_SLOW_LIBS),--slow-lib $(lib)) --sdc $(CHECK_CAPTURE_SDC)

check-flat-capture: $(CHECK_CAPTURE)/inputs.txt
	python3 scripts/flat_capture.py judge --work $(CHECK_CAPTURE)

# the capture session on constraints from tests/cases, where it must fail: scan_en too late, and scan_en cut off
.PHONY: check-flat-capture-cases

check-flat-capture-cases:
	@failed=""; \
	expect_fail() { echo "=== $$1, failure expected"; \
	    if $(CHECK_MAKE) check-flat-capture CHECK_CAPTURE=$(CHECK_BUILD)/flat_capture_$$1 \
	        CHECK_CAPTURE_SDC=tests/cases/vpu_top_capture_$$2.sdc; then failed="$$failed $$1"; fi; }; \
	expect_fail late late_scan_en; \
	expect_fail cut scan_en_cut; \
	if [ -n "$$failed" ]; then echo "capture cases that passed:$$failed"; exit 1; fi; \
	echo "every capture case failed as expected"
