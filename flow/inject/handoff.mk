# Hand-off bundles of release 1.4 on both ECO'd tops, from the released hand-off rules

# sign-off runs of the ECO'd tops, whose parasitics and cell library the SDC files and their read-back take
INJECT_HANDOFF_SIGNOFF ?= build/vpu_top/inject/signoff
INJECT_160_HANDOFF_SIGNOFF ?= build/vpu_top_160/inject/signoff

# The paths are relative to the checkout, so make takes the ECO's outputs as they stand and never starts one of its
# steps.

# release 1.2's top at 140 MHz, with release 1.1's slice and release 1.0's constraints
INJECT_HANDOFF_VARIABLES = TOP_HANDOFF=build/vpu_top/inject/handoff TOP_HANDOFF_LAYOUT=build/vpu_top/inject/final \
    TOP_HANDOFF_DB=build/vpu_top/inject/final/vpu_top.odb \
    TOP_HANDOFF_SLICE_VIEWS=build/vpu_slice/eco/views TOP_HANDOFF_SLICE_LEF=build/vpu_slice/antenna_views/vpu_slice.lef \
    TOP_HANDOFF_SLICE_LAYOUT=build/vpu_slice/eco/final TOP_HANDOFF_SLICE_DB=build/vpu_slice/eco/vpu_slice.odb \
    TOP_HANDOFF_SIGNOFF=$(INJECT_HANDOFF_SIGNOFF)

# release 1.3's top, the 160 MHz grade, with the grade's slice and constraints
INJECT_160_HANDOFF_VARIABLES = \
    $(filter-out TOP_HANDOFF=% TOP_HANDOFF_LAYOUT=% TOP_HANDOFF_DB=% TOP_HANDOFF_SIGNOFF=%,$(TOP160_HANDOFF_VARIABLES)) \
    TOP_HANDOFF=build/vpu_top_160/inject/handoff TOP_HANDOFF_LAYOUT=build/vpu_top_160/inject/final \
    TOP_HANDOFF_DB=build/vpu_top_160/inject/final/vpu_top.odb TOP_HANDOFF_SIGNOFF=$(INJECT_160_HANDOFF_SIGNOFF)

# The SDC files need a sign-off run of the present DEF, so a bundle stops early without one.
inject_signoff_run = test -s $(1)/report.json || { echo "no sign-off run in $(1): run sign-off on the ECO'd top \
    first, or name a run of the same DEF with $(2)=FOLDER"; exit 1; }

.PHONY: handoff-inject handoff-160-inject inject-sdc-readback inject-160-sdc-readback lef-compare-inject \
    lef-compare-inject-160

handoff-inject:
	@$(call inject_signoff_run,$(INJECT_HANDOFF_SIGNOFF),INJECT_HANDOFF_SIGNOFF)
	$(MAKE) --no-print-directory handoff $(INJECT_HANDOFF_VARIABLES)

handoff-160-inject:
	@$(call inject_signoff_run,$(INJECT_160_HANDOFF_SIGNOFF),INJECT_160_HANDOFF_SIGNOFF)
	$(MAKE) --no-print-directory handoff $(INJECT_160_HANDOFF_VARIABLES)

inject-sdc-readback:
	$(MAKE) --no-print-directory top-sdc-readback $(INJECT_HANDOFF_VARIABLES)

inject-160-sdc-readback:
	$(MAKE) --no-print-directory top-sdc-readback $(INJECT_160_HANDOFF_VARIABLES)

# abstracts of the ECO'd tops against the hand-off LEFs of their releases
# The ECO moves no pin, and the abstract blocks each layer over the whole outline, so the shapes must stay equal.
# The antenna figures are listed apart, as make lef-compare lists them.
LEF_TOP_INJECT ?= $(BUILD)/vpu_top/inject/handoff/vpu_top.lef
LEF_TOP_160_INJECT ?= $(BUILD)/vpu_top_160/inject/handoff/vpu_top.lef

lef-compare-inject:
	@echo "=== vpu_top, release 1.2 and release 1.4 at 140 MHz"
	python3 scripts/lef_compare.py --labels 1.2 1.4 $(LEF_TOP_HANDOFF) $(LEF_TOP_INJECT)

lef-compare-inject-160:
	@echo "=== vpu_top, release 1.3 and release 1.4 at 160 MHz"
	python3 scripts/lef_compare.py --labels 1.3 1.4-160 $(LEF_TOP_160) $(LEF_TOP_160_INJECT)
