# Hand-off bundle of the spare base, from the released hand-off rules

# As for release 1.5, the paths are relative to the checkout, so make takes the layout as it stands. The bundle
# carries the new chain description and the spare maps with the notes.
TOPS_HANDOFF_SIGNOFF ?= build/vpu_top_spare/signoff
TOPS_HANDOFF_DOCS := doc/integration.rst doc/integration_ports_compact.rst doc/integration_layout_compact.rst \
    doc/spare_map_slice.rst doc/spare_map_top.rst
TOPS_HANDOFF_VARIABLES = TOP_HANDOFF=build/vpu_top_spare/handoff TOP_HANDOFF_LAYOUT=build/vpu_top_spare/final \
    TOP_HANDOFF_DB=build/vpu_top_spare/antenna/vpu_top.odb \
    TOP_HANDOFF_SLICE_VIEWS=build/vpu_slice_spare/views TOP_HANDOFF_SLICE_LEF=build/vpu_slice_spare/views/vpu_slice.lef \
    TOP_HANDOFF_SLICE_LAYOUT=build/vpu_slice_spare/final \
    TOP_HANDOFF_SLICE_DB=build/vpu_slice_spare/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
    TOP_HANDOFF_SIGNOFF=$(TOPS_HANDOFF_SIGNOFF) TOP_HANDOFF_FLOW_SDC=constraints/vpu_top.sdc \
    TOP_HANDOFF_MODE_SDC=constraints/vpu_top_ TOP_HANDOFF_DOCS="$(TOPS_HANDOFF_DOCS)"

.PHONY: handoff-spare top-spare-sdc-readback lef-compare-spare

handoff-spare:
	@test -s $(TOPS_HANDOFF_SIGNOFF)/report.json || { echo "no sign-off run in $(TOPS_HANDOFF_SIGNOFF): run sign-off \
	    on vpu_top_spare first, or name a run of the same DEF with TOPS_HANDOFF_SIGNOFF=FOLDER"; exit 1; }
	$(MAKE) --no-print-directory handoff $(TOPS_HANDOFF_VARIABLES)

top-spare-sdc-readback:
	$(MAKE) --no-print-directory top-sdc-readback $(TOPS_HANDOFF_VARIABLES)

# abstracts of release 1.5 and of the spare base, whose shapes must be equal at both levels
# The antenna figures are listed apart, as make lef-compare lists them.
lef-compare-spare:
	@status=0; \
	echo "=== vpu_slice, release 1.5 and 1.6"; \
	python3 scripts/lef_compare.py --labels 1.5 1.6 build/vpu_slice_compact/views/vpu_slice.lef \
	    build/vpu_slice_spare/views/vpu_slice.lef || status=1; \
	echo "=== vpu_top, release 1.5 and 1.6"; \
	python3 scripts/lef_compare.py --labels 1.5 1.6 build/vpu_top_compact/handoff/vpu_top.lef \
	    build/vpu_top_spare/handoff/vpu_top.lef || status=1; \
	exit $$status
