# Antenna figures of the abstracts, included by the top Makefile

ANTENNA_CASES := tests/cases/lef_antenna
ANTENNA_CASE_OUT ?= $(BUILD)/lef_antenna_cases
ANTENNA_CASE_LEFS := --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --cell-lef $(ANTENNA_CASES)_blind.lef

.PHONY: lef-antenna-cases

# the antenna figures on their cases, each an abstract and a routed DEF of tests/cases/lef_antenna_*
# The block's layout must give exactly the figures worked out by hand, and the abstract must stay as it was apart
# from them, also where the abstract's own figures are replaced. Every other case must stop the script and leave no
# abstract behind.
lef-antenna-cases:
	@mkdir -p $(ANTENNA_CASE_OUT); failed=""; \
	run() { python3 scripts/lef_antenna.py --lef $(ANTENNA_CASES)_$$2.lef --def $(ANTENNA_CASES)_$$3.def \
	    $(ANTENNA_CASE_LEFS) --out $(ANTENNA_CASE_OUT)/$$1.lef --report $(ANTENNA_CASE_OUT)/$$1.tsv; }; \
	expect_fail() { echo "=== $$1, failure expected"; if run "$$@"; then failed="$$failed $$1"; \
	    elif [ -e $(ANTENNA_CASE_OUT)/$$1.lef ]; then failed="$$failed $$1(abstract left)"; fi; }; \
	echo "=== block, the figures worked out by hand expected"; \
	if run block block block; then \
	    grep -E '^ *(PIN|ANTENNA)' $(ANTENNA_CASE_OUT)/block.lef > $(ANTENNA_CASE_OUT)/block_figures.txt; \
	    grep -v '^#' $(ANTENNA_CASES)_block_expected.txt > $(ANTENNA_CASE_OUT)/block_expected.txt; \
	    tail -n +2 $(ANTENNA_CASE_OUT)/block.lef | grep -v '^ *ANTENNA' > $(ANTENNA_CASE_OUT)/block_shapes.lef; \
	    diff $(ANTENNA_CASE_OUT)/block_expected.txt $(ANTENNA_CASE_OUT)/block_figures.txt || failed="$$failed block"; \
	    cmp $(ANTENNA_CASES)_block.lef $(ANTENNA_CASE_OUT)/block_shapes.lef || failed="$$failed block(abstract changed)"; \
	else failed="$$failed block"; fi; \
	expect_fail no_gate block no_gate; \
	expect_fail unknown_master block unknown_master; \
	expect_fail no_net block no_net; \
	expect_fail unreadable block unreadable; \
	expect_fail floating block floating; \
	expect_fail unreached block unreached; \
	expect_fail annotated annotated block; \
	echo "=== annotated with --replace, the block's own figures expected"; \
	if python3 scripts/lef_antenna.py --lef $(ANTENNA_CASES)_annotated.lef --def $(ANTENNA_CASES)_block.def \
	    $(ANTENNA_CASE_LEFS) --replace --out $(ANTENNA_CASE_OUT)/replaced.lef; then \
	    grep -E '^ *(PIN|ANTENNA)' $(ANTENNA_CASE_OUT)/replaced.lef > $(ANTENNA_CASE_OUT)/replaced_figures.txt; \
	    diff $(ANTENNA_CASE_OUT)/block_expected.txt $(ANTENNA_CASE_OUT)/replaced_figures.txt || failed="$$failed replaced"; \
	else failed="$$failed replaced"; fi; \
	if [ -n "$$failed" ]; then echo "antenna figure cases that ended otherwise:$$failed"; exit 1; fi; \
	echo "every antenna figure case ended as expected"
