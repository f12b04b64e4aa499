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

# routed netlists of release 1.0 and of the ECO
SCAN_SLICE_NETLIST ?= $(SLICE_FINAL)/vpu_slice.v
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/final/vpu_top.v
SCAN_SLICE_ECO_NETLIST ?= $(SLICE_ECO)/final/vpu_slice.v
SCAN_TOP_ECO_NETLIST ?= $(TOP_ECO)/final/vpu_top.v
SCAN_TOP_ECO2_NETLIST ?= $(TOP_ECO2)/final/vpu_top.v

# $(call scan_slice,NETLIST,OUT) and $(call scan_top,NETLIST,SLICE_NETLIST,OUT)
# The ECO leaves every chain in its order, so the stitch logs of release 1.0 describe its netlists too.
scan_slice = $(SCAN_SHIFT) --top vpu_slice --netlist $(1) \
    --stitch-log vpu_slice=$(SLICE_LOGS)/3_3_place_gp.log --out $(2)
scan_top = $(SCAN_SHIFT) --top vpu_top --netlist $(1) --netlist $(2) \
    --stitch-log vpu_top=$(SCAN_TOP_LOGS)/3_3_place_gp.log --stitch-log vpu_slice=$(SLICE_LOGS)/3_3_place_gp.log \
    --out $(3)

.PHONY: slice-scan-shift top-scan-shift slice-scan-shift-eco top-scan-shift-eco top-scan-shift-eco2 scan-shift-case

# These read the routed netlists as they stand, and fail where one is missing, rather than start the layout flow.
slice-scan-shift:
	$(call scan_slice,$(SCAN_SLICE_NETLIST),$(SCAN_BUILD)/vpu_slice)

slice-scan-shift-eco:
	$(call scan_slice,$(SCAN_SLICE_ECO_NETLIST),$(SCAN_BUILD)/vpu_slice_eco)

# The top's core chains pass through the four slices, so the slice's routed netlist is simulated inside it.
top-scan-shift:
	$(call scan_top,$(SCAN_TOP_NETLIST),$(SCAN_SLICE_NETLIST),$(SCAN_BUILD)/vpu_top)

top-scan-shift-eco:
	$(call scan_top,$(SCAN_TOP_ECO_NETLIST),$(SCAN_SLICE_ECO_NETLIST),$(SCAN_BUILD)/vpu_top_eco)

# Release 1.2 keeps release 1.1's slice, whose own chains its run above covers.
top-scan-shift-eco2:
	$(call scan_top,$(SCAN_TOP_ECO2_NETLIST),$(SCAN_SLICE_ECO_NETLIST),$(SCAN_BUILD)/vpu_top_eco2)

# Chains 2 and 3 of the case are faulty, so the check must fail on exactly those two.
scan-shift-case:
	if $(SCAN_SHIFT) --top scan_chain_faults --netlist tests/cases/scan_chain_faults.v --out $(SCAN_BUILD)/case; \
	    then echo "the scan shift check passed a netlist with faulty chains"; exit 1; fi
	test "$$(grep -cE '^ +[0-9]+ .* FAIL ' $(SCAN_BUILD)/case/report.txt)" = 2
	grep -qE '^ +2 .* FAIL ' $(SCAN_BUILD)/case/report.txt
	grep -qE '^ +3 .* FAIL ' $(SCAN_BUILD)/case/report.txt
