# Hand-off bundle of release 1.8, from the released hand-off rules

# As for the spare base, the paths are relative to the checkout, so make takes the layout as it stands. The bundle
# carries the top's own chain description, port table and spare map with the notes, and the spare slice of release
# 1.6 with its map.
TOPS2_HANDOFF_SIGNOFF ?= build/vpu_top_spare2/signoff
TOPS2_HANDOFF_DOCS := doc/integration.rst doc/integration_ports_spare2.rst doc/integration_layout_compact.rst \
    doc/spare_map_slice.rst doc/spare_map_top_spare2.rst
TOPS2_HANDOFF_VARIABLES = TOP_HANDOFF=build/vpu_top_spare2/handoff TOP_HANDOFF_LAYOUT=build/vpu_top_spare2/final \
    TOP_HANDOFF_DB=build/vpu_top_spare2/antenna/vpu_top.odb \
    TOP_HANDOFF_SLICE_VIEWS=build/vpu_slice_spare/views TOP_HANDOFF_SLICE_LEF=build/vpu_slice_spare/views/vpu_slice.lef \
    TOP_HANDOFF_SLICE_LAYOUT=build/vpu_slice_spare/final \
    TOP_HANDOFF_SLICE_DB=build/vpu_slice_spare/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
    TOP_HANDOFF_SIGNOFF=$(TOPS2_HANDOFF_SIGNOFF) TOP_HANDOFF_FLOW_SDC=constraints/vpu_top.sdc \
    TOP_HANDOFF_MODE_SDC=constraints/vpu_top_ TOP_HANDOFF_DOCS="$(TOPS2_HANDOFF_DOCS)"

.PHONY: handoff-spare2 top-spare2-sdc-readback top-spare2-port-table lef-compare-spare2

handoff-spare2:
	@test -s $(TOPS2_HANDOFF_SIGNOFF)/report.json || { echo "no sign-off run in $(TOPS2_HANDOFF_SIGNOFF): run sign-off \
	    on vpu_top_spare2 first, or name a run of the same DEF with TOPS2_HANDOFF_SIGNOFF=FOLDER"; exit 1; }
	$(MAKE) --no-print-directory handoff $(TOPS2_HANDOFF_VARIABLES)

top-spare2-sdc-readback:
	$(MAKE) --no-print-directory top-sdc-readback $(TOPS2_HANDOFF_VARIABLES)

# port timing of release 1.8's hand-off views, committed as doc/integration_ports_spare2.rst
top-spare2-port-table:
	$(MAKE) --no-print-directory port-table $(TOPS2_HANDOFF_VARIABLES) TOP_PORT_TABLE=doc/integration_ports_spare2.rst \
	    TOP_PORT_LIMITS=signoff/vpu_top_spare.limits.toml

# abstract of release 1.8 against release 1.6's, equal in shapes, so the chip places it where it placed releases 1.5
# to 1.7
lef-compare-spare2:
	python3 scripts/lef_compare.py --labels 1.6 1.8 build/vpu_top_spare/handoff/vpu_top.lef \
	    build/vpu_top_spare2/handoff/vpu_top.lef
