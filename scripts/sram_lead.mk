# SRAM clock lead of the 160 MHz grade's slice, included by the top Makefile after flow/vpu_slice/rules.mk

include flow/vpu_slice_160/sram_lead.mk

SRAM_LEAD_DB ?= build/vpu_slice_160/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb
SRAM_LEAD_SDC ?= constraints/vpu_slice_160_func.sdc
SRAM_LEAD_WORK ?= build/checks/sram_lead_160
SRAM_LEAD_SPEF ?=
SRAM_LEAD_CASES := tests/cases/sram_lead

# The functional SDC sources the flow's SDC of the same grade, so both are inputs.
SRAM_LEAD_INPUTS = $(SRAM_LEAD_DB) $(SRAM_LEAD_SDC) $(wildcard $(SRAM_LEAD_SDC:_func.sdc=.sdc)) $(SRAM_LEAD_SPEF) \
    scripts/sram_lead.tcl
SRAM_LEAD_JUDGE = python3 scripts/check_sram_lead.py \
    --window slow='$(SRAM_LEAD_WINDOW_slow)' --window fast='$(SRAM_LEAD_WINDOW_fast)'

.PHONY: check-sram-lead check-sram-lead-cases

# one session a corner
# Without a SPEF each session extracts the routed slice itself and keeps the SPEF beside its table.
$(SRAM_LEAD_WORK)/slow.tsv: SRAM_LEAD_LIBS = $(SLICE_SLOW_LIBS)
$(SRAM_LEAD_WORK)/fast.tsv: SRAM_LEAD_LIBS = $(SLICE_FAST_LIBS)

$(SRAM_LEAD_WORK)/slow.tsv $(SRAM_LEAD_WORK)/fast.tsv: $(SRAM_LEAD_WORK)/%.tsv: $(SRAM_LEAD_INPUTS)
	mkdir -p $(@D)
	SRAM_LEAD_CORNER=$* SRAM_LEAD_LIBS="$(SRAM_LEAD_LIBS)" SRAM_LEAD_DB=$(SRAM_LEAD_DB) SRAM_LEAD_SDC=$(SRAM_LEAD_SDC) \
	SRAM_LEAD_SPEF=$(SRAM_LEAD_SPEF) SRAM_LEAD_SPEF_OUT=$(@D)/$*.spef SRAM_LEAD_OUT=$@ PLATFORM_DIR=$(SLICE_PLATFORM) \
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
