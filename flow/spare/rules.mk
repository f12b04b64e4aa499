# spare base (release 1.6): the compact derivative's flows with spare cells, included by the top Makefile
#
# The spare levels are the compact derivative's rules run with the spares on, in build folders of their own, and the
# spare top takes the spare slice's views. slice-spare-X and top-spare-X make the derivative's slice-compact-X and
# top-compact-X so.

SPARE_FLOW := flow/spare
SPARE_CLUSTER := $(SPARE_FLOW)/cluster.txt
SPARE_REGIONS_SLICE := $(SPARE_FLOW)/vpu_slice.regions
SPARE_REGIONS_TOP := $(SPARE_FLOW)/vpu_top.regions
SPARE_FILES := $(SPARE_FLOW)/spares.tcl $(SPARE_CLUSTER)
SPARE_SLICE_BUILD := $(abspath build/vpu_slice_spare)
SPARE_TOP_BUILD := $(abspath build/vpu_top_spare)

SPARE_SLICE_SETTINGS := SLICEC_BUILD=$(SPARE_SLICE_BUILD) SLICEC_SPARES=on SLICEC_SIGNOFF=signoff/vpu_slice_spare.toml \
    SLICEC_PICTURE=doc/images/vpu_slice_spare_routed.png
SPARE_TOP_SETTINGS := $(SPARE_SLICE_SETTINGS) TOPC_BUILD=$(SPARE_TOP_BUILD) TOPC_SPARES=on \
    TOPC_SIGNOFF=signoff/vpu_top_spare.toml TOPC_PICTURE=doc/images/vpu_top_spare_routed.png

slice-spare-%: FORCE
	$(MAKE) --no-print-directory slice-compact-$* $(SPARE_SLICE_SETTINGS)

top-spare-%: FORCE
	$(MAKE) --no-print-directory top-compact-$* $(SPARE_TOP_SETTINGS)

# spare check and map
# Every cluster in its region with its mix, tied gate inputs, unloaded gate outputs, and a flop with D and reset tied,
# its region's clock and its output on the next scan input alone.
SPARE_LEFS := $(SLICE_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(SLICE_SRAMS),$(SLICE_SRAM_DIR)/lef/$(sram).lef)
spare_check = python3 scripts/check_spares.py --def $(1) $(foreach lef,$(SPARE_LEFS) $(3),--lef $(lef)) \
    --approved $(SPARE_SLICE_BUILD)/cells/approved.txt --cluster $(SPARE_CLUSTER) --regions $(2)

.PHONY: spare-check-slice-placed spare-check-top-placed check-spares spare-map

spare-check-slice-placed:
	$(call spare_check,$(SPARE_SLICE_BUILD)/placed/vpu_slice.def,$(SPARE_REGIONS_SLICE))

spare-check-top-placed:
	$(call spare_check,$(SPARE_TOP_BUILD)/placed/vpu_top.def,$(SPARE_REGIONS_TOP),$(SPARE_SLICE_BUILD)/views/vpu_slice.lef)

check-spares:
	@status=0; \
	echo "=== vpu_slice_spare"; \
	$(call spare_check,$(SPARE_SLICE_BUILD)/final/vpu_slice.def,$(SPARE_REGIONS_SLICE)) || status=1; \
	echo "=== vpu_top_spare"; \
	$(call spare_check,$(SPARE_TOP_BUILD)/final/vpu_top.def,$(SPARE_REGIONS_TOP),$(SPARE_SLICE_BUILD)/views/vpu_slice.lef) \
	    || status=1; \
	exit $$status

# generated map of the spares in the documents, from the routed layouts of the checkout's build
spare-map:
	$(call spare_check,build/vpu_slice_spare/final/vpu_slice.def,$(SPARE_REGIONS_SLICE)) \
	    --map doc/spare_map_slice.rst --run "$(DOC_RUN)"
	$(call spare_check,build/vpu_top_spare/final/vpu_top.def,$(SPARE_REGIONS_TOP),build/vpu_slice_spare/views/vpu_slice.lef) \
	    --map doc/spare_map_top.rst --run "$(DOC_RUN)"
