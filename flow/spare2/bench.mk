# Test of the mended distributor on release 1.7's RTL, and mutants of its mended lines

SPARE2_TEST := discarded_start

.PHONY: spare2-bench-base spare2-mutants

# file list for the simulator: kit models, a design's RTL, then the patched bench of release 1.8
# $(call spare2_files,DESIGN,FROM,TO) takes the RTL that DESIGN names, with the path prefix FROM replaced by TO.
define spare2_files
{ echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
  echo "-v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
  echo "-I$(SPARE2_SRC)/tb"; \
  for model in 1P_256x32_c2_bm_bist 2P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do \
    echo "$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_$$model.v"; done; \
  python3 -c 'import glob, json, sys; [print(path.replace(sys.argv[2], sys.argv[3], 1)) for entry in json.load(open(sys.argv[1]))["files"] for path in sorted(glob.glob(entry))]' $(1) $(2) $(3); \
  echo "$(SPARE2_SRC)/tb/vpu_tb.sv"; }
endef

# the new test on release 1.7's RTL
# Each case runs alone (+variant=, +spacing=), after the lone block that every run starts with. The cases whose next
# block starts one or two cycles before sb_replay must end in BENCH FAIL with lines of the test's own, and all
# others must pass.
SPARE2_BASE := $(SPARE2_BUILD)/bench_base
SPARE2_BASE_RTL ?= build/metal/src/
SPARE2_BASE_CASES := alone stopped $(foreach spacing,1 2 3 4 5 6 7,op-$(spacing) run-$(spacing)) twice-1 twice-2 twice-3
SPARE2_BASE_FAILING := op-1 op-2 run-1 run-2 twice-1 twice-2

spare2-bench-base: $(addprefix $(SPARE2_BASE)/,$(addsuffix /verdict,$(SPARE2_BASE_CASES)))
	@cat $^
	@echo "failing on the RTL under $(SPARE2_BASE_RTL): $$(grep -h '^fails' $^ | awk '{print $$4}' | tr '\n' ' ')"
	@wrong=$$(cat $^ | grep -c -E '^(NOT FAILED|FAIL) '); \
	echo "$$wrong unexpected results"; \
	[ $$wrong -eq 0 ]

$(SPARE2_BASE)/files.f: $(SPARE2_SRC)/applied $(METAL_SRC)/applied FORCE
	mkdir -p $(@D)
	$(call spare2_files,designs/vpu_top_metal.json,build/metal/src/,$(SPARE2_BASE_RTL)) > $@

$(SPARE2_BASE)/%/verdict: $(SPARE2_BASE)/files.f FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	@variant=$(word 1,$(subst -, ,$*)); spacing=$(word 2,$(subst -, ,$*) 0); log=$(@D)/run.log; \
	if [ $$spacing -eq 0 ]; then label="$$variant: "; else label="$$variant, spacing $$spacing: "; fi; \
	$(call SIM_RTL,vpu_tb) $< +test=$(SPARE2_TEST) +variant=$$variant +spacing=$$spacing +period_ns=7.142 > $$log 2>&1; \
	last=$$(tail -n 1 $$log); \
	own=$$(grep -c "): $(SPARE2_TEST): $$label" $$log); \
	if [[ " $(SPARE2_BASE_FAILING) " == *" $* "* ]]; then \
	  if [ "$$last" = "BENCH FAIL" ] && [ $$own -gt 0 ]; then \
	    { echo "fails as expected  $* ($$own lines)"; grep "): $(SPARE2_TEST): $$label" $$log | head -n 3 | cut -c 1-160 | sed 's/^/    /'; } > $@; \
	  else \
	    echo "NOT FAILED  $*: last line '$$last', $$own lines of the test" > $@; \
	  fi; \
	elif [ "$$last" = "BENCH PASS" ]; then \
	  echo "passes  $*" > $@; \
	else \
	  echo "FAIL  $*: $$(grep -m 1 -E 'ERROR|Error|failed' $$log | cut -c 1-160)" > $@; \
	fi

# mutants of the mended lines of the distributor
# Each is a sed expression that must change exactly one line of a copy of the patched RTL. The runs of the bench
# that carry the new test run on each copy, and one of them must end in BENCH FAIL. The copy named none is the
# unchanged RTL, on which they must pass.
# Two more one-line changes cannot be seen at the pins and are left out. The pending flag reset to 1 is overwritten
# unread, because in_ready_q is still 0 in the first cycle after reset. The pending flag set without the rollback
# term only differs when a handshake seen after an idle cycle is not accepted, and that needs a rollback in the
# idle cycle.
SPARE2_MUTANTS := $(SPARE2_BUILD)/mutants
SPARE2_MUTANT_NAMES := lost_not_counted lost_counted_twice seen_valid_only seen_ready_only seen_accepted \
                       rollback_term_dropped pending_term_dropped lost_replay_dropped lost_first_dropped \
                       new_block_without_lost new_block_with_replays pending_replay_dropped pending_first_dropped \
                       pending_seen_dropped replayed_op_stored op_store_old_guard

spare2_mutant.none :=
spare2_mutant.lost_not_counted := s/unreleased_q + {1'b0, new_block}/unreleased_q + {1'b0, start \& ~replay}/
spare2_mutant.lost_counted_twice := s/{1'b0, new_block} - /{1'b0, new_block} + {1'b0, lost_start} - /
spare2_mutant.seen_valid_only := s/assign seen = in_valid_q & in_ready_q/assign seen = in_valid_q/
spare2_mutant.seen_ready_only := s/assign seen = in_valid_q & in_ready_q/assign seen = in_ready_q/
spare2_mutant.seen_accepted := s/assign seen = in_valid_q & in_ready_q/assign seen = accept/
spare2_mutant.rollback_term_dropped := s/seen & ((rollback & first & ~replay) | lost_pending_q)/seen \& lost_pending_q/
spare2_mutant.pending_term_dropped := s/seen & ((rollback & first & ~replay) | lost_pending_q)/seen \& rollback \& first \& ~replay/
spare2_mutant.lost_replay_dropped := s/(rollback & first & ~replay) | lost_pending_q/(rollback \& first) | lost_pending_q/
spare2_mutant.lost_first_dropped := s/(rollback & first & ~replay) | lost_pending_q/(rollback \& ~replay) | lost_pending_q/
spare2_mutant.new_block_without_lost := s/new_block = (start & ~replay) | lost_start/new_block = start \& ~replay/
spare2_mutant.new_block_with_replays := s/new_block = (start & ~replay) | lost_start/new_block = start | lost_start/
spare2_mutant.pending_replay_dropped := s/<= rollback & first & ~replay & ~seen/<= rollback \& first \& ~seen/
spare2_mutant.pending_first_dropped := s/<= rollback & first & ~replay & ~seen/<= rollback \& ~replay \& ~seen/
spare2_mutant.pending_seen_dropped := s/<= rollback & first & ~replay & ~seen/<= rollback \& first \& ~replay/
spare2_mutant.replayed_op_stored := s/commit\] <= handshake_op_q/commit] <= start_op/
spare2_mutant.op_store_old_guard := s/if (new_block) begin/if (start \&\& !replay) begin/

spare2-mutants: $(SPARE2_MUTANTS)/none/verdict $(addprefix $(SPARE2_MUTANTS)/,$(addsuffix /verdict,$(SPARE2_MUTANT_NAMES)))
	@cat $^
	@killed=$$(cat $(filter-out %/none/verdict,$^) | grep -c '^killed'); \
	echo "$$killed of $(words $(SPARE2_MUTANT_NAMES)) mutants killed"; \
	grep -q '^passes' $(SPARE2_MUTANTS)/none/verdict && [ $$killed -eq $(words $(SPARE2_MUTANT_NAMES)) ]

$(SPARE2_MUTANTS)/%/verdict: $(SPARE2_SRC)/applied FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(SPARE2_SRC)/rtl $(@D)/rtl
	sed -i -e "$(spare2_mutant.$*)" $(@D)/rtl/top/vpu_distributor.sv
	changed=$$(diff $(SPARE2_SRC)/rtl/top/vpu_distributor.sv $(@D)/rtl/top/vpu_distributor.sv | grep -c '^>'); \
	if [ "$*" = none ]; then [ $$changed -eq 0 ]; else [ $$changed -eq 1 ] || { echo "mutant $* changed $$changed lines"; exit 1; }; fi
	$(call spare2_files,designs/vpu_top_spare2.json,build/spare2/src/,$(@D)/) > $(@D)/files.f
	python3 -c 'import json, sys; [print(run) for run in json.load(open("designs/vpu_top_spare2.json"))["bench"]["plusargs"] if sys.argv[1] in run]' \
	    $(SPARE2_TEST) > $(@D)/runs.txt
	@count=0; \
	while read -r run; do \
	  count=$$((count + 1)); \
	  $(call SIM_RTL,vpu_tb) $(@D)/files.f $$run +period_ns=7.142 > $(@D)/run_$$count.log 2>&1 & \
	done < $(@D)/runs.txt; \
	wait; \
	[ $$count -ge 1 ] || { echo "no run carries $(SPARE2_TEST)"; exit 1; }; \
	passed=0; caught=""; broken=""; \
	for number in $$(seq $$count); do \
	  log=$(@D)/run_$$number.log; last=$$(tail -n 1 $$log); \
	  if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	  elif [ "$$last" = "BENCH FAIL" ]; then \
	    first=$$(grep -m 1 "): $(SPARE2_TEST): " $$log || grep -m 1 '^ERROR' $$log); \
	    caught="$$caught | $$(sed -n $${number}p $(@D)/runs.txt): $$(echo "$$first" | cut -c 1-170)"; \
	  else broken="$$broken run $$number"; fi; \
	done; \
	if [ -n "$$broken" ]; then echo "error     $*: no verdict from$$broken" > $@; \
	elif [ "$*" = none ]; then \
	  if [ $$passed -eq $$count ]; then echo "passes    none: $$count runs" > $@; else echo "FAILS     none:$$caught" > $@; fi; \
	elif [ -n "$$caught" ]; then echo "killed    $*$$caught" > $@; \
	else echo "SURVIVED  $*" > $@; fi
