# scan shift simulation of the routed netlists, included by the top Makefile from the project root

include tools/simulation.mk

SCAN_BUILD := $(abspath build/scan)
SCAN_SEED ?= 1
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SCAN_SHIFT = python3 scripts/scan_shift.py --liberty $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(addprefix --model ,$(SCAN_MODELS)) --seed $(SCAN_SEED) \
    --simulator "$(call SIM_NETLIST,scan_shift_tb,$(SCAN_SEED))"
SCAN_TOP_LOGS := $(TOP_BUILD)/orfs/logs/ihp-sg13g2/vpu_top/base

.PHONY: slice-scan-shift top-scan-shift scan-shift-case

# These read the netlists that slice-final and top-final leave, and fail where one is missing, rather than start
# the layout flow.
slice-scan-shift:
	$(SCAN_SHIFT) --top vpu_slice --netlist $(SLICE_FINAL)/vpu_slice.v \
	    --stitch-log vpu_slice=$(SLICE_LOGS)/3_3_place_gp.log --out $(SCAN_BUILD)/vpu_slice

# The top's core chains pass through the four slices, so the slice's routed netlist is simulated inside it.
top-scan-shift:
	$(SCAN_SHIFT) --top vpu_top --netlist $(TOP_BUILD)/final/vpu_top.v --netlist $(SLICE_FINAL)/vpu_slice.v \
	    --stitch-log vpu_top=$(SCAN_TOP_LOGS)/3_3_place_gp.log --stitch-log vpu_slice=$(SLICE_LOGS)/3_3_place_gp.log \
	    --out $(SCAN_BUILD)/vpu_top

# Chains 2 and 3 of the case are faulty, so the check must fail on exactly those two.
scan-shift-case:
	if $(SCAN_SHIFT) --top scan_chain_faults --netlist tests/cases/scan_chain_faults.v --out $(SCAN_BUILD)/case; \
	    then echo "the scan shift check passed a netlist with faulty chains"; exit 1; fi
	test "$$(grep -cE '^ +[0-9]+ .* FAIL ' $(SCAN_BUILD)/case/report.txt)" = 2
	grep -qE '^ +2 .* FAIL ' $(SCAN_BUILD)/case/report.txt
	grep -qE '^ +3 .* FAIL ' $(SCAN_BUILD)/case/report.txt
