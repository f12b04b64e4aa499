# Hand-off bundle of the compact derivative, from the released hand-off rules

# The paths are relative to the checkout, so make takes the layout as it stands and never starts one of its steps.
# The derivative has its own outline and pins, so its bundle carries its own pin and port tables with the notes.
TOPC_HANDOFF_SIGNOFF ?= build/vpu_top_compact/signoff
TOPC_HANDOFF_DOCS := doc/integration.rst doc/integration_ports_compact.rst doc/integration_layout_compact.rst
TOPC_HANDOFF_VARIABLES = TOP_HANDOFF=build/vpu_top_compact/handoff TOP_HANDOFF_LAYOUT=build/vpu_top_compact/final \
    TOP_HANDOFF_DB=build/vpu_top_compact/antenna/vpu_top.odb \
    TOP_HANDOFF_SLICE_VIEWS=build/vpu_slice_compact/views TOP_HANDOFF_SLICE_LEF=build/vpu_slice_compact/views/vpu_slice.lef \
    TOP_HANDOFF_SLICE_LAYOUT=build/vpu_slice_compact/final \
    TOP_HANDOFF_SLICE_DB=build/vpu_slice_compact/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
    TOP_HANDOFF_SIGNOFF=$(TOPC_HANDOFF_SIGNOFF) TOP_HANDOFF_FLOW_SDC=constraints/vpu_top.sdc \
    TOP_HANDOFF_MODE_SDC=constraints/vpu_top_ TOP_HANDOFF_DOCS="$(TOPC_HANDOFF_DOCS)"

.PHONY: handoff-compact top-compact-sdc-readback top-compact-port-table top-compact-layout-table

handoff-compact:
	@test -s $(TOPC_HANDOFF_SIGNOFF)/report.json || { echo "no sign-off run in $(TOPC_HANDOFF_SIGNOFF): run sign-off \
	    on vpu_top_compact first, or name a run of the same DEF with TOPC_HANDOFF_SIGNOFF=FOLDER"; exit 1; }
	$(MAKE) --no-print-directory handoff $(TOPC_HANDOFF_VARIABLES)

top-compact-sdc-readback:
	$(MAKE) --no-print-directory top-sdc-readback $(TOPC_HANDOFF_VARIABLES)

# port timing of the derivative's hand-off views, committed as doc/integration_ports_compact.rst
top-compact-port-table:
	$(MAKE) --no-print-directory port-table $(TOPC_HANDOFF_VARIABLES) TOP_PORT_TABLE=doc/integration_ports_compact.rst \
	    TOP_PORT_LIMITS=signoff/vpu_top_compact.limits.toml

# outline, pin and strap tables of the derivative, committed as doc/integration_layout_compact.rst
top-compact-layout-table: $(TOPC_FINAL)/vpu_top.def
	python3 scripts/integration_layout.py --def $< --run "$(DOC_RUN)" --out doc/integration_layout_compact.rst
