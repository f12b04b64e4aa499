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
include flow/vpu_top/rules.mk
include scripts/scan.mk
include scripts/checks.mk

.PHONY: help bench bench-rules mutants model model-test ci signoff handoff reset-x layout-table size-table

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     testbench on the RTL at both levels"
	@echo "make bench-rules  the testbench with the internal rules bound, on the RTL"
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
# the RTL alone. Each run must end with BENCH PASS, and the simulator fails a run on any assertion.
RULES := $(BUILD)/rules
RULES_BENCH := tb/vpu_tb.sv tb/vpu_rules_pkg.sv tb/vpu_rules_slice.sv tb/vpu_rules_top.sv

bench-rules:
	mkdir -p $(RULES)
	{ echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "-Itb"; \
	  for model in 1P_256x32_c2_bm_bist 2P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do \
	    echo "$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_$$model.v"; done; \
	  python3 -c 'import glob, json; [print(path) for entry in json.load(open("designs/vpu_top.json"))["files"] for path in sorted(glob.glob(entry))]'; \
	  for file in $(RULES_BENCH); do echo $$file; done; } > $(RULES)/files.f
	python3 -c 'import json; [print(run) for run in json.load(open("designs/vpu_top.json"))["bench"]["plusargs"]]' > $(RULES)/runs.txt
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

model-test:
	python3 -m pytest -q tests/test_model.py

# checks that run on every landing
ci:
	bash scripts/ci.sh

# every level from a clean checkout to GDS, the sign-off command, then the project's own checks
# RECORD=--record writes the main figures into runs/signoff.csv.
RECORD ?=

signoff:
	$(MAKE) slice-gds slice-abstract
	$(MAKE) top-gds top-views
	signoff run signoff/vpu_slice.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_slice/signoff
	signoff run signoff/vpu_top.toml -j $(JOBS) $(RECORD) --out $(BUILD)/vpu_top/signoff
	$(MAKE) slice-scan-shift top-scan-shift
	$(MAKE) own-checks

# everything that chip integration takes, in one folder with its manifest and checksums
handoff: $(TOP_HANDOFF)/MANIFEST.txt

# generated tables of the documents, each written from the routed databases of the checkout's build
DOC_RUN ?= make signoff on commit $(shell git rev-parse --short HEAD)
SIZE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef) \
    $(BUILD)/vpu_slice/views/vpu_slice.lef

layout-table: $(BUILD)/vpu_top/final/vpu_top.def
	python3 scripts/integration_layout.py --def $< --run "$(DOC_RUN)" --out doc/integration_layout.rst

size-table: $(BUILD)/vpu_slice/final/vpu_slice.def $(BUILD)/vpu_top/final/vpu_top.def
	python3 scripts/size_table.py --level vpu_slice $(BUILD)/vpu_slice/synth/vpu_slice.v $(BUILD)/vpu_slice/final/vpu_slice.def \
	    --level vpu_top $(BUILD)/vpu_top/synth/vpu_top.v $(BUILD)/vpu_top/final/vpu_top.def \
	    $(foreach lef,$(SIZE_LEFS),--lef $(lef)) --rst doc/size.rst
