# Spare check cases, included by the top Makefile from the project root

SPARE_CASES_STEM := tests/cases/spare
SPARE_CASES_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
SPARE_CASES_SLICE_LEF := tests/cases/vpu_slice_compact_outline.lef
SPARE_CASES_OUT := build/spare_cases
SPARE_CASES_CHECK = python3 scripts/check_spares.py $(foreach lef,$(SPARE_CASES_LEFS),--lef $(lef)) \
    --approved $(SPARE_CASES_STEM)_approved.txt --cluster flow/spare/cluster.txt

.PHONY: check-spares-cases check-metal-cases

# The good case must pass and write its map, and each bad case must fail with its own message and write no map.
check-spares-cases: check-metal-cases
	@mkdir -p $(SPARE_CASES_OUT); rm -f $(SPARE_CASES_OUT)/*.rst; \
	failed=""; \
	expect() { status=$$1; name=$$2; message=$$3; shift 3; echo "=== $$name, exit $$status expected"; \
	    output=$$($(SPARE_CASES_CHECK) --map $(SPARE_CASES_OUT)/$$name.rst --run "case $$name" "$$@" 2>&1); \
	    result=$$?; echo "$$output"; \
	    if [ $$result -ne $$status ]; then failed="$$failed $$name"; \
	    elif ! printf '%s\n' "$$output" | grep -qF -- "$$message"; then failed="$$failed $$name(message)"; \
	    elif [ $$status -eq 0 ] && ! grep -qF '``spare_lane_c00``' $(SPARE_CASES_OUT)/$$name.rst; then \
	        failed="$$failed $$name(map)"; \
	    elif [ $$status -ne 0 ] && [ -e $(SPARE_CASES_OUT)/$$name.rst ]; then failed="$$failed $$name(map)"; fi; }; \
	check_case() { name=$$1; status=$$2; message=$$3; shift 3; expect $$status $$name "$$message" \
	    --def $(SPARE_CASES_STEM)_$$name.def --regions $(SPARE_CASES_STEM)_cases.regions "$$@"; }; \
	check_case good 0 "PASS spares: 1 cluster in 1 region"; \
	check_case floating 1 "floating input B, on no net"; \
	check_case loaded 1 "output X loaded"; \
	check_case q_logic 1 "Q drives logic"; \
	check_case outside 1 "outside its region"; \
	check_case unapproved 1 "sg13g2_a21oi_1 is not on the approved list"; \
	check_case keep_out 1 "in a keep-out"; \
	check_case fanout 1 "drives 20 pins"; \
	check_case unstitched 1 "SCD comes from the flop's own Q"; \
	check_case channel 1 "in a channel" --lef $(SPARE_CASES_SLICE_LEF); \
	check_case unparsed 1 "cannot read net spare_lane_c00_low_0"; \
	check_case unknown_region 1 "region lanes of 15 cells is not in the regions file"; \
	check_case no_spares 1 "no spare cells"; \
	expect 1 missing_regions "cannot read the regions file" --def $(SPARE_CASES_STEM)_good.def \
	    --regions $(SPARE_CASES_STEM)_missing.regions; \
	if [ -n "$$failed" ]; then echo "spare check cases that ended otherwise:$$failed"; exit 1; fi; \
	echo "every spare check case ended as expected"

# The spare check with the edit log of a metal-only change: the change's DEF and log must pass and mark the used mux in
# the map, and each bad pair must fail with its own message and write no map. The last two use the good pair with
# targets that it misses: spares from another region only, and a mux left free.
METAL_CASES_STEM := tests/cases/metal
METAL_CASES_OUT := $(SPARE_CASES_OUT)/metal

check-metal-cases:
	@mkdir -p $(METAL_CASES_OUT); rm -f $(METAL_CASES_OUT)/*.rst; \
	failed=""; \
	check_case() { name=$$1; def=$$2; log=$$3; status=$$4; message=$$5; shift 5; \
	    echo "=== $$name, exit $$status expected"; \
	    output=$$($(SPARE_CASES_CHECK) --regions $(SPARE_CASES_STEM)_cases.regions \
	        --def $(METAL_CASES_STEM)_$$def.def --edit-log $(METAL_CASES_STEM)_$$log.tsv --edit-release "release 1.7" \
	        --map $(METAL_CASES_OUT)/$$name.rst --run "case $$name" "$$@" 2>&1); \
	    result=$$?; echo "$$output"; \
	    if [ $$result -ne $$status ]; then failed="$$failed $$name"; \
	    elif ! printf '%s\n' "$$output" | grep -qF -- "$$message"; then failed="$$failed $$name(message)"; \
	    elif [ $$status -eq 0 ] && ! grep -qF 'release 1.7: mux2 A0 A1 S X' $(METAL_CASES_OUT)/$$name.rst; then \
	        failed="$$failed $$name(map)"; \
	    elif [ $$status -ne 0 ] && [ -e $(METAL_CASES_OUT)/$$name.rst ]; then failed="$$failed $$name(map)"; fi; }; \
	check_case good good good 0 "PASS spares: 1 cluster in 1 region, 1 spare used by the edit log"; \
	check_case unlogged good unlogged 1 "used spare missing from the log"; \
	check_case still_tied still_tied good 1 "input A0 still on its tie net spare_lane_c00_low_1"; \
	check_case ninth_load ninth_load ninth_load 1 "9 loads after the edit"; \
	check_case unparsed good unparsed 1 "expected four fields"; \
	check_case targets good good 0 "used spares from lane, free buf, inv" --edit-region lane --keep-free buf,inv; \
	check_case region good good 1 "used spare of region lane, where only regfile may serve" --edit-region regfile; \
	check_case kept_free good good 1 "no mux2 left free" --keep-free mux2; \
	if [ -n "$$failed" ]; then echo "edit log cases that ended otherwise:$$failed"; exit 1; fi; \
	echo "every edit log case ended as expected"
