# Release 1.4: per-slice injection carried into the routed tops of releases 1.2 and 1.3 by a functional ECO
#
# The patched RTL (eco/rules.mk) is synthesized once with release 1.0's script, constraints, approved list and slice
# views, as the released netlist was. flow/inject/stage.mk then runs the same ECO on each routed top.

INJECT_BUILD := $(abspath $(BUILD)/eco)
INJECT_NETLIST := $(INJECT_BUILD)/synth/vpu_top.v
INJECT_RTL = $(wildcard $(subst rtl/,$(ECO_SRC)/rtl/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vpu_top.json"))["files"]))')))

.PHONY: inject-synth inject-cell-diff

inject-synth: $(INJECT_NETLIST)

$(INJECT_BUILD)/stamps/synth: $(ECO_SRC)/applied $(TOP_BUILD)/cells/approved.mk FORCE
	@$(call top_stamp,$(ECO_SRC)/applied $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_BUILD)/cells/approved.tcl $(TOP_SLICE_FILES))

$(INJECT_NETLIST): $(INJECT_BUILD)/stamps/synth
	mkdir -p $(INJECT_BUILD)
	DESIGN_NAME=vpu_top SYNTH_OUT=$(INJECT_BUILD)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_LEFS="$(TOP_LEFS)" APPROVED_TCL=$(TOP_BUILD)/cells/approved.tcl \
	SYNTH_RTL="$(INJECT_RTL)" SYNTH_INCLUDE_DIRS="" SYNTH_BLACKBOXES="vpu_slice" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_CMD) > $(INJECT_BUILD)/synth.log 2>&1 || (tail -20 $(INJECT_BUILD)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(INJECT_BUILD)/synth/results.rpt

# cells of the patched netlist against release 1.0's, by master
inject-cell-diff: $(INJECT_NETLIST) $(TOP_NETLIST)
	python3 flow/inject/cell_diff.py --old $(TOP_NETLIST) --new $(INJECT_NETLIST) --out $(INJECT_BUILD)/cell_diff.txt
	cat $(INJECT_BUILD)/cell_diff.txt

# --- the ECO on both routed tops -------------------------------------------------------------------------------------

include flow/inject/settings.mk

inject_OUT := $(TOP_BUILD)/inject
inject_DEF := $(TOP_BUILD)/eco2/final/vpu_top.def
inject_NETLIST := $(TOP_BUILD)/eco2/final/vpu_top.v
inject_SDC := $(TOP_SDC)
inject_VIEWS := $(abspath $(SLICE_ANTENNA_VIEWS))
inject_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/vpu_top/inject
inject_ORFS = $(TOP_ECO2_ORFS)
inject_SLICE_GDS := $(TOP_ECO_SLICE_GDS)

inject_160_OUT := $(TOP160_BUILD)/inject
inject_160_DEF := $(TOP160_FINAL)/vpu_top.def
inject_160_NETLIST := $(TOP160_FINAL)/vpu_top.v
inject_160_SDC := $(TOP160_SDC)
inject_160_VIEWS := $(TOP160_SLICE_VIEWS)
inject_160_RESULTS := $(TOP160_BUILD)/orfs/results/ihp-sg13g2/vpu_top/inject_160
inject_160_ORFS = $(TOP160_ORFS)
inject_160_SLICE_GDS := $(TOP160_SLICE_GDS)

include flow/inject/stage.mk
$(eval $(call inject_stage,inject))
$(eval $(call inject_stage,inject_160))

# the frozen check's exceptions in each ECO configuration against the ECO's cell table, and the check on its cases
.PHONY: inject-except check-inject-except check-inject-except-cases

inject-except: $(inject_OUT)/final/vpu_top.def $(inject_160_OUT)/final/vpu_top.def
	python3 flow/inject/frozen_except.py --table $(inject_OUT)/final/cells.tsv --config signoff/vpu_top_inject.toml --write
	python3 flow/inject/frozen_except.py --table $(inject_160_OUT)/final/cells.tsv --config signoff/vpu_top_160_inject.toml --write

check-inject-except:
	python3 flow/inject/frozen_except.py --table $(inject_OUT)/final/cells.tsv --config signoff/vpu_top_inject.toml
	python3 flow/inject/frozen_except.py --table $(inject_160_OUT)/final/cells.tsv --config signoff/vpu_top_160_inject.toml

# The case's configuration lists one removed gate too few, so the check must fail on it and pass on the fixed copy.
check-inject-except-cases:
	mkdir -p $(BUILD)/ci
	if python3 flow/inject/frozen_except.py --table tests/cases/inject_cells.tsv --config tests/cases/inject_except_short.toml; \
	    then echo "the exceptions check passed a configuration that lacks a removed gate"; exit 1; fi
	cp tests/cases/inject_except_short.toml $(BUILD)/ci/inject_except.toml
	python3 flow/inject/frozen_except.py --table tests/cases/inject_cells.tsv --config $(BUILD)/ci/inject_except.toml --write
	python3 flow/inject/frozen_except.py --table tests/cases/inject_cells.tsv --config $(BUILD)/ci/inject_except.toml
include flow/inject/handoff.mk
