# Tests of release 1.7 (metal revision 1) on both register files, and mutants of its changed lines

METAL_TESTS_CHANGED := fatal_irq info_revision reset_axi_irq
METAL_TESTS_KEPT := irq_enable_readback irq_mask

.PHONY: metal-bench metal-bench-base metal-mutants

# whole patched bench of release 1.7 on its own RTL
metal-bench: $(METAL_SRC)/applied
	signoff run signoff/vpu_top_metal.toml --only lock,design,bench --out $(BUILD)/metal/signoff_bench

# file list for the simulator: kit models, a design's RTL, then the bench of release 1.7
# $(call metal_files,DESIGN,FROM,TO) takes the RTL that DESIGN names, with the path prefix FROM replaced by TO.
define metal_files
{ echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
  echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
  echo "-I$(METAL_SRC)/tb"; \
  for model in 1P_256x32_c2_bm_bist 2P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do \
    echo "$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_$$model.v"; done; \
  python3 -c 'import glob, json, sys; [print(path.replace(sys.argv[2], sys.argv[3], 1)) for entry in json.load(open(sys.argv[1]))["files"] for path in sorted(glob.glob(entry))]' $(1) $(2) $(3); \
  echo "$(METAL_SRC)/tb/vpu_tb.sv"; }
endef

# release 1.7's bench on release 1.6's RTL
# Each test runs alone. The three tests of what release 1.7 changes must end in BENCH FAIL with a line of their
# own, and the two of what it keeps must pass.
METAL_BASE := $(BUILD)/metal/bench_base
METAL_BASE_RTL ?= build/eco/src/

metal-bench-base: $(METAL_SRC)/applied $(ECO_SRC)/applied
	rm -rf $(METAL_BASE)
	mkdir -p $(METAL_BASE)
	$(call metal_files,designs/vpu_top_spare.json,build/eco/src/,$(METAL_BASE_RTL)) > $(METAL_BASE)/files.f
	@wrong=0; \
	for test in $(METAL_TESTS_CHANGED) $(METAL_TESTS_KEPT); do \
	  log=$(METAL_BASE)/$$test.log; \
	  $(call SIM_RTL,vpu_tb) $(METAL_BASE)/files.f +test=$$test +period_ns=7.142 > $$log 2>&1; \
	  last=$$(tail -n 1 $$log); \
	  if [[ " $(METAL_TESTS_CHANGED) " == *" $$test "* ]]; then \
	    if [ "$$last" = "BENCH FAIL" ] && grep -q "): $$test: " $$log; then \
	      echo "fails as expected  $$test"; grep "): $$test: " $$log | head -n 3 | sed 's/^/    /'; \
	    else \
	      echo "NOT FAILED  $$test: last line '$$last'"; wrong=$$((wrong + 1)); \
	    fi; \
	  elif [ "$$last" = "BENCH PASS" ]; then \
	    echo "passes  $$test"; \
	  else \
	    echo "FAIL  $$test: $$(grep -m 1 -E 'ERROR|Error|failed' $$log)"; wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	echo "release 1.7 bench on the RTL under $(METAL_BASE_RTL): $$wrong unexpected results"; \
	[ $$wrong -eq 0 ]

# mutants of the release 1.7 lines of the register file
# Each is a sed expression that must change exactly one line of a copy of the patched RTL. The runs of the bench
# that carry the new tests run on each copy, and one of them must end in BENCH FAIL. The copy named none is the
# unchanged RTL, on which every one of those runs must pass.
METAL_MUTANTS := $(BUILD)/metal/mutants
METAL_MUTANT_NAMES := enable_swapped enable_inverted fatal_dropped fatal_still_masked fatal_late or_to_and or_to_xor \
                      mismatch_unmasked mismatch_dropped irq_reset_high revision_0 revision_2 info_fields_swapped \
                      info_field_moved

metal_mutant.none :=
metal_mutant.enable_swapped := s/(mismatch & irq_en_q\[0\])/(mismatch \& irq_en_q[1])/
metal_mutant.enable_inverted := s/(mismatch & irq_en_q\[0\])/(mismatch \& ~irq_en_q[0])/
metal_mutant.fatal_dropped := s/<= fatal | (mismatch & irq_en_q\[0\])/<= (mismatch \& irq_en_q[0])/
metal_mutant.fatal_still_masked := s/<= fatal | (mismatch/<= (fatal \& irq_en_q[1]) | (mismatch/
metal_mutant.fatal_late := s/<= fatal | (mismatch/<= fault_fatal | (mismatch/
metal_mutant.or_to_and := s/<= fatal | (mismatch/<= fatal \& (mismatch/
metal_mutant.or_to_xor := s/<= fatal | (mismatch/<= fatal ^ (mismatch/
metal_mutant.mismatch_unmasked := s/(mismatch & irq_en_q\[0\])/mismatch/
metal_mutant.mismatch_dropped := s/<= fatal | (mismatch & irq_en_q\[0\])/<= fatal/
metal_mutant.irq_reset_high := s/fault_irq <= 1'b0/fault_irq <= 1'b1/
metal_mutant.revision_0 := s/METAL_REV = 4'd1/METAL_REV = 4'd0/
metal_mutant.revision_2 := s/METAL_REV = 4'd1/METAL_REV = 4'd2/
metal_mutant.info_fields_swapped := s/{24'd0, METAL_REV, 4'(vpu_pkg::NUM_ACC)}/{24'd0, 4'(vpu_pkg::NUM_ACC), METAL_REV}/
metal_mutant.info_field_moved := s/{24'd0, METAL_REV, 4'(vpu_pkg::NUM_ACC)}/{20'd0, METAL_REV, 4'd0, 4'(vpu_pkg::NUM_ACC)}/

metal-mutants: $(METAL_MUTANTS)/none/verdict $(addprefix $(METAL_MUTANTS)/,$(addsuffix /verdict,$(METAL_MUTANT_NAMES)))
	@cat $^
	@killed=$$(cat $(filter-out %/none/verdict,$^) | grep -c '^killed'); \
	echo "$$killed of $(words $(METAL_MUTANT_NAMES)) mutants killed"; \
	grep -q '^passes' $(METAL_MUTANTS)/none/verdict && [ $$killed -eq $(words $(METAL_MUTANT_NAMES)) ]

$(METAL_MUTANTS)/%/verdict: $(METAL_SRC)/applied FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(METAL_SRC)/rtl $(@D)/rtl
	sed -i -e "$(metal_mutant.$*)" $(@D)/rtl/top/vpu_regfile.sv
	changed=$$(diff $(METAL_SRC)/rtl/top/vpu_regfile.sv $(@D)/rtl/top/vpu_regfile.sv | grep -c '^>'); \
	if [ "$*" = none ]; then [ $$changed -eq 0 ]; else [ $$changed -eq 1 ] || { echo "mutant $* changed $$changed lines"; exit 1; }; fi
	$(call metal_files,designs/vpu_top_metal.json,build/metal/src/,$(@D)/) > $(@D)/files.f
	python3 -c 'import json, sys; [print(run) for run in json.load(open("designs/vpu_top_metal.json"))["bench"]["plusargs"] if any(name in run for name in sys.argv[1:])]' \
	    $(METAL_TESTS_CHANGED) $(METAL_TESTS_KEPT) > $(@D)/runs.txt
	@count=0; \
	while read -r run; do \
	  count=$$((count + 1)); \
	  $(call SIM_RTL,vpu_tb) $(@D)/files.f $$run +period_ns=7.142 > $(@D)/run_$$count.log 2>&1 & \
	done < $(@D)/runs.txt; \
	wait; \
	[ $$count -eq 3 ] || { echo "expected 3 runs with the new tests, found $$count"; exit 1; }; \
	passed=0; caught=""; broken=""; \
	for number in $$(seq $$count); do \
	  log=$(@D)/run_$$number.log; last=$$(tail -n 1 $$log); \
	  if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	  elif [ "$$last" = "BENCH FAIL" ]; then \
	    caught="$$caught | $$(sed -n $${number}p $(@D)/runs.txt): $$(grep -m 1 '^ERROR' $$log | cut -c 1-150)"; \
	  else broken="$$broken run $$number"; fi; \
	done; \
	if [ -n "$$broken" ]; then echo "error     $*: no verdict from$$broken" > $@; \
	elif [ "$*" = none ]; then \
	  if [ $$passed -eq $$count ]; then echo "passes    none: $$count runs" > $@; else echo "FAILS     none:$$caught" > $@; fi; \
	elif [ -n "$$caught" ]; then echo "killed    $*$$caught" > $@; \
	else echo "SURVIVED  $*" > $@; fi
