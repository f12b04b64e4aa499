# Release 1.8: the spare base's top laid out again from the RTL of release 1.7 with the distributor mended
#
# The series in eco/distributor/ is applied after those of releases 1.4 and 1.7 to a copy of their patched sources,
# so that the checkout keeps the frozen sources and the locked bench patch. The patched RTL is synthesized with
# release 1.0's script, constraints, approved list and slice views, and the compact flow with its spares on lays the
# netlist out in build/vpu_top_spare2/ on release 1.6's spare slice, in release 1.6's outline, pins and macro places.

SPARE2_BUILD := $(abspath $(BUILD)/spare2)
SPARE2_SRC := $(SPARE2_BUILD)/src
SPARE2_PATCHES := $(addprefix eco/distributor/,$(shell cat eco/distributor/series))
SPARE2_NETLIST := $(SPARE2_BUILD)/synth/vpu_top.v
SPARE2_RTL = $(wildcard $(subst rtl/,$(SPARE2_SRC)/rtl/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vpu_top.json"))["files"]))')))
SPARE2_TOP_BUILD := $(abspath build/vpu_top_spare2)

.PHONY: spare2-src spare2-synth

spare2-src: $(SPARE2_SRC)/applied

$(SPARE2_BUILD)/stamps/src: $(METAL_SRC)/applied FORCE
	@$(call top_stamp,$(METAL_SRC)/applied eco/distributor/series $(SPARE2_PATCHES))

$(SPARE2_SRC)/applied: $(SPARE2_BUILD)/stamps/src
	rm -rf $(SPARE2_SRC)
	mkdir -p $(SPARE2_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $(SPARE2_SRC)/
	for patch in $(SPARE2_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(SPARE2_SRC) < $$patch || exit 1; done
	cp $< $@

spare2-synth: $(SPARE2_NETLIST)

$(SPARE2_BUILD)/stamps/synth: $(SPARE2_SRC)/applied $(TOP_BUILD)/cells/approved.mk FORCE
	@$(call top_stamp,$(SPARE2_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_BUILD)/cells/approved.tcl $(TOP_SLICE_FILES))

$(SPARE2_NETLIST): $(SPARE2_BUILD)/stamps/synth
	mkdir -p $(SPARE2_BUILD)
	DESIGN_NAME=vpu_top SYNTH_OUT=$(SPARE2_BUILD)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_LEFS="$(TOP_LEFS)" APPROVED_TCL=$(TOP_BUILD)/cells/approved.tcl \
	SYNTH_RTL="$(SPARE2_RTL)" SYNTH_INCLUDE_DIRS="" SYNTH_BLACKBOXES="vpu_slice" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_CMD) > $(SPARE2_BUILD)/synth.log 2>&1 || (tail -20 $(SPARE2_BUILD)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SPARE2_BUILD)/synth/results.rpt

# layout: top-spare2-X makes the compact derivative's top-compact-X with these settings
# The signal pins are release 1.6's, taken from its placed DEF by flow/spare2/pins.tcl, which the flow runs in place
# of its I/O placer.
SPARE2_PIN_DEF := $(SPARE_TOP_BUILD)/placed/vpu_top.def
SPARE2_TOP_SETTINGS := $(SPARE_SLICE_SETTINGS) TOPC_BUILD=$(SPARE2_TOP_BUILD) TOPC_SPARES=on \
    TOPC_NETLIST=$(SPARE2_NETLIST) TOPC_SIGNOFF=signoff/vpu_top_spare2.toml \
    TOPC_PICTURE=doc/images/vpu_top_spare2_routed.png \
    TOPC_ORFS_SETTINGS="FOOTPRINT_TCL=$(abspath flow/spare2/pins.tcl) TOP_PIN_DEF=$(SPARE2_PIN_DEF)" \
    TOPC_SETTING_FILES="flow/spare2/pins.tcl $(SPARE2_PIN_DEF)"

top-spare2-%: FORCE
	$(MAKE) --no-print-directory top-compact-$* $(SPARE2_TOP_SETTINGS)

.PHONY: spare-check-top2-placed

spare-check-top2-placed:
	$(call spare_check,$(SPARE2_TOP_BUILD)/placed/vpu_top.def,$(SPARE_REGIONS_TOP),$(SPARE_SLICE_BUILD)/views/vpu_slice.lef)
