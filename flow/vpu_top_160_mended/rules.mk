# Release 1.8 at the 160 MHz grade: the grade's top laid out again from release 1.8's mended netlist
#
# The grade's rules run with these settings in build/vpu_top_160_mended/, on the grade's slice and its views, and the
# signal pins are release 1.3's, taken from its placed DEF by the footprint hook of release 1.8's compact top. The
# netlist is the one that the compact top takes (flow/spare2/rules.mk), synthesized at 140 MHz as release 1.3's was.

TOP160M_BUILD := $(abspath build/vpu_top_160_mended)
TOP160M_PIN_DEF := $(abspath build/vpu_top_160/placed/vpu_top.def)
TOP160M_SETTINGS := TOP160_BUILD=$(TOP160M_BUILD) TOP160_NETLIST=$(SPARE2_NETLIST) \
    TOP160_SIGNOFF=signoff/vpu_top_160_mended.toml TOP160_PICTURE=doc/images/vpu_top_160_mended_routed.png \
    TOP160_ORFS_SETTINGS="FOOTPRINT_TCL=$(abspath flow/spare2/pins.tcl) TOP_PIN_DEF=$(TOP160M_PIN_DEF)" \
    TOP160_SETTING_FILES="flow/spare2/pins.tcl $(TOP160M_PIN_DEF)"

# top160-mended-X makes the grade's top160-X with these settings
top160-mended-%: FORCE
	$(MAKE) --no-print-directory top160-$* $(TOP160M_SETTINGS)

# hand-off bundle, relative to the checkout, with the grade's documents and the new port table
TOP160M_HANDOFF_VARIABLES := TOP_HANDOFF=build/vpu_top_160_mended/handoff TOP_HANDOFF_LAYOUT=build/vpu_top_160_mended/final \
    TOP_HANDOFF_DB=build/vpu_top_160_mended/orfs/results/ihp-sg13g2/vpu_top/base/6_final.odb \
    TOP_HANDOFF_SLICE_VIEWS=build/vpu_slice_160/views TOP_HANDOFF_SLICE_LEF=build/vpu_slice_160/views/vpu_slice.lef \
    TOP_HANDOFF_SLICE_LAYOUT=build/vpu_slice_160/final \
    TOP_HANDOFF_SLICE_DB=build/vpu_slice_160/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
    TOP_HANDOFF_SIGNOFF=build/vpu_top_160_mended/signoff TOP_HANDOFF_FLOW_SDC=constraints/vpu_top_160.sdc \
    TOP_HANDOFF_MODE_SDC=constraints/vpu_top_160_ \
    TOP_HANDOFF_DOCS="doc/integration.rst doc/integration_ports_160_mended.rst doc/integration_layout.rst"

.PHONY: handoff-160-mended top160-mended-sdc-readback top160-mended-port-table lef-compare-160-mended \
    top160-mended-scan-shift own-checks-160-mended

handoff-160-mended:
	@test -s build/vpu_top_160_mended/signoff/report.json || { echo "no sign-off run in \
	    build/vpu_top_160_mended/signoff: run sign-off on vpu_top_160_mended first"; exit 1; }
	$(MAKE) --no-print-directory handoff $(TOP160M_HANDOFF_VARIABLES)

top160-mended-sdc-readback:
	$(MAKE) --no-print-directory top-sdc-readback $(TOP160M_HANDOFF_VARIABLES)

# port timing of the hand-off views, committed as doc/integration_ports_160_mended.rst
top160-mended-port-table:
	$(MAKE) --no-print-directory port-table $(TOP160M_HANDOFF_VARIABLES) \
	    TOP_PORT_TABLE=doc/integration_ports_160_mended.rst TOP_PORT_LIMITS=signoff/vpu_top_160.limits.toml

# abstract against release 1.3's, equal in shapes, so the chip places it where it placed releases 1.3 and 1.4
lef-compare-160-mended:
	python3 scripts/lef_compare.py --labels 1.3 1.8 build/vpu_top_160/handoff/vpu_top.lef \
	    build/vpu_top_160_mended/handoff/vpu_top.lef

# scan shift through every chain, traced from the layout's own stitching log
top160-mended-scan-shift:
	$(SCAN_SHIFT) --top vpu_top --netlist build/vpu_top_160_mended/final/vpu_top.v --netlist $(SLICE160_FINAL)/vpu_slice.v \
	    --stitch-log vpu_top=build/vpu_top_160_mended/orfs/logs/ihp-sg13g2/vpu_top/base/3_3_place_gp.log \
	    --stitch-log vpu_slice=$(SLICE160_LOGS)/3_3_place_gp.log --out $(SCAN_BUILD)/vpu_top_160_mended

# the grade's own checks on the mended top
CHECK_160M := $(filter-out CHECK_TOP_% CHECK_FLAT=% CHECK_CAPTURE=% CHECK_IR_FED=% CHECK_IR_FED_CONFIG=% \
    CHECK_IR_ENDS=% CHECK_IR_ENDS_CONFIG=% CHECK_ANTENNA_GDS=% CHECK_ANTENNA=%,$(CHECK_160)) \
    CHECK_TOP_DEF=build/vpu_top_160_mended/final/vpu_top.def \
    CHECK_TOP_NETLIST=build/vpu_top_160_mended/final/vpu_top.v \
    CHECK_TOP_DB=build/vpu_top_160_mended/orfs/results/ihp-sg13g2/vpu_top/base/6_final.odb \
    CHECK_TOP_SIGNOFF=build/vpu_top_160_mended/signoff \
    CHECK_TOP_CONFIG=signoff/vpu_top_160_mended.toml \
    CHECK_FLAT=$(CHECK_BUILD)/flat_160_mended \
    CHECK_CAPTURE=$(CHECK_BUILD)/flat_capture_160_mended \
    CHECK_IR_FED=$(CHECK_BUILD)/slice_ir_fed_160_mended \
    CHECK_IR_FED_CONFIG=$(CHECK_BUILD)/vpu_slice_160_mended_fed.toml \
    CHECK_IR_ENDS=$(CHECK_BUILD)/top_ir_ends_160_mended \
    CHECK_IR_ENDS_CONFIG=$(CHECK_BUILD)/vpu_top_160_mended_ends.toml \
    CHECK_ANTENNA_GDS=build/vpu_top_160_mended/final/vpu_top.gds \
    CHECK_ANTENNA=$(CHECK_BUILD)/antenna_deck_160_mended \
    PORT_FLOPS_DEF=build/vpu_top_160_mended/final/vpu_top.def

own-checks-160-mended: slice160-def
	@$(call own_checks,$(OWN_CHECKS_160),$(CHECK_160M))
