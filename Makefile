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

.PHONY: help bench mutants model model-test ci signoff handoff

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     testbench on the RTL at both levels"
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
