# Hand-off bundle of release 1.7, from the released hand-off rules

# The bundle takes the changed top's database and release 1.6's spare slice. The spare map with its use, the list of
# changed masks and the edit log go with the integration notes.
TOPM_HANDOFF_SIGNOFF ?= build/vpu_top_metal/signoff
TOPM_HANDOFF_DOCS := doc/integration.rst doc/integration_ports_compact.rst doc/integration_layout_compact.rst \
    doc/spare_map_slice.rst doc/spare_map_top_metal.rst doc/changed_masks_1_7.rst doc/metal_edit_log.rst
TOPM_HANDOFF_VARIABLES = TOP_HANDOFF=build/vpu_top_metal/handoff TOP_HANDOFF_LAYOUT=build/vpu_top_metal/final \
    TOP_HANDOFF_DB=build/vpu_top_metal/orfs/results/ihp-sg13g2/vpu_top/metal/6_final.odb \
    TOP_HANDOFF_SLICE_VIEWS=build/vpu_slice_spare/views TOP_HANDOFF_SLICE_LEF=build/vpu_slice_spare/views/vpu_slice.lef \
    TOP_HANDOFF_SLICE_LAYOUT=build/vpu_slice_spare/final \
    TOP_HANDOFF_SLICE_DB=build/vpu_slice_spare/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
    TOP_HANDOFF_SIGNOFF=$(TOPM_HANDOFF_SIGNOFF) TOP_HANDOFF_FLOW_SDC=constraints/vpu_top.sdc \
    TOP_HANDOFF_MODE_SDC=constraints/vpu_top_ TOP_HANDOFF_DOCS="$(TOPM_HANDOFF_DOCS)"

.PHONY: handoff-metal top-metal-sdc-readback lef-compare-metal chains-compare-metal

handoff-metal:
	@test -s $(TOPM_HANDOFF_SIGNOFF)/report.json || { echo "no sign-off run in $(TOPM_HANDOFF_SIGNOFF): run sign-off \
	    on vpu_top_metal first, or name a run of the same DEF with TOPM_HANDOFF_SIGNOFF=FOLDER"; exit 1; }
	$(MAKE) --no-print-directory handoff $(TOPM_HANDOFF_VARIABLES)

top-metal-sdc-readback:
	$(MAKE) --no-print-directory top-sdc-readback $(TOPM_HANDOFF_VARIABLES)

# abstract of release 1.7 against release 1.6's, equal in shapes
lef-compare-metal:
	python3 scripts/lef_compare.py --labels 1.6 1.7 build/vpu_top_spare/handoff/vpu_top.lef \
	    build/vpu_top_metal/handoff/vpu_top.lef

# The chains are release 1.6's, so the traced chain description must equal it line for line, its comment lines
# aside, which name the database it was traced from.
chains-compare-metal:
	@test -s build/vpu_top_spare/handoff/vpu_top_scan_chains.txt && test -s build/vpu_top_metal/handoff/vpu_top_scan_chains.txt
	bash -c "cmp <(grep -v '^#' build/vpu_top_spare/handoff/vpu_top_scan_chains.txt) \
	    <(grep -v '^#' build/vpu_top_metal/handoff/vpu_top_scan_chains.txt)"
	@echo "chain description equal to release 1.6's: $$(grep -vc '^#' build/vpu_top_metal/handoff/vpu_top_scan_chains.txt) lines"

# spare check of the changed top, which reads the edit log: the used spares exactly as logged, every other spare
# still to the base's rules, and every net that the log joins within the fanout limit
METAL_SPARE_CHECK = $(call spare_check,build/vpu_top_metal/final/vpu_top.def,$(SPARE_REGIONS_TOP),build/vpu_slice_spare/views/vpu_slice.lef) \
    --edit-log build/vpu_top_metal/eco/edit_log.tsv --edit-release "release 1.7" --edit-region $(METAL_REGION) \
    --keep-free buf,inv

.PHONY: check-spares-metal metal-docs

check-spares-metal:
	$(METAL_SPARE_CHECK)

# generated tables of the integration notes, from the checkout's build: the spare map with its use, the edit log
# and the changed masks
metal-docs: changed-masks
	$(METAL_SPARE_CHECK) --map doc/spare_map_top_metal.rst --run "$(DOC_RUN)"
	python3 flow/metal/edit_log_table.py --log build/vpu_top_metal/eco/edit_log.tsv --run "$(DOC_RUN)" \
	    --out doc/metal_edit_log.rst
	cp $(MASK_DIFF_OUT) doc/changed_masks_1_7.rst

# pictures of the changed top: whole, and the window in um around the register file's cells where the branches run,
# with what release 1.7 drew in green and what it took away in red
METAL_PICTURE := doc/images/vpu_top_metal_routed.png
METAL_PICTURE_CLOSE := doc/images/vpu_top_metal_change.png
METAL_PICTURE_WINDOW ?= 880,1060,960,1210

.PHONY: metal-pictures

metal-pictures: build/vpu_top_metal/final/vpu_top.def
	mkdir -p doc/images
	klayout -zz -rd def_file=$< -rd lefs="$(METAL_LEF_FILES)" -rd png=$(abspath $(METAL_PICTURE)) -rd width=900 \
	    -r $(TOP_FLOW)/picture.py
	klayout -zz -rd old=build/vpu_top_spare/final/vpu_top.gds -rd new=build/vpu_top_metal/final/vpu_top.gds \
	    -rd png=$(abspath $(METAL_PICTURE_CLOSE)) -rd width=500 -rd window=$(METAL_PICTURE_WINDOW) \
	    -r flow/metal/change_picture.py
