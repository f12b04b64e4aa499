# Sample-buffer port flops beside their pins, included by the top Makefile from the project root

PORT_FLOPS_DEF ?= build/vpu_top_160/final/vpu_top.def
PORT_FLOPS_DISTANCE ?= 50
PORT_FLOPS_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PORT_FLOPS_CASES := tests/cases/port_flops
PORT_FLOPS = python3 scripts/check_port_flops.py --liberty $(PORT_FLOPS_LIBERTY) --distance $(PORT_FLOPS_DISTANCE)

.PHONY: check-port-flops check-port-flops-cases

# This reads the DEF as it stands, and fails where it is missing, rather than start the layout flow.
check-port-flops:
	$(PORT_FLOPS) --def $(PORT_FLOPS_DEF)

# Each bad case must fail and the good one must pass.
check-port-flops-cases:
	@failed=""; \
	for name in far logic no_flop output_buffers unparsed; do \
	    echo "=== $$name, failure expected"; \
	    if $(PORT_FLOPS) --def $(PORT_FLOPS_CASES)_$$name.def; then failed="$$failed $$name"; fi; \
	done; \
	echo "=== good, pass expected"; \
	$(PORT_FLOPS) --def $(PORT_FLOPS_CASES)_good.def || failed="$$failed good"; \
	if [ -n "$$failed" ]; then echo "port flop cases that ended otherwise:$$failed"; exit 1; fi; \
	echo "every port flop case ended as expected"
