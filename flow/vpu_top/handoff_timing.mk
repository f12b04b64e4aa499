# vpu_top hand-off timing rules, included from flow/vpu_top/rules.mk, whose variables they use

TOP_SDC_WORK := $(TOP_HANDOFF)_sdc
TOP_HANDOFF_SDCS := $(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_SDC_FILES))

# OpenROAD reads the routed DEF only with the platform's technology LEF, which has the generated vias.
TOP_SDC_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(filter-out %/sg13g2_tech.lef,$(TOP_HANDOFF_LEFS))

# sign-off's corners, parasitics and cell library
TOP_CORNER_NAME_slow := slow_1p08V_125C
TOP_CORNER_NAME_typ := typ_1p20V_25C
TOP_CORNER_NAME_fast := fast_1p32V_m40C
top_signoff_spef = $(TOP_HANDOFF_SIGNOFF)/parasitics/$(TOP_CORNER_NAME_$(1)).spef
top_signoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(TOP_CORNER_NAME_$(1)).lib \
    $(filter-out %/sg13g2_stdcell_$(TOP_CORNER_NAME_$(1)).lib,$(TOP_HANDOFF_LIBS_$(1)))
TOP_SDC_PROCEDURES := /opt/signoff/sdc.tcl

.PHONY: top-handoff-sdc top-sdc-readback port-table handoff-timing-cases top-crossing-slack

# standalone SDC of each mode and corner
# The generator sources the mode's committed SDC as sign-off does, with one corner loaded from sign-off's
# parasitics and cell library of that corner, and writes every command with its values resolved and its comments
# kept. A file for both corners would have to name one reference register for both, where sign-off names the
# nearest in each corner's own run.
top-handoff-sdc: $(TOP_HANDOFF_SDCS)

# $(call top_handoff_sdc_sources,MODE,CORNER)
top_handoff_sdc_sources = $(TOP_HANDOFF_MODE_SDC)$(1).sdc $(TOP_HANDOFF_FLOW_SDC) $(TOP_HANDOFF_LAYOUT)/vpu_top.def \
    $(TOP_HANDOFF_SIGNOFF)/report.json $(call top_signoff_spef,$(2)) $(call top_signoff_libs,$(2)) \
    $(TOP_SDC_PROCEDURES) $(TOP_FLOW)/handoff_sdc.tcl

# $(call top_handoff_sdc,CORNER), for the mode of the target's stem
top_handoff_sdc = mkdir -p $(@D) $(TOP_SDC_WORK) && \
    TOP_MODE=$* TOP_MODE_SDC=$(TOP_HANDOFF_MODE_SDC)$*.sdc TOP_CORNER=$(1) TOP_CORNER_NAME=$(TOP_CORNER_NAME_$(1)) \
    PROJECT_ROOT=$(CURDIR) TOP_SIGNOFF_REPORT=$(TOP_HANDOFF_SIGNOFF)/report.json \
    TOP_LIBS="$(call top_signoff_libs,$(1))" TOP_LEFS="$(TOP_SDC_LEFS)" \
    TOP_DEF=$(abspath $(TOP_HANDOFF_LAYOUT))/vpu_top.def TOP_SPEF=$(call top_signoff_spef,$(1)) \
    TOP_HANDOFF_SDC=$@ TOP_SDC_TIMER=$(TOP_SDC_WORK)/vpu_top_$*_$(1)_timer.sdc \
    openroad -no_splash -no_init -threads 1 -exit $(TOP_FLOW)/handoff_sdc.tcl > $(TOP_SDC_WORK)/$*_$(1).log 2>&1 \
    || (tail -20 $(TOP_SDC_WORK)/$*_$(1).log; rm -f $@; exit 1)

$(filter %_slow.sdc,$(TOP_HANDOFF_SDCS)): $(TOP_HANDOFF)/vpu_top_%_slow.sdc: $(call top_handoff_sdc_sources,%,slow)
	$(call top_handoff_sdc,slow)

$(filter %_typ.sdc,$(TOP_HANDOFF_SDCS)): $(TOP_HANDOFF)/vpu_top_%_typ.sdc: $(call top_handoff_sdc_sources,%,typ)
	$(call top_handoff_sdc,typ)

$(filter %_fast.sdc,$(TOP_HANDOFF_SDCS)): $(TOP_HANDOFF)/vpu_top_%_fast.sdc: $(call top_handoff_sdc_sources,%,fast)
	$(call top_handoff_sdc,fast)

# read-back in plain OpenSTA against the sign-off run of this layout
# Each corner's file is timed at its own corner. With sign-off's parasitics and cell library the slacks must agree
# within TOP_SDC_TOLERANCE_PS, and the budgets must count from sign-off's reference registers. The kit's cell
# library and the hand-off parasitics are timed beside them for the record.
TOP_SDC_READBACK ?= $(TOP_SDC_WORK)/readback
TOP_SDC_EXTRA ?=
TOP_SDC_TOLERANCE_PS ?= 5

# $(call top_sdc_readback,WORK,EXTRA_SDC,FILE_CORNERS)
# FILE_CORNERS, if given, names for each corner of TOP_SDC_CORNERS in turn the corner whose file is read there.
top_sdc_pairs = $(join $(TOP_SDC_CORNERS),$(addprefix =,$(or $(1),$(TOP_SDC_CORNERS))))
top_sdc_readback = python3 $(TOP_FLOW)/sdc_readback.py --work $(1) --netlist $(TOP_HANDOFF)/vpu_top.v \
    --def $(TOP_HANDOFF_LAYOUT)/vpu_top.def \
    $(foreach mode,$(TOP_MODES),--source-sdc $(mode)=$(TOP_HANDOFF_MODE_SDC)$(mode).sdc \
        $(foreach pair,$(call top_sdc_pairs,$(3)),$(foreach corner,$(firstword $(subst =, ,$(pair))), \
            --sdc $(mode)_$(corner)=$(TOP_HANDOFF)/vpu_top_$(mode)_$(lastword $(subst =, ,$(pair))).sdc \
            --timer $(mode)_$(corner)=$(TOP_SDC_WORK)/vpu_top_$(mode)_$(corner)_timer.sdc))) \
    $(if $(2),--extra-sdc $(2)) \
    $(foreach corner,$(TOP_SDC_CORNERS),--handoff-spef $(corner)=$(TOP_HANDOFF)/vpu_top_$(corner).spef \
        --handoff-libs $(corner)="$(TOP_HANDOFF_LIBS_$(corner))" \
        --signoff-libs $(corner)="$(call top_signoff_libs,$(corner))") \
    --signoff $(TOP_HANDOFF_SIGNOFF) --tolerance-ps $(TOP_SDC_TOLERANCE_PS) --jobs 2

top-sdc-readback: $(TOP_HANDOFF_SDCS) $(TOP_HANDOFF)/vpu_top.v
	$(call top_sdc_readback,$(TOP_SDC_READBACK),$(TOP_SDC_EXTRA))

# port timing of the hand-off Liberty views, for the integration notes
# The table is committed, and this target writes it afresh from the present views.
TOP_PORT_TABLE ?= doc/integration_ports.rst
TOP_PORT_LIMITS ?= signoff/vpu_top.limits.toml

port-table: $(TOP_HANDOFF)/vpu_top_slow.lib $(TOP_HANDOFF)/vpu_top_fast.lib $(TOP_HANDOFF)/vpu_top.v
	python3 $(TOP_FLOW)/port_timing.py \
	    --liberty slow=$(TOP_HANDOFF)/vpu_top_slow.lib --liberty fast=$(TOP_HANDOFF)/vpu_top_fast.lib \
	    --cells slow=$(firstword $(TOP_SLOW_LIBS)) --cells fast=$(firstword $(TOP_FAST_LIBS)) \
	    --netlist $(TOP_HANDOFF)/vpu_top.v --limits $(TOP_PORT_LIMITS) --out $(TOP_PORT_TABLE)

# each check on its bad input from tests/cases, where every one must fail, and for the reason given
# The corner case reads the slow corner's files at the fast corner and the fast corner's at the slow one.
top_swapped_corners := $(subst swap,fast,$(subst fast,slow,$(subst slow,swap,$(TOP_SDC_CORNERS))))

handoff-timing-cases: $(TOP_HANDOFF_SDCS) $(TOP_HANDOFF)/vpu_top.v
	@mkdir -p $(TOP_SDC_WORK)
	@failed=""; \
	expect_fail() { \
	  name=$$1; pattern=$$2; log=$(TOP_SDC_WORK)/case_$$3.log; shift 3; echo "=== $$name"; \
	  if "$$@" > $$log 2>&1; then failed="$$failed $$name"; \
	  elif ! grep -qE "$$pattern" $$log; then echo "failed without $$pattern"; failed="$$failed $$name"; fi; \
	  cat $$log; \
	}; \
	expect_fail "read-back, setup uncertainty 50 ps short" "^FAIL func setup at the slow corner" uncertainty \
	    $(call top_sdc_readback,$(TOP_SDC_WORK)/readback_case,tests/cases/vpu_top_short_uncertainty.sdc); \
	expect_fail "read-back, the slow and fast files swapped" \
	    "^FAIL func at the slow corner: .* sign-off's from" corners \
	    $(call top_sdc_readback,$(TOP_SDC_WORK)/readback_corners,,$(top_swapped_corners)); \
	expect_fail "port table, view without sb_ready" "sb_ready" port_table python3 $(TOP_FLOW)/port_timing.py \
	    --liberty slow=tests/cases/vpu_top_missing_pin.lib --liberty fast=tests/cases/vpu_top_missing_pin.lib \
	    --cells slow=$(firstword $(TOP_SLOW_LIBS)) --cells fast=$(firstword $(TOP_FAST_LIBS)) \
	    --netlist tests/cases/vpu_top_four_ports.v --limits signoff/vpu_top.limits.toml \
	    --out $(TOP_SDC_WORK)/integration_ports_case.rst; \
	if [ -n "$$failed" ]; then echo "passed on a bad input:$$failed"; exit 1; fi; \
	echo "every hand-off timing check failed on its bad input"

# worst slack of the paths between the two clocks, which bounds the skew that the chip may leave between them
# Each corner is timed with its own file and sign-off's parasitics and cell library.
TOP_CROSSING := $(TOP_SDC_WORK)/crossing

top-crossing-slack: $(TOP_HANDOFF)/vpu_top_func_slow.sdc $(TOP_HANDOFF)/vpu_top_func_fast.sdc $(TOP_HANDOFF)/vpu_top.v
	mkdir -p $(TOP_CROSSING)
	for corner in slow fast; do \
	  libs="$(call top_signoff_libs,slow)"; spef=$(call top_signoff_spef,slow); \
	  [ $$corner = fast ] && { libs="$(call top_signoff_libs,fast)"; spef=$(call top_signoff_spef,fast); }; \
	  test -s $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
	  CROSSING_LIBS="$$libs" CROSSING_NETLIST=$(TOP_HANDOFF)/vpu_top.v CROSSING_SPEF=$$spef \
	  CROSSING_SDC=$(TOP_HANDOFF)/vpu_top_func_$$corner.sdc \
	    sta -no_splash -threads 1 -exit $(TOP_FLOW)/crossing_slack.tcl \
	    > $(TOP_CROSSING)/$$corner.log 2>&1 || { tail -20 $(TOP_CROSSING)/$$corner.log; exit 1; }; \
	  grep '^crossing' $(TOP_CROSSING)/$$corner.log | sed "s/^/$$corner /"; \
	done
