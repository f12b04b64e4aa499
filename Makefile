# regen-vpu build

SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := build
JOBS ?= 6

# The layout-versus-schematic extraction crashed (exit -11) in a shell with no HOME, so give it one.
export HOME := $(or $(HOME),/tmp)

include tools/tools.mk
include flow/vpu_slice/rules.mk
include flow/vpu_slice_160/rules.mk
include flow/vpu_slice_compact/rules.mk
include flow/vpu_top/rules.mk
include flow/vpu_top_160/rules.mk
include flow/eco/rules.mk
include eco/rules.mk
include flow/antenna/rules.mk
include flow/inject/rules.mk
include flow/vpu_top_compact/rules.mk
include flow/vpu_top_compact/antenna.mk
include flow/vpu_top_compact/handoff.mk
include flow/spare/rules.mk
include flow/spare/handoff.mk
include flow/metal/rules.mk
include flow/metal/bench.mk
include flow/metal/handoff.mk
include flow/spare2/rules.mk
include flow/spare2/bench.mk
include flow/antenna/pin_case.mk
include scripts/antenna.mk
include scripts/scan.mk
include scripts/checks.mk
include scripts/sram_lead.mk
include scripts/port_flops.mk
include scripts/flat_timing_160.mk
include scripts/floorplan_compare.mk
include scripts/checks_160.mk
include scripts/checks_inject.mk
include scripts/checks_compact.mk
include scripts/checks_spare.mk
include scripts/spare_cases.mk
include scripts/checks_metal.mk
include scripts/mask_diff.mk
include flow/spare2/handoff.mk
include flow/spare2/checks.mk
include flow/vpu_top_160_mended/rules.mk

.PHONY: help bench bench-rules bench-rules-spare2 bench-rules-cases mutants model model-test ci signoff handoff reset-x \
        layout-table size-table size-table-cases lef-compare lef-compare-cases

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     testbench on the RTL at both levels"
	@echo "make bench-rules  the testbench with the internal rules bound, on the RTL"
	@echo "make bench-rules-cases  each internal rule failing on its own bad input"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# testbench and sign-off groups that need only the sources
bench:
	signoff run signoff/vpu_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	signoff run signoff/vpu_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench_slice

mutants:
	signoff run signoff/vpu_top.toml --only mutants -j $(JOBS) --out $(BUILD)/signoff/mutants_top

model:
	$(MAKE) -C model/murphi

# four-state test: no control output of the top is unknown once both resets have acted
RESET_X := $(BUILD)/reset_x
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref

reset-x:
	mkdir -p $(RESET_X)
	{ echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "-Itb"; \
	  for model in 1P_256x32_c2_bm_bist 2P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do \
	    echo "$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_$$model.v"; done; \
	  python3 -c 'import glob, json; [print(path) for entry in json.load(open("designs/vpu_top.json"))["files"] for path in sorted(glob.glob(entry))]'; \
	  echo "tb/vpu_reset_x_tb.sv"; } > $(RESET_X)/files.f
	$(call SIM_RTL,vpu_reset_x_tb) $(RESET_X)/files.f +period_ns=7.142 > $(RESET_X)/run.log 2>&1 || { tail -n 20 $(RESET_X)/run.log; exit 1; }
	grep '^RESET-X' $(RESET_X)/run.log
	grep -q '^RESET-X PASS' $(RESET_X)/run.log

# the bench's twelve runs on the RTL with the internal rules of tb/vpu_rules_*.sv bound into it
# The sign-off command's bench may not reach inside the design, so the bound rules run here, in the simulator, on
# the RTL alone. Each run must end with BENCH PASS, and the simulator fails a run on any assertion. RULES_DESIGN
# names the design whose RTL, bench and runs are taken (make bench-rules-spare2 for release 1.8's patched sources).
RULES := $(BUILD)/rules
RULES_DESIGN ?= designs/vpu_top.json
RULES_BENCH := tb/vpu_rules_pkg.sv tb/vpu_rules_slice.sv tb/vpu_rules_top.sv

# file list: kit models, the design's RTL with the path prefix rtl/ replaced by $(1), its bench, then the rules
define rules_files
{ echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
  echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
  for model in 1P_256x32_c2_bm_bist 2P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do \
    echo "$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_$$model.v"; done; \
  python3 -c 'import glob, json, sys; design = json.load(open(sys.argv[1])); \
    [print("-I" + path) for path in design["bench"]["inc"]]; \
    [print(path.replace("rtl/", sys.argv[2], 1)) for entry in design["files"] for path in sorted(glob.glob(entry))]; \
    [print(path) for path in design["bench"]["files"]]' $(RULES_DESIGN) $(1); \
  for file in $(RULES_BENCH); do echo $$file; done; }
endef

bench-rules:
	mkdir -p $(RULES)
	$(call rules_files,rtl/) > $(RULES)/files.f
	python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(RULES_DESIGN) > $(RULES)/runs.txt
	@failed=0; count=0; \
	while read -r run; do \
	  count=$$((count + 1)); log=$(RULES)/run_$$count.log; \
	  if $(call SIM_RTL,vpu_tb) $(RULES)/files.f $$run +period_ns=7.142 > $$log 2>&1 && \
	     [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run: $$(grep -m 1 -E 'Error|ERROR|FAIL|failed' $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(RULES)/runs.txt; \
	if [ $$count -ne 12 ]; then echo "expected 12 runs, found $$count"; exit 1; fi; \
	echo "bench with bound rules: $$((count - failed)) of $$count runs pass"; \
	[ $$failed -eq 0 ]

bench-rules-spare2: $(SPARE2_SRC)/applied
	$(MAKE) --no-print-directory bench-rules RULES_DESIGN=designs/vpu_top_spare2.json RULES=$(BUILD)/rules_spare2

# the result FIFO, coefficient queue, block limit and slice verdict rules, each on its own bad input
# A case is a sed script in tests/cases/ that must change exactly one line of a copy of the RTL file named here,
# and one short run of the bench on that copy, with the rules bound, must print the rule's own error.
RULES_CASES_DIR := $(BUILD)/rules_cases
RULES_CASES := fifo_overflow fifo_verdict queue_underflow block_limit slice_verdict

rules_case_file.fifo_overflow := rtl/top/vpu_result_fifo.sv
rules_case_run.fifo_overflow := +test=backpressure
rules_case_error.fifo_overflow := result beat written into a full bank
rules_case_file.fifo_verdict := rtl/top/vpu_result_fifo.sv
rules_case_run.fifo_verdict := +test=workload
rules_case_error.fifo_verdict := verdict reached the result FIFO with no block awaiting it
rules_case_file.queue_underflow := rtl/top/vpu_coef_tables.sv
rules_case_run.queue_underflow := +test=workload
rules_case_error.queue_underflow := coefficient queue popped while empty
rules_case_file.block_limit := rtl/top/vpu_distributor.sv
rules_case_run.block_limit := +test=rollback
rules_case_error.block_limit := new block started with two blocks unreleased
rules_case_file.slice_verdict := rtl/top/vpu_slice_port.sv
rules_case_run.slice_verdict := +test=rollback
rules_case_error.slice_verdict := verdict reached the slice while its memories were

bench-rules-cases: $(addprefix $(RULES_CASES_DIR)/,$(addsuffix /verdict,$(RULES_CASES)))
	@cat $^
	@fired=$$(cat $^ | grep -c '^fires'); \
	echo "$$fired of $(words $(RULES_CASES)) rules fire on their bad input"; \
	[ $$fired -eq $(words $(RULES_CASES)) ]

$(RULES_CASES_DIR)/%/verdict: tests/cases/rules_%.sed FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	sed -i -f $< $(@D)/$(rules_case_file.$*)
	changed=$$(diff $(rules_case_file.$*) $(@D)/$(rules_case_file.$*) | grep -c '^>'); \
	[ $$changed -eq 1 ] || { echo "case $* changed $$changed lines of $(rules_case_file.$*)"; exit 1; }
	@$(call rules_files,$(@D)/rtl/) > $(@D)/files.f
	@$(call SIM_RTL,vpu_tb) $(@D)/files.f $(rules_case_run.$*) +period_ns=7.142 > $(@D)/run.log 2>&1; \
	if grep -q -F "$(rules_case_error.$*)" $(@D)/run.log; then \
	  echo "fires     $* ($(rules_case_run.$*)): $$(grep -m 1 -F '$(rules_case_error.$*)' $(@D)/run.log)" > $@; \
	else \
	  echo "SILENT    $* ($(rules_case_run.$*)): last line '$$(tail -n 1 $(@D)/run.log)'" > $@; \
	fi

model-test:
	python3 -m pytest -q tests/test_model.py

# checks that run on every landing
ci:
	bash scripts/ci.sh

# every level from a clean checkout to GDS: the base layouts of releases 1.0 (140 MHz), 1.3 (160 MHz), 1.5 (compact)
# and 1.6 (spare base), and release 1.8's two tops laid out again from the mended RTL, the spare base's at 140 MHz and
# the grade's at 160 MHz, then the sign-off command on each layout, the scan shift simulation, the project's own
# checks and, from release 1.3 on, the release bars. Release 1.8 gets its hand-off bundles, and releases 1.3, 1.5 and
# 1.6 get theirs because its comparisons read them. The ECO stages of releases 1.1, 1.2, 1.4 and 1.7 stay in the tree
# and are not run here (see the README).
# Release 1.0's slice and top are laid out first, because the grade and the derivative start from their netlists, and
# the patched tops are synthesized then too. Then the 140 MHz base, the grade and the derivative go side by side,
# each as one step at a time in the order listed, and make keeps going after a failed step with every step that does
# not need it. The target fails if any step failed. RECORD=--record writes the main figures into runs/signoff.csv.
RECORD ?=
STEP_MAKE = $(MAKE) -j1
SIGNOFF_STEPS := signoff-layout-slice signoff-layout-top signoff-run-slice signoff-run-top signoff-scan signoff-checks
SIGNOFF_STEPS_160 := signoff-layout-slice-160 signoff-layout-top-160 signoff-run-slice-160 signoff-run-top-160 \
    signoff-handoff-160 signoff-scan-160 signoff-checks-160 signoff-release-160 signoff-layout-top-160-mended \
    signoff-run-top-160-mended signoff-handoff-160-mended signoff-scan-160-mended signoff-checks-160-mended \
    signoff-release-160-mended
SIGNOFF_STEPS_COMPACT := signoff-layout-slice-compact signoff-layout-top-compact signoff-run-slice-compact \
    signoff-run-top-compact signoff-handoff-compact signoff-scan-compact signoff-checks-compact signoff-release-compact \
    signoff-layout-slice-spare signoff-layout-top-spare signoff-run-slice-spare signoff-run-top-spare \
    signoff-handoff-spare signoff-scan-spare signoff-checks-spare signoff-release-spare \
    signoff-layout-top-spare2 signoff-run-top-spare2 signoff-handoff-spare2 signoff-scan-spare2 signoff-checks-spare2 \
    signoff-release-spare2
.PHONY: signoff-prepare signoff-steps signoff-steps-160 signoff-steps-compact $(SIGNOFF_STEPS) $(SIGNOFF_STEPS_160) \
    $(SIGNOFF_STEPS_COMPACT)

signoff:
	$(STEP_MAKE) --keep-going signoff-prepare
	$(MAKE) -j3 --keep-going signoff-steps signoff-steps-160 signoff-steps-compact

# What the sides read is built before they part: release 1.0's layouts, its placed slice, the stricter antenna deck
# and the patched tops' netlists of releases 1.4 and 1.8.
signoff-prepare: signoff-layout-slice signoff-layout-top
	$(STEP_MAKE) --stop slice-def $(ANTENNA_DECK) inject-synth spare2-synth

.NOTPARALLEL: signoff-prepare signoff-steps signoff-steps-160 signoff-steps-compact
signoff-steps: $(SIGNOFF_STEPS)
signoff-steps-160: $(SIGNOFF_STEPS_160)
signoff-steps-compact: $(SIGNOFF_STEPS_COMPACT)

# Some rules look for the other level's files when make reads them, so each layout step is a make of its own. These
# makes stop at their first error, so that no later stage of the flow runs on what an earlier run left behind.
signoff-layout-slice:
	$(STEP_MAKE) --stop slice-gds slice-abstract

signoff-layout-top: signoff-layout-slice
	$(STEP_MAKE) --stop top-gds

# The top's runs read the slice's report of the same release, so the slice runs first. A failed slice run still
# leaves its report, and the top's run goes ahead.
signoff-run-slice: signoff-layout-slice
	signoff run signoff/vpu_slice.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_slice/signoff

signoff-run-top: signoff-layout-top
	signoff run signoff/vpu_top.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_top/signoff

signoff-scan: signoff-layout-top
	$(STEP_MAKE) slice-scan-shift top-scan-shift

signoff-checks: signoff-layout-top
	$(STEP_MAKE) own-checks

# the 160 MHz grade, which names none of the steps above, so that its side never starts a make of theirs
signoff-layout-slice-160:
	$(STEP_MAKE) --stop slice160-gds slice160-abstract slice160-def

signoff-layout-top-160: signoff-layout-slice-160
	$(STEP_MAKE) --stop top160-gds

signoff-run-slice-160: signoff-layout-slice-160
	signoff run signoff/vpu_slice_160.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_slice_160/signoff

signoff-run-top-160: signoff-layout-top-160
	signoff run signoff/vpu_top_160.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_top_160/signoff

signoff-scan-160: signoff-layout-top-160
	$(STEP_MAKE) slice160-scan-shift top160-scan-shift

signoff-checks-160: signoff-layout-top-160
	$(STEP_MAKE) own-checks-160

# The bundle of release 1.3 is built because release 1.8's comparison reads its abstract.
signoff-handoff-160: signoff-layout-top-160
	$(STEP_MAKE) --stop handoff-160

# the release bars on both levels of the grade, each in a folder of its own
signoff-release-160: signoff-run-slice-160
	status=0; \
	signoff run signoff/vpu_slice_160.toml --release -j $(JOBS) --out $(BUILD)/vpu_slice_160/signoff_release || status=1; \
	signoff run signoff/vpu_top_160.toml --release -j $(JOBS) --out $(BUILD)/vpu_top_160/signoff_release || status=1; \
	exit $$status

# release 1.8 at the grade, after release 1.3 on the same side, since its pins, frozen comparison and LEF comparison
# read release 1.3's layout and bundle
signoff-layout-top-160-mended: signoff-layout-top-160
	$(STEP_MAKE) --stop top160-def top160-mended-gds

signoff-run-top-160-mended: signoff-layout-top-160-mended signoff-run-slice-160
	signoff run signoff/vpu_top_160_mended.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_top_160_mended/signoff

signoff-handoff-160-mended: signoff-run-top-160-mended signoff-handoff-160
	$(STEP_MAKE) --stop handoff-160-mended
	$(STEP_MAKE) --stop top160-mended-sdc-readback
	$(STEP_MAKE) --stop lef-compare-160-mended

signoff-scan-160-mended: signoff-layout-top-160-mended
	$(STEP_MAKE) top160-mended-scan-shift

signoff-checks-160-mended: signoff-run-top-160-mended
	$(STEP_MAKE) own-checks-160-mended

signoff-release-160-mended: signoff-run-top-160-mended
	signoff run signoff/vpu_top_160_mended.toml --release -j $(JOBS) --out $(BUILD)/vpu_top_160_mended/signoff_release

# the compact derivative (release 1.5), which names none of the steps of the other sides
signoff-layout-slice-compact:
	$(STEP_MAKE) --stop slice-compact-gds slice-compact-abstract slice-compact-def

signoff-layout-top-compact: signoff-layout-slice-compact
	$(STEP_MAKE) --stop top-compact-gds

signoff-run-slice-compact: signoff-layout-slice-compact
	signoff run signoff/vpu_slice_compact.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_slice_compact/signoff

signoff-run-top-compact: signoff-layout-top-compact signoff-run-slice-compact
	signoff run signoff/vpu_top_compact.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_top_compact/signoff

signoff-handoff-compact: signoff-run-top-compact
	$(STEP_MAKE) --stop handoff-compact
	$(STEP_MAKE) --stop top-compact-sdc-readback

signoff-scan-compact: signoff-layout-top-compact
	$(STEP_MAKE) slice-compact-scan-shift top-compact-scan-shift

signoff-checks-compact: signoff-run-top-compact
	$(STEP_MAKE) own-checks-compact

signoff-release-compact: signoff-run-top-compact
	@status=0; \
	signoff run signoff/vpu_slice_compact.toml --release -j $(JOBS) --out $(BUILD)/vpu_slice_compact/signoff_release || status=1; \
	signoff run signoff/vpu_top_compact.toml --release -j $(JOBS) --out $(BUILD)/vpu_top_compact/signoff_release || status=1; \
	exit $$status

# the spare base (release 1.6), after the compact derivative on the same side, since its frozen comparison and its
# LEF comparison read release 1.5's layouts and hand-off
signoff-layout-slice-spare:
	$(STEP_MAKE) --stop slice-spare-gds slice-spare-abstract slice-spare-def

signoff-layout-top-spare: signoff-layout-slice-spare
	$(STEP_MAKE) --stop top-spare-gds

signoff-run-slice-spare: signoff-layout-slice-spare signoff-layout-slice-compact
	signoff run signoff/vpu_slice_spare.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_slice_spare/signoff

signoff-run-top-spare: signoff-layout-top-spare signoff-run-slice-spare signoff-layout-top-compact
	signoff run signoff/vpu_top_spare.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_top_spare/signoff

signoff-handoff-spare: signoff-run-top-spare signoff-handoff-compact
	$(STEP_MAKE) --stop handoff-spare
	$(STEP_MAKE) --stop top-spare-sdc-readback
	$(STEP_MAKE) --stop lef-compare-spare

signoff-scan-spare: signoff-handoff-spare
	$(STEP_MAKE) slice-spare-scan-shift top-spare-scan-shift

signoff-checks-spare: signoff-run-top-spare
	$(STEP_MAKE) own-checks-spare

signoff-release-spare: signoff-run-top-spare
	@status=0; \
	signoff run signoff/vpu_slice_spare.toml --release -j $(JOBS) --out $(BUILD)/vpu_slice_spare/signoff_release || status=1; \
	signoff run signoff/vpu_top_spare.toml --release -j $(JOBS) --out $(BUILD)/vpu_top_spare/signoff_release || status=1; \
	exit $$status

# release 1.8, the spare base's top laid out again from the mended RTL on release 1.6's spare slice, after release 1.6
# on the same side, since its frozen comparison, LEF comparison and sign-off run read release 1.6's layouts, hand-off
# and slice run
signoff-layout-top-spare2: signoff-layout-slice-spare
	$(STEP_MAKE) --stop top-spare-def top-spare2-gds

signoff-run-top-spare2: signoff-layout-top-spare2 signoff-run-slice-spare signoff-layout-top-spare
	signoff run signoff/vpu_top_spare2.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_top_spare2/signoff

signoff-handoff-spare2: signoff-run-top-spare2 signoff-handoff-spare
	$(STEP_MAKE) --stop handoff-spare2
	$(STEP_MAKE) --stop top-spare2-sdc-readback
	$(STEP_MAKE) --stop lef-compare-spare2

signoff-scan-spare2: signoff-handoff-spare2
	$(STEP_MAKE) top-spare2-scan-shift

signoff-checks-spare2: signoff-run-top-spare2
	$(STEP_MAKE) own-checks-spare2 spare2-bench-base spare2-mutants

signoff-release-spare2: signoff-run-top-spare2
	signoff run signoff/vpu_top_spare2.toml --release -j $(JOBS) --out $(BUILD)/vpu_top_spare2/signoff_release

# everything that chip integration takes, in one folder with its manifest and checksums
handoff: $(TOP_HANDOFF)/MANIFEST.txt

# generated tables of the documents, each written from the routed databases of the checkout's build
DOC_RUN ?= make signoff on commit $(shell git rev-parse --short HEAD)
SIZE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef) \
    $(BUILD)/vpu_slice/views/vpu_slice.lef

layout-table: $(BUILD)/vpu_top/final/vpu_top.def
	python3 scripts/integration_layout.py --def $< --run "$(DOC_RUN)" --out doc/integration_layout.rst

# The ECO's routed DEFs are counted beside release 1.0 once they are there. A DEF given on the command line must
# exist, and SIZE_SLICE_ECO_DEF= SIZE_TOP_ECO_DEF= counts release 1.0 alone. Release 1.2 keeps release 1.1's slice
# and is counted beside release 1.1 in a table of its own.
SIZE_SLICE_ECO_DEF ?= $(BUILD)/vpu_slice/eco/final/vpu_slice.def
SIZE_TOP_ECO_DEF ?= $(BUILD)/vpu_top/eco/final/vpu_top.def
SIZE_TOP_ECO2_DEF ?= $(BUILD)/vpu_top/eco2/final/vpu_top.def
SIZE_RST ?= doc/size.rst
SIZE_RST_1_2 ?= doc/size_1_2.rst
# The 160 MHz grade is laid out from release 1.0's netlists, so it is counted beside release 1.0.
SIZE_SLICE_160_DEF ?= $(BUILD)/vpu_slice_160/final/vpu_slice.def
SIZE_TOP_160_DEF ?= $(BUILD)/vpu_top_160/final/vpu_top.def
SIZE_RST_1_3 ?= doc/size_1_3.rst
# The compact derivative is laid out from release 1.0's slice netlist and release 1.4's top netlist, and counted beside
# release 1.0.
SIZE_SLICE_COMPACT_DEF ?= $(BUILD)/vpu_slice_compact/final/vpu_slice.def
SIZE_TOP_COMPACT_DEF ?= $(BUILD)/vpu_top_compact/final/vpu_top.def
SIZE_RST_1_5 ?= doc/size_1_5.rst
# The spare base is counted beside release 1.5, from the same netlists.
SIZE_SLICE_SPARE_DEF ?= $(BUILD)/vpu_slice_spare/final/vpu_slice.def
SIZE_TOP_SPARE_DEF ?= $(BUILD)/vpu_top_spare/final/vpu_top.def
SIZE_RST_1_6 ?= doc/size_1_6.rst
size_eco_def = $(if $(filter file,$(origin $(1))),$(wildcard $($(1))),$($(1)))

size-table: $(BUILD)/vpu_slice/final/vpu_slice.def $(BUILD)/vpu_top/final/vpu_top.def
	python3 scripts/size_table.py --level vpu_slice $(BUILD)/vpu_slice/synth/vpu_slice.v $(BUILD)/vpu_slice/final/vpu_slice.def \
	    --level vpu_top $(BUILD)/vpu_top/synth/vpu_top.v $(BUILD)/vpu_top/final/vpu_top.def \
	    $(if $(call size_eco_def,SIZE_SLICE_ECO_DEF),--eco vpu_slice $(call size_eco_def,SIZE_SLICE_ECO_DEF)) \
	    $(if $(call size_eco_def,SIZE_TOP_ECO_DEF),--eco vpu_top $(call size_eco_def,SIZE_TOP_ECO_DEF)) \
	    $(foreach lef,$(SIZE_LEFS),--lef $(lef)) --rst $(SIZE_RST)
	$(if $(call size_eco_def,SIZE_TOP_ECO2_DEF),python3 scripts/size_table.py --releases 1.1 1.2 \
	    --level vpu_slice $(BUILD)/vpu_slice/synth/vpu_slice.v $(SIZE_SLICE_ECO_DEF) \
	    --level vpu_top $(BUILD)/vpu_top/synth/vpu_top.v $(SIZE_TOP_ECO_DEF) \
	    --eco vpu_slice $(SIZE_SLICE_ECO_DEF) --eco vpu_top $(SIZE_TOP_ECO2_DEF) \
	    $(foreach lef,$(SIZE_LEFS),--lef $(lef)) --rst $(SIZE_RST_1_2))
	$(if $(call size_eco_def,SIZE_TOP_160_DEF),python3 scripts/size_table.py --releases 1.0 1.3 \
	    --level vpu_slice $(BUILD)/vpu_slice/synth/vpu_slice.v $(BUILD)/vpu_slice/final/vpu_slice.def \
	    --level vpu_top $(BUILD)/vpu_top/synth/vpu_top.v $(BUILD)/vpu_top/final/vpu_top.def \
	    --eco vpu_slice $(SIZE_SLICE_160_DEF) --eco vpu_top $(SIZE_TOP_160_DEF) \
	    $(foreach lef,$(SIZE_LEFS),--lef $(lef)) --rst $(SIZE_RST_1_3))
	$(if $(call size_eco_def,SIZE_TOP_COMPACT_DEF),python3 scripts/size_table.py --releases 1.0 1.5 \
	    --level vpu_slice $(BUILD)/vpu_slice/synth/vpu_slice.v $(BUILD)/vpu_slice/final/vpu_slice.def \
	    --level vpu_top $(BUILD)/vpu_top/synth/vpu_top.v $(BUILD)/vpu_top/final/vpu_top.def \
	    --eco vpu_slice $(SIZE_SLICE_COMPACT_DEF) --eco vpu_top $(SIZE_TOP_COMPACT_DEF) --eco-synth vpu_top $(BUILD)/eco/synth/vpu_top.v \
	    $(foreach lef,$(SIZE_LEFS),--lef $(lef)) --rst $(SIZE_RST_1_5))
	$(if $(call size_eco_def,SIZE_TOP_SPARE_DEF),python3 scripts/size_table.py --releases 1.5 1.6 \
	    --level vpu_slice $(BUILD)/vpu_slice/synth/vpu_slice.v $(SIZE_SLICE_COMPACT_DEF) \
	    --level vpu_top $(BUILD)/eco/synth/vpu_top.v $(SIZE_TOP_COMPACT_DEF) \
	    --eco vpu_slice $(SIZE_SLICE_SPARE_DEF) --eco vpu_top $(SIZE_TOP_SPARE_DEF) \
	    $(foreach lef,$(SIZE_LEFS),--lef $(lef)) --rst $(SIZE_RST_1_6))

# the size table on its bad inputs, each of which must fail, and on the released layout of the ECO case
SIZE_CASE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

size-table-cases:
	@failed=""; \
	expect_fail() { name=$$1; echo "=== $$name"; shift; if "$$@"; then failed="$$failed, $$name"; fi; }; \
	expect_fail "stray buffer" python3 scripts/size_table.py --level vpu_slice tests/cases/size_table_stray.v \
	    tests/cases/size_table_stray.def --lef $(SIZE_CASE_LEF); \
	echo "=== released layout of the ECO case, which must be read"; \
	python3 scripts/size_table.py --level vpu_slice tests/cases/size_table_stray.v tests/cases/size_table_released.def \
	    --lef $(SIZE_CASE_LEF) > /dev/null || failed="$$failed, released layout"; \
	expect_fail "ECO with a dangling hold buffer" python3 scripts/size_table.py --level vpu_slice \
	    tests/cases/size_table_stray.v tests/cases/size_table_released.def \
	    --eco vpu_slice tests/cases/size_table_eco_dangling.def --lef $(SIZE_CASE_LEF); \
	expect_fail "second netlist for a level with no second layout" python3 scripts/size_table.py --level vpu_slice \
	    tests/cases/size_table_stray.v tests/cases/size_table_released.def \
	    --eco-synth vpu_slice tests/cases/size_table_stray.v --lef $(SIZE_CASE_LEF); \
	if [ -n "$$failed" ]; then echo "size table cases that ended otherwise: $${failed#, }"; exit 1; fi; \
	echo "the size table failed on every bad input"

# abstracts of release 1.0 and of the later releases, compared in what chip integration takes from them
# The hand-off LEF is release 1.2's, so the top's release 1.0 abstract is written again from the released database,
# into a folder of its own. That rule takes the database as it is and never runs the layout again. The shapes must
# stay equal, and the antenna figures are listed apart.
LEF_RELEASE := $(BUILD)/vpu_top/release_1_0
LEF_RELEASE_DB := $(TOP_RESULTS)/6_final.odb
LEF_SLICE_FIRST ?= $(BUILD)/vpu_slice/views/vpu_slice.lef
LEF_SLICE_ECO ?= $(BUILD)/vpu_slice/eco/views/vpu_slice.lef
LEF_SLICE_ANTENNA ?= $(BUILD)/vpu_slice/antenna_views/vpu_slice.lef
LEF_TOP_FIRST ?= $(LEF_RELEASE)/vpu_top.lef
LEF_TOP_HANDOFF ?= $(BUILD)/vpu_top/handoff/vpu_top.lef
LEF_SLICE_160 ?= $(BUILD)/vpu_slice_160/views/vpu_slice.lef
LEF_TOP_160 ?= $(BUILD)/vpu_top_160/handoff/vpu_top.lef

$(LEF_RELEASE)/vpu_top.lef: $(LEF_RELEASE_DB) $(TOP_FLOW)/abstract.tcl
	mkdir -p $(@D)
	TOP_DB=$(LEF_RELEASE_DB) TOP_LEF=$@ $(LAYOUT_CMD) $(TOP_FLOW)/abstract.tcl > $(@D)/abstract.log 2>&1 \
	    || (tail -20 $(@D)/abstract.log; exit 1)

lef-compare: $(LEF_TOP_FIRST)
	@status=0; \
	echo "=== vpu_slice, release 1.0 and 1.1"; \
	python3 scripts/lef_compare.py --labels 1.0 1.1 $(LEF_SLICE_FIRST) $(LEF_SLICE_ECO) || status=1; \
	echo "=== vpu_slice, release 1.0 and 1.2"; \
	python3 scripts/lef_compare.py --labels 1.0 1.2 $(LEF_SLICE_FIRST) $(LEF_SLICE_ANTENNA) || status=1; \
	echo "=== vpu_top, release 1.0 and 1.2"; \
	python3 scripts/lef_compare.py --labels 1.0 1.2 $(LEF_TOP_FIRST) $(LEF_TOP_HANDOFF) || status=1; \
	echo "=== vpu_slice, release 1.0 and the 160 MHz grade"; \
	python3 scripts/lef_compare.py --labels 1.0 1.3 $(LEF_SLICE_FIRST) $(LEF_SLICE_160) || status=1; \
	echo "=== vpu_top, release 1.0 and the 160 MHz grade"; \
	python3 scripts/lef_compare.py --labels 1.0 1.3 $(LEF_TOP_FIRST) $(LEF_TOP_160) || status=1; \
	exit $$status

# the comparison on its cases, each against tests/cases/lef_compare_block.lef
# The reordered copy must be equal, a moved or a missing pin must differ and an unread statement must stop it. Changed
# antenna figures are listed apart and count as a difference only with --antenna-equal.
LEF_CASES := tests/cases/lef_compare

lef-compare-cases:
	@failed=""; \
	compare() { status=$$1; name=$$2; counts=$$3; shift 3; echo "=== $$name, exit $$status expected"; \
	    output=$$(python3 scripts/lef_compare.py "$$@" 2>&1); result=$$?; echo "$$output"; \
	    [ $$result -eq $$status ] || failed="$$failed $$name"; \
	    [ -z "$$counts" ] || grep -qF "$$counts" <<< "$$output" || failed="$$failed $$name(antenna counts)"; }; \
	expect() { compare $$1 "$$2$${4:+ $$4}" "$$3" $${@:4} --labels block $$2 $(LEF_CASES)_block.lef \
	    $(LEF_CASES)_$$2.lef; }; \
	expect 0 reordered ""; \
	expect 1 pin_moved ""; \
	expect 1 pin_missing ""; \
	expect 2 unparsed ""; \
	expect 0 antenna "(1 changed, 2 added, 0 removed)"; \
	expect 1 antenna "(1 changed, 2 added, 0 removed)" --antenna-equal; \
	compare 1 antenna_reversed "(1 changed, 0 added, 2 removed)" --antenna-equal --labels antenna block \
	    $(LEF_CASES)_antenna.lef $(LEF_CASES)_block.lef; \
	if [ -n "$$failed" ]; then echo "LEF comparison cases that ended otherwise:$$failed"; exit 1; fi; \
	echo "every LEF comparison case ended as expected"
