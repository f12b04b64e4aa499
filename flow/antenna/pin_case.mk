# antenna figures at macro pins, with the layout tool and with OpenROAD as sign-off runs it

ANTENNA_PIN_CASE ?= $(BUILD)/antenna_pin_case
ANTENNA_PIN_VARIANTS := none gate no_model oxide2 metal cut max_car diff_input diff_output
ANTENNA_PIN_TOOLS := layout openroad
ANTENNA_PIN_OPENROAD ?= openroad -no_init -exit
ANTENNA_PIN_THREADS := 4
ANTENNA_PIN_LOGS := $(foreach tool,$(ANTENNA_PIN_TOOLS),$(foreach variant,$(ANTENNA_PIN_VARIANTS),\
                      $(ANTENNA_PIN_CASE)/$(tool)/$(variant).log))

.PHONY: antenna-pin-case

# one session for each tool and probe variant
define antenna_pin_session
	@mkdir -p $(@D)/$*
	ANTENNA_PROBE_LEF=tests/cases/antenna_pin_$*.lef ANTENNA_CASE_DEF=tests/cases/antenna_pin_case.def \
	  ANTENNA_CASE_REPORTS=$(@D)/$* $(1) -threads $(ANTENNA_PIN_THREADS) flow/antenna/pin_case.tcl \
	  > $@.partial 2>&1 || { tail -n 20 $@.partial; exit 1; }
	@mv $@.partial $@
endef

$(ANTENNA_PIN_CASE)/layout/%.log: tests/cases/antenna_pin_%.lef tests/cases/antenna_pin_case.def flow/antenna/pin_case.tcl
	$(call antenna_pin_session,$(LAYOUT_CMD))

$(ANTENNA_PIN_CASE)/openroad/%.log: tests/cases/antenna_pin_%.lef tests/cases/antenna_pin_case.def flow/antenna/pin_case.tcl
	$(call antenna_pin_session,$(ANTENNA_PIN_OPENROAD))

# checks on the session logs
antenna_pin_log = $(ANTENNA_PIN_CASE)/$(1)/$(2).log

# tool, variant, stage, net, violations, diodes
antenna_pin_net = grep -qx 'antenna_pin_case net $(3) $(4) violations $(5) diodes $(6)' $(call antenna_pin_log,$(1),$(2))

# tool, variant, stage, net, layer, the rest of the figure line as a pattern
antenna_pin_figure = grep -Eq '^antenna_pin_case figure $(3) $(4) [^ ]+ $(5) $(6)$$' $(call antenna_pin_log,$(1),$(2))

# tool, base variant, variant, stage, net, layer, field (8 PAR, 12 CAR), step: the variant's figure is the base's
# plus the step, to within 0.05
antenna_pin_step = awk -v stage=$(4) -v net=$(5) -v layer=$(6) -v field=$(7) -v step=$(8) \
  'FNR == 1 { file++ } $$2 == "figure" && $$3 == stage && $$4 == net && $$6 == layer { value[file] = $$field; found[file] = 1 } \
   END { difference = value[2] - value[1] - step; exit !(found[1] && found[2] && difference > -0.05 && difference < 0.05) }' \
  $(call antenna_pin_log,$(1),$(2)) $(call antenna_pin_log,$(1),$(3))

# conclusion, test
antenna_pin_expect = { $(2); } && echo "holds  $(1)" || echo "FAIL   $(1)" | tee -a $(ANTENNA_PIN_CASE)/failures

antenna-pin-case: $(ANTENNA_PIN_LOGS)
	@: > $(ANTENNA_PIN_CASE)/failures
	@$(call antenna_pin_expect,every session ran to its end,\
	  $(foreach log,$(ANTENNA_PIN_LOGS),grep -qx 'antenna_pin_case complete' $(log) &&) true)

# what both checkers read, on the hand-routed wires
	@for tool in $(ANTENNA_PIN_TOOLS); do \
	  $(call antenna_pin_expect,$$tool: a macro input without antenna figures is no gate,\
	    $(call antenna_pin_net,$$tool,none,routed,net_a,0,0) && $(call antenna_pin_net,$$tool,none,routed,net_b,0,0)); \
	  $(call antenna_pin_expect,$$tool: ANTENNAGATEAREA makes a macro input on Metal2 or Metal3 a gate,\
	    $(call antenna_pin_net,$$tool,gate,routed,net_a,1,0) && $(call antenna_pin_net,$$tool,gate,routed,net_b,1,0)); \
	  $(call antenna_pin_expect,$$tool: a gate area without ANTENNAMODEL is read as OXIDE1,\
	    $(call antenna_pin_net,$$tool,no_model,routed,net_a,1,0) && $(call antenna_pin_net,$$tool,no_model,routed,net_b,1,0)); \
	  $(call antenna_pin_expect,$$tool: a gate area under ANTENNAMODEL OXIDE2 is not read,\
	    $(call antenna_pin_net,$$tool,oxide2,routed,net_a,0,0) && $(call antenna_pin_net,$$tool,oxide2,routed,net_b,0,0)); \
	  $(call antenna_pin_expect,$$tool: ANTENNADIFFAREA at a macro input raises the limits of its own net,\
	    $(call antenna_pin_net,$$tool,diff_input,routed,net_a,0,0) && $(call antenna_pin_net,$$tool,diff_input,routed,net_b,0,0) && \
	    $(call antenna_pin_figure,$$tool,diff_input,routed,net_a,Metal3,par .* car [0-9.]+ 19760.00 met)); \
	  $(call antenna_pin_expect,$$tool: ANTENNADIFFAREA at a macro output protects the cell input it drives,\
	    $(call antenna_pin_net,$$tool,gate,routed,net_z,1,0) && $(call antenna_pin_net,$$tool,diff_output,routed,net_z,0,0) && \
	    $(call antenna_pin_figure,$$tool,diff_output,routed,net_z,Metal3,par .* car [0-9.]+ 19760.00 met)); \
	  $(call antenna_pin_expect,$$tool: ANTENNAPARTIALMETALAREA at a macro output leaves the load's ratios as they are,\
	    $(call antenna_pin_step,$$tool,gate,metal,routed,net_z,Metal2,12,0) && \
	    $(call antenna_pin_step,$$tool,gate,metal,routed,net_z,Metal3,12,0)); \
	done

# where they differ: 40 um2 of inner metal on a gate of 0.20085 um2 is 199.15, 6 um2 of inner cut is 29.87
	@$(call antenna_pin_expect,layout: ANTENNAPARTIALMETALAREA is added to the PAR of the pin layer,\
	  $(call antenna_pin_step,layout,gate,metal,routed,net_a,Metal2,8,199.15) && \
	  $(call antenna_pin_step,layout,gate,metal,routed,net_b,Metal3,8,199.15))
	@$(call antenna_pin_expect,openroad: ANTENNAPARTIALMETALAREA is not read,\
	  $(call antenna_pin_step,openroad,gate,metal,routed,net_a,Metal2,8,0) && \
	  $(call antenna_pin_step,openroad,gate,metal,routed,net_b,Metal3,8,0))
	@$(call antenna_pin_expect,layout: ANTENNAPARTIALCUTAREA is added at a cut layer that the top wire also has,\
	  $(call antenna_pin_step,layout,gate,cut,routed,net_a,Via2,8,29.87) && \
	  $(call antenna_pin_figure,layout,cut,routed,net_a,Via2,par [0-9.]+ 20.00 violated car none))
	@$(call antenna_pin_expect,openroad: ANTENNAPARTIALCUTAREA is not read,\
	  $(call antenna_pin_step,openroad,gate,cut,routed,net_a,Via2,8,0))
	@$(call antenna_pin_expect,layout: ANTENNAMAXAREACAR is added to the CAR,\
	  $(call antenna_pin_step,layout,gate,max_car,routed,net_a,Metal3,12,150) && \
	  $(call antenna_pin_step,layout,gate,max_car,routed,net_b,Metal3,12,150))
	@$(call antenna_pin_expect,openroad: ANTENNAMAXAREACAR is not read,\
	  $(call antenna_pin_step,openroad,gate,max_car,routed,net_a,Metal3,12,0) && \
	  $(call antenna_pin_step,openroad,gate,max_car,routed,net_b,Metal3,12,0))

# repair
	@$(call antenna_pin_expect,layout: repair on global routes puts a diode on each net whose only gate is a macro input,\
	  $(call antenna_pin_net,layout,gate,repaired,net_a,0,1) && $(call antenna_pin_net,layout,gate,repaired,net_b,0,1))
	@$(call antenna_pin_expect,openroad: repair on global routes puts a diode on the macro input reached through a via,\
	  $(call antenna_pin_net,openroad,gate,repaired,net_a,0,1))
	@$(call antenna_pin_expect,openroad: the check on global routes misses the Metal3 input until detailed routing,\
	  $(call antenna_pin_net,openroad,gate,global,net_b,0,0) && $(call antenna_pin_net,openroad,gate,detailed,net_b,1,0) && \
	  $(call antenna_pin_net,openroad,gate,final,net_b,0,1))
	@$(call antenna_pin_expect,both: no repair on global routes for a macro input without gate area,\
	  $(foreach tool,$(ANTENNA_PIN_TOOLS),$(call antenna_pin_net,$(tool),none,repaired,net_a,0,0) && \
	  $(call antenna_pin_net,$(tool),none,repaired,net_b,0,0) &&) true)
	@$(call antenna_pin_expect,layout: detailed routing adds a diode to a macro input without gate area,\
	  $(call antenna_pin_net,layout,none,detailed,net_a,0,1))
	@$(call antenna_pin_expect,openroad: detailed routing adds no diode to a macro input without gate area,\
	  $(call antenna_pin_net,openroad,none,detailed,net_a,0,0))

	@! test -s $(ANTENNA_PIN_CASE)/failures
