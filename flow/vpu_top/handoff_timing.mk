# vpu_top hand-off timing rules, included from flow/vpu_top/rules.mk, whose variables they use

TOP_SDC_WORK := $(TOP_BUILD)/handoff_sdc
TOP_MODES := func shift
TOP_HANDOFF_SDCS := $(foreach mode,$(TOP_MODES),$(TOP_HANDOFF)/vpu_top_$(mode).sdc)

# OpenROAD reads the routed DEF only with the platform's technology LEF, which has the generated vias.
TOP_SDC_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(filter-out %/sg13g2_tech.lef,$(TOP_LEFS))

.PHONY: top-handoff-sdc top-sdc-readback port-table handoff-timing-cases top-crossing-slack

# standalone SDC of each mode
# The generator sources the mode's committed SDC as sign-off does, at both corners of the hand-off parasitics, and
# writes every command with its values resolved and its comments kept.
top-handoff-sdc: $(TOP_HANDOFF_SDCS)

$(TOP_HANDOFF_SDCS): $(TOP_HANDOFF)/vpu_top_%.sdc: constraints/vpu_top_%.sdc $(TOP_SDC) $(TOP_BUILD)/final/vpu_top.def \
        $(TOP_HANDOFF)/vpu_top_slow.spef $(TOP_HANDOFF)/vpu_top_fast.spef $(TOP_FLOW)/handoff_sdc.tcl
	mkdir -p $(@D) $(TOP_SDC_WORK)
	TOP_MODE=$* TOP_MODE_SDC=constraints/vpu_top_$*.sdc PROJECT_ROOT=$(CURDIR) \
	TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" TOP_FAST_LIBS="$(TOP_FAST_LIBS)" TOP_LEFS="$(TOP_SDC_LEFS)" \
	TOP_DEF=$(TOP_BUILD)/final/vpu_top.def \
	TOP_SLOW_SPEF=$(TOP_HANDOFF)/vpu_top_slow.spef TOP_FAST_SPEF=$(TOP_HANDOFF)/vpu_top_fast.spef \
	TOP_HANDOFF_SDC=$@ TOP_SDC_TIMER=$(TOP_SDC_WORK)/vpu_top_$*_timer.sdc \
	    openroad -no_splash -no_init -threads 1 -exit $(TOP_FLOW)/handoff_sdc.tcl > $(TOP_SDC_WORK)/$*.log 2>&1 \
	    || (tail -20 $(TOP_SDC_WORK)/$*.log; rm -f $@; exit 1)

# read-back in plain OpenSTA against a sign-off run with the slack check on this layout
# With sign-off's parasitics and cell library the slacks must agree within TOP_SDC_TOLERANCE_PS. The kit's cell
# library and the hand-off parasitics are timed beside them for the record.
TOP_SDC_SIGNOFF ?= $(TOP_BUILD)/signoff
TOP_SDC_READBACK ?= $(TOP_SDC_WORK)/readback
TOP_SDC_EXTRA ?=
TOP_SDC_TOLERANCE_PS ?= 5
TOP_SIGNOFF_SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(filter-out %/sg13g2_stdcell_slow_1p08V_125C.lib,$(TOP_SLOW_LIBS))
TOP_SIGNOFF_FAST_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(filter-out %/sg13g2_stdcell_fast_1p32V_m40C.lib,$(TOP_FAST_LIBS))

# $(call top_sdc_readback,WORK,EXTRA_SDC)
top_sdc_readback = python3 $(TOP_FLOW)/sdc_readback.py --work $(1) --netlist $(TOP_HANDOFF)/vpu_top.v \
    --def $(TOP_BUILD)/final/vpu_top.def \
    $(foreach mode,$(TOP_MODES),--sdc $(mode)=$(TOP_HANDOFF)/vpu_top_$(mode).sdc \
        --timer $(mode)=$(TOP_SDC_WORK)/vpu_top_$(mode)_timer.sdc --source-sdc $(mode)=constraints/vpu_top_$(mode).sdc) \
    $(if $(2),--extra-sdc $(2)) \
    --handoff-spef slow=$(TOP_HANDOFF)/vpu_top_slow.spef --handoff-spef fast=$(TOP_HANDOFF)/vpu_top_fast.spef \
    --handoff-libs slow="$(TOP_SLOW_LIBS)" --handoff-libs fast="$(TOP_FAST_LIBS)" \
    --signoff $(TOP_SDC_SIGNOFF) \
    --signoff-libs slow="$(TOP_SIGNOFF_SLOW_LIBS)" --signoff-libs fast="$(TOP_SIGNOFF_FAST_LIBS)" \
    --tolerance-ps $(TOP_SDC_TOLERANCE_PS) --jobs 2

top-sdc-readback: $(TOP_HANDOFF_SDCS) $(TOP_HANDOFF)/vpu_top.v
	$(call top_sdc_readback,$(TOP_SDC_READBACK),$(TOP_SDC_EXTRA))

# port timing of the hand-off Liberty views, for the integration notes
# The table is committed, and this target writes it afresh from the present views.
TOP_PORT_TABLE ?= doc/integration_ports.rst

port-table: $(TOP_HANDOFF)/vpu_top_slow.lib $(TOP_HANDOFF)/vpu_top_fast.lib $(TOP_HANDOFF)/vpu_top.v
	python3 $(TOP_FLOW)/port_timing.py \
	    --liberty slow=$(TOP_HANDOFF)/vpu_top_slow.lib --liberty fast=$(TOP_HANDOFF)/vpu_top_fast.lib \
	    --cells slow=$(firstword $(TOP_SLOW_LIBS)) --cells fast=$(firstword $(TOP_FAST_LIBS)) \
	    --netlist $(TOP_HANDOFF)/vpu_top.v --limits signoff/vpu_top.limits.toml --out $(TOP_PORT_TABLE)

# each check on its bad input from tests/cases, where every one must fail
handoff-timing-cases: $(TOP_HANDOFF_SDCS) $(TOP_HANDOFF)/vpu_top.v
	@failed=""; \
	expect_fail() { echo "=== $$1"; shift; if "$$@"; then failed="$$failed $$1"; fi; }; \
	expect_fail "read-back, setup uncertainty 50 ps short" \
	    $(call top_sdc_readback,$(TOP_SDC_WORK)/readback_case,tests/cases/vpu_top_short_uncertainty.sdc); \
	expect_fail "port table, view without sb_ready" python3 $(TOP_FLOW)/port_timing.py \
	    --liberty slow=tests/cases/vpu_top_missing_pin.lib --liberty fast=tests/cases/vpu_top_missing_pin.lib \
	    --cells slow=$(firstword $(TOP_SLOW_LIBS)) --cells fast=$(firstword $(TOP_FAST_LIBS)) \
	    --netlist tests/cases/vpu_top_four_ports.v --limits signoff/vpu_top.limits.toml \
	    --out $(TOP_SDC_WORK)/integration_ports_case.rst; \
	if [ -n "$$failed" ]; then echo "passed on a bad input:$$failed"; exit 1; fi; \
	echo "every hand-off timing check failed on its bad input"

# worst slack of the paths between the two clocks, which bounds the skew that the chip may leave between them
TOP_CROSSING := $(TOP_SDC_WORK)/crossing

top-crossing-slack: $(TOP_HANDOFF)/vpu_top_func.sdc $(TOP_HANDOFF)/vpu_top.v
	mkdir -p $(TOP_CROSSING)
	for corner in slow fast; do \
	  libs="$(TOP_SIGNOFF_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(TOP_SIGNOFF_FAST_LIBS)"; \
	  spef=$$(ls $(TOP_SDC_SIGNOFF)/parasitics/$$corner*.spef) || exit 1; \
	  CROSSING_LIBS="$$libs" CROSSING_NETLIST=$(TOP_HANDOFF)/vpu_top.v CROSSING_SPEF=$$spef \
	  CROSSING_SDC=$(TOP_HANDOFF)/vpu_top_func.sdc sta -no_splash -threads 1 -exit $(TOP_FLOW)/crossing_slack.tcl \
	    > $(TOP_CROSSING)/$$corner.log 2>&1 || { tail -20 $(TOP_CROSSING)/$$corner.log; exit 1; }; \
	  grep '^crossing' $(TOP_CROSSING)/$$corner.log | sed "s/^/$$corner /"; \
	done
