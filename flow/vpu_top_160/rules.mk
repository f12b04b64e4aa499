# vpu_top 160 MHz grade build rules, included by the top Makefile after release 1.0's rules
#
# The grade takes release 1.0's synthesized netlist and approved cell list, and places the grade's slices by their own
# views and abstract, which equal release 1.0's in outline and pins.

TOP160_FLOW := flow/vpu_top_160
TOP160_BUILD ?= $(abspath build/vpu_top_160)
TOP160_STAMPS := $(TOP160_BUILD)/stamps
TOP160_RESULTS := $(TOP160_BUILD)/orfs/results/ihp-sg13g2/vpu_top/base
TOP160_LOGS := $(TOP160_BUILD)/orfs/logs/ihp-sg13g2/vpu_top/base
TOP160_FINAL := $(TOP160_BUILD)/final
TOP160_SDC := constraints/vpu_top_160.sdc
TOP160_NETLIST ?= $(TOP_NETLIST)
TOP160_SIGNOFF ?= signoff/vpu_top_160.toml
TOP160_PICTURE ?= doc/images/vpu_top_160_routed.png
# more settings of the flow for one layout, with the files that they read
TOP160_ORFS_SETTINGS ?=
TOP160_SETTING_FILES ?=
TOP160_SLICE_VIEWS := $(SLICE160_VIEWS)
TOP160_SLICE_GDS := $(SLICE160_FINAL)/vpu_slice.gds
TOP160_SLICE_FILES := $(TOP160_SLICE_VIEWS)/vpu_slice.lef $(TOP160_SLICE_VIEWS)/vpu_slice_slow.lib \
    $(TOP160_SLICE_VIEWS)/vpu_slice_fast.lib $(TOP160_SLICE_VIEWS)/insertion_slow.txt $(TOP160_SLICE_VIEWS)/insertion_fast.txt
TOP160_LIBS_slow := $(subst $(TOP_SLICE_VIEWS)/,$(TOP160_SLICE_VIEWS)/,$(TOP_SLOW_LIBS))
TOP160_LIBS_fast := $(subst $(TOP_SLICE_VIEWS)/,$(TOP160_SLICE_VIEWS)/,$(TOP_FAST_LIBS))
TOP160_LIBS_typ := $(subst $(TOP_SLICE_VIEWS)/,$(TOP160_SLICE_VIEWS)/,$(TOP_TYP_LIBS))
TOP160_LEFS := $(subst $(TOP_SLICE_VIEWS)/,$(TOP160_SLICE_VIEWS)/,$(TOP_LEFS))

TOP160_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP160_FLOW)/config.mk) \
              WORK_HOME=$(TOP160_BUILD)/orfs TOP_BUILD=$(TOP160_BUILD) SLICE_VIEWS=$(TOP160_SLICE_VIEWS) \
              SLICE_GDS=$(TOP160_SLICE_GDS) SYNTH_NETLIST_FILES=$(TOP160_NETLIST) \
              TOP_SLICE_INSERTION="$(foreach corner,slow fast,$(corner) $(shell cat $(TOP160_SLICE_VIEWS)/insertion_$(corner).txt 2>/dev/null))" \
              $(TOP160_ORFS_SETTINGS)

.PHONY: top160-floorplan top160-place top160-def top160-timing top160-early top160-cts top160-grt top160-route \
        top160-final top160-gds top160-final-checks top160-final-timing top160-routed-picture

# approved cell list of release 1.0
$(TOP160_BUILD)/cells/approved.mk: $(TOP_BUILD)/cells/approved.mk
	mkdir -p $(@D)
	cp $(TOP_BUILD)/cells/approved.* $(TOP_BUILD)/cells/dont_use.txt $(@D)/

# floorplan from release 1.0's netlist
top160-floorplan: $(TOP160_RESULTS)/2_floorplan.odb

$(TOP160_STAMPS)/floorplan: FORCE | $(TOP160_NETLIST) $(TOP160_BUILD)/cells/approved.mk $(TOP160_SLICE_FILES)
	@$(call top_stamp,$(TOP160_NETLIST) $(TOP160_BUILD)/cells/approved.mk $(TOP_FLOORPLAN_INPUTS) $(TOP160_FLOW)/config.mk \
	    $(TOP160_SDC) $(TOP160_SLICE_FILES) $(LAYOUT_EXE) $(TOP160_SETTING_FILES))

$(TOP160_RESULTS)/2_floorplan.odb: $(TOP160_STAMPS)/floorplan
	mkdir -p $(TOP160_RESULTS)
	cp $(TOP160_NETLIST) $(TOP160_RESULTS)/1_2_yosys.v
	cp $(TOP160_SDC) $(TOP160_RESULTS)/1_2_yosys.sdc
	$(TOP160_ORFS) do-1_synth do-floorplan

# global and detailed placement, with the sample buffer's flops beside their pins
top160-place: $(TOP160_RESULTS)/3_place.odb

$(TOP160_STAMPS)/place: FORCE | $(TOP160_RESULTS)/2_floorplan.odb
	@$(call top_stamp,$(TOP160_RESULTS)/2_floorplan.odb $(TOP_FLOW)/config.mk $(TOP160_FLOW)/config.mk flow/corner_rc.tcl \
	    $(TOP_FLOW)/channels.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP160_FLOW)/global_place.tcl $(TOP160_FLOW)/port_flops.tcl)

$(TOP160_RESULTS)/3_place.odb: $(TOP160_STAMPS)/place
	$(TOP160_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	    do-3_place do-3_place.sdc

top160-def: $(TOP160_BUILD)/placed/vpu_top.def

$(TOP160_BUILD)/placed/vpu_top.def: $(TOP160_RESULTS)/3_place.odb
	mkdir -p $(@D)
	TOP_DB=$< TOP_DEF=$@ TOP_VERILOG=$(@D)/vpu_top.v $(LAYOUT_CMD) $(TOP_FLOW)/export.tcl > $(@D)/export.log 2>&1 \
	    || (tail -20 $(@D)/export.log; exit 1)

top160-timing: $(TOP160_RESULTS)/3_place.odb
	mkdir -p $(TOP160_BUILD)/placed
	TOP_DB=$< TOP_SDC=$(TOP160_SDC) TOP_LIBS="$(TOP160_LIBS_slow)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(LAYOUT_CMD) $(TOP_FLOW)/timing.tcl > $(TOP160_BUILD)/placed/timing.rpt 2>&1
	grep -E '^(wns|tns|worst slack)' $(TOP160_BUILD)/placed/timing.rpt

# constraints before routing, by the sign-off command
top160-early: $(TOP160_BUILD)/placed/vpu_top.def
	signoff run $(TOP160_SIGNOFF) --early $< --out $(TOP160_BUILD)/early

# clock trees, then timing and hold repair at both corners
top160-cts: $(TOP160_RESULTS)/4_cts.odb

$(TOP160_STAMPS)/cts: FORCE | $(TOP160_RESULTS)/3_place.odb
	@$(call top_stamp,$(TOP160_RESULTS)/3_place.odb $(TOP_FLOW)/config.mk $(TOP160_FLOW)/config.mk flow/corner_rc.tcl \
	    $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/channels.tcl $(TOP160_SDC))

$(TOP160_RESULTS)/4_cts.odb: $(TOP160_STAMPS)/cts
	$(TOP160_ORFS) do-cts

# global route, judged before the detailed router starts, then detailed route with the router's antenna repair
top160-grt: $(TOP160_RESULTS)/5_1_grt.odb

$(TOP160_STAMPS)/grt: FORCE | $(TOP160_RESULTS)/4_cts.odb
	@$(call top_stamp,$(TOP160_RESULTS)/4_cts.odb $(TOP_FLOW)/config.mk $(TOP160_FLOW)/config.mk flow/corner_rc.tcl \
	    $(TOP_FLOW)/layers.tcl)

$(TOP160_RESULTS)/5_1_grt.odb: $(TOP160_STAMPS)/grt
	$(TOP160_ORFS) do-5_1_grt
	python3 $(SLICE_FLOW)/route_ready.py --metrics $(TOP160_LOGS)/5_1_grt.json \
	    --congestion $(TOP160_BUILD)/orfs/reports/ihp-sg13g2/vpu_top/base/congestion.rpt || (mv $@ $@.rejected; exit 1)

top160-route: $(TOP160_RESULTS)/5_route.odb

$(TOP160_STAMPS)/route: FORCE | $(TOP160_RESULTS)/5_1_grt.odb
	@$(call top_stamp,$(TOP160_RESULTS)/5_1_grt.odb $(TOP_FLOW)/config.mk $(TOP160_FLOW)/config.mk flow/corner_rc.tcl)

$(TOP160_RESULTS)/5_route.odb: $(TOP160_STAMPS)/route
	$(TOP160_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and GDS
top160-final: $(TOP160_FINAL)/vpu_top.def

$(TOP160_STAMPS)/final: FORCE | $(TOP160_RESULTS)/5_route.odb
	@$(call top_stamp,$(TOP160_RESULTS)/5_route.odb)

$(TOP160_FINAL)/vpu_top.def: $(TOP160_STAMPS)/final
	$(TOP160_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(@D)
	cp $(TOP160_RESULTS)/6_final.def $@
	TOP_DB=$(TOP160_RESULTS)/6_final.odb TOP_VERILOG=$(@D)/vpu_top.v $(LAYOUT_CMD) $(TOP_FLOW)/export.tcl \
	    > $(@D)/export.log 2>&1 || (tail -20 $(@D)/export.log; exit 1)

top160-gds: $(TOP160_FINAL)/vpu_top.gds

$(TOP160_STAMPS)/gds: FORCE | $(TOP160_FINAL)/vpu_top.def
	@$(call top_stamp,$(TOP160_RESULTS)/6_final.def $(TOP160_SLICE_GDS))

$(TOP160_FINAL)/vpu_top.gds: $(TOP160_STAMPS)/gds
	$(TOP160_ORFS) do-gds
	cp $(TOP160_RESULTS)/6_final.gds $@

top160-final-checks: $(TOP160_FINAL)/vpu_top.def
	python3 scripts/check_approved.py --approved $(TOP160_BUILD)/cells/approved.txt $(TOP160_FINAL)/vpu_top.v $<

top160-final-timing: $(TOP160_RESULTS)/5_route.odb
	mkdir -p $(TOP160_FINAL)
	$(foreach corner,slow fast,TOP_DB=$< TOP_SDC=$(TOP160_SDC) TOP_LIBS="$(TOP160_LIBS_$(corner))" TOP_CORNER=$(corner) \
	    TOP_PARASITICS=extract TOP_SPEF=$(TOP160_FINAL)/vpu_top_$(corner).spef PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(LAYOUT_CMD) $(TOP_FLOW)/routed_timing.tcl > $(TOP160_FINAL)/timing_$(corner).rpt 2>&1;)
	grep -E '^(corner|wns|tns|worst slack|hold cells)' $(TOP160_FINAL)/timing_slow.rpt $(TOP160_FINAL)/timing_fast.rpt

top160-routed-picture: $(TOP160_PICTURE)

$(TOP160_PICTURE): $(TOP160_FINAL)/vpu_top.def
	mkdir -p $(@D)
	klayout -zz -rd def_file=$< -rd lefs="$(TOP160_LEFS)" -rd png=$(abspath $@) -rd width=900 -r $(TOP_FLOW)/picture.py

# hand-off bundle of the grade, in a folder of its own, and its constraints read back against the grade's sign-off
# The bundle's rules are release 1.2's with the grade's layout, views, sign-off run and constraints named on the
# command line, relative to the checkout, so that make takes the layout as it stands.
TOP160_HANDOFF_VARIABLES := TOP_HANDOFF=build/vpu_top_160/handoff TOP_HANDOFF_LAYOUT=build/vpu_top_160/final \
    TOP_HANDOFF_DB=build/vpu_top_160/orfs/results/ihp-sg13g2/vpu_top/base/6_final.odb \
    TOP_HANDOFF_SLICE_VIEWS=build/vpu_slice_160/views TOP_HANDOFF_SLICE_LEF=build/vpu_slice_160/views/vpu_slice.lef \
    TOP_HANDOFF_SLICE_LAYOUT=build/vpu_slice_160/final \
    TOP_HANDOFF_SLICE_DB=build/vpu_slice_160/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
    TOP_HANDOFF_SIGNOFF=build/vpu_top_160/signoff TOP_HANDOFF_FLOW_SDC=constraints/vpu_top_160.sdc \
    TOP_HANDOFF_MODE_SDC=constraints/vpu_top_160_

.PHONY: handoff-160 top160-sdc-readback top160-port-table top160-crossing-slack

handoff-160:
	$(MAKE) --no-print-directory handoff $(TOP160_HANDOFF_VARIABLES)

top160-sdc-readback:
	$(MAKE) --no-print-directory top-sdc-readback $(TOP160_HANDOFF_VARIABLES)

# port timing of the grade's hand-off views, committed as doc/integration_ports_160.rst
top160-port-table:
	$(MAKE) --no-print-directory port-table $(TOP160_HANDOFF_VARIABLES) TOP_PORT_TABLE=doc/integration_ports_160.rst \
	    TOP_PORT_LIMITS=signoff/vpu_top_160.limits.toml

top160-crossing-slack:
	$(MAKE) --no-print-directory top-crossing-slack $(TOP160_HANDOFF_VARIABLES)
