# SRAM clock lead of the 160 MHz grade's slice, included by the top Makefile after flow/vpu_slice/rules.mk

include flow/vpu_slice_160/sram_lead.mk

SRAM_LEAD_DB ?= build/vpu_slice_160/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb
SRAM_LEAD_DEF ?= build/vpu_slice_160/final/vpu_slice.def
SRAM_LEAD_SDC ?= constraints/vpu_slice_160_func.sdc
SRAM_LEAD_SIGNOFF ?= build/vpu_slice_160/signoff
SRAM_LEAD_WORK ?= build/checks/sram_lead_160
SRAM_LEAD_CASES := tests/cases/sram_lead

# sign-off's parasitics of each corner
# The sign-off run extracts the routed DEF once and scales its capacitance for each corner, so each session reads
# its own corner's file. The DEF is named as that run's report names it, so that its checksum can be looked up.
SRAM_LEAD_SPEF_slow = $(SRAM_LEAD_SIGNOFF)/parasitics/slow_1p08V_125C.spef
SRAM_LEAD_SPEF_fast = $(SRAM_LEAD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
SRAM_LEAD_REPORT = $(SRAM_LEAD_SIGNOFF)/report.json

# The functional SDC sources the flow's SDC of the same grade, so both are inputs.
SRAM_LEAD_INPUTS = $(SRAM_LEAD_DB) $(SRAM_LEAD_DEF) $(SRAM_LEAD_REPORT) $(SRAM_LEAD_SDC) \
    $(wildcard $(SRAM_LEAD_SDC:_func.sdc=.sdc)) scripts/sram_lead.tcl scripts/check_signoff_def.py
SRAM_LEAD_JUDGE = python3 scripts/check_sram_lead.py \
    --window slow='$(SRAM_LEAD_WINDOW_slow)' --window fast='$(SRAM_LEAD_WINDOW_fast)'

.PHONY: check-sram-lead check-sram-lead-cases

# A missing report or SPEF stops the check here. It is never extracted anew, because that would time the slice on
# other parasitics than sign-off's.
$(SRAM_LEAD_REPORT) $(SRAM_LEAD_SPEF_slow) $(SRAM_LEAD_SPEF_fast):
	@echo "FAIL sram lead: $@ is missing; the check reads the parasitics of the slice's sign-off run in $(SRAM_LEAD_SIGNOFF)"
	@exit 1

# one session a corner
$(SRAM_LEAD_WORK)/slow.tsv: SRAM_LEAD_LIBS = $(SLICE_SLOW_LIBS)
$(SRAM_LEAD_WORK)/fast.tsv: SRAM_LEAD_LIBS = $(SLICE_FAST_LIBS)
$(SRAM_LEAD_WORK)/slow.tsv: $(SRAM_LEAD_SPEF_slow)
$(SRAM_LEAD_WORK)/fast.tsv: $(SRAM_LEAD_SPEF_fast)

$(SRAM_LEAD_WORK)/slow.tsv $(SRAM_LEAD_WORK)/fast.tsv: $(SRAM_LEAD_WORK)/%.tsv: $(SRAM_LEAD_INPUTS)
	mkdir -p $(@D)
	python3 scripts/check_signoff_def.py $(SRAM_LEAD_REPORT) $(SRAM_LEAD_DEF)
	SRAM_LEAD_CORNER=$* SRAM_LEAD_LIBS="$(SRAM_LEAD_LIBS)" SRAM_LEAD_DB=$(SRAM_LEAD_DB) SRAM_LEAD_SDC=$(SRAM_LEAD_SDC) \
	SRAM_LEAD_SPEF=$(SRAM_LEAD_SPEF_$*) SRAM_LEAD_OUT=$@ \
	    $(LAYOUT_CMD) scripts/sram_lead.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)

# The database comes first, so that a missing one is named as such.
check-sram-lead: $(SRAM_LEAD_DB) $(SRAM_LEAD_WORK)/slow.tsv $(SRAM_LEAD_WORK)/fast.tsv
	$(SRAM_LEAD_JUDGE) $(SRAM_LEAD_WORK)/slow.tsv $(SRAM_LEAD_WORK)/fast.tsv

# the judge on hand-written tables: each bad one must fail and the good one pass
check-sram-lead-cases:
	@failed=""; \
	expect() { echo "=== $$2, exit $$1 expected"; $(SRAM_LEAD_JUDGE) $(SRAM_LEAD_CASES)_$$2.tsv; status=$$?; \
	    [ $$status -eq $$1 ] || failed="$$failed $$2"; }; \
	expect 0 good; \
	expect 1 slow_short; \
	expect 1 fast_long; \
	expect 1 no_registers; \
	expect 1 no_fast; \
	expect 1 unparsed; \
	if [ -n "$$failed" ]; then echo "SRAM lead cases that ended otherwise:$$failed"; exit 1; fi; \
	echo "every SRAM lead case ended as expected"
