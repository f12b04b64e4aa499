# Floorplan of the 160 MHz grade against release 1.0, included from the project root

FLOORPLAN_SLICE_FIRST ?= build/vpu_slice/final/vpu_slice.def
FLOORPLAN_SLICE_GRADE ?= build/vpu_slice_160/final/vpu_slice.def
FLOORPLAN_TOP_FIRST ?= build/vpu_top/final/vpu_top.def
FLOORPLAN_TOP_GRADE ?= build/vpu_top_160/final/vpu_top.def
FLOORPLAN_COMPARE = python3 scripts/floorplan_compare.py
FLOORPLAN_CASES := tests/cases/floorplan_compare

.PHONY: check-floorplan-160 check-floorplan-cases

# The DEFs are read as they stand and are not prerequisites, so that this never starts a layout stage. A missing
# DEF ends the comparison with exit 2, and both levels run before the result is given.
check-floorplan-160:
	@status=0; \
	echo "=== vpu_slice, release 1.0 and the 160 MHz grade"; \
	$(FLOORPLAN_COMPARE) --labels 1.0 160 $(FLOORPLAN_SLICE_FIRST) $(FLOORPLAN_SLICE_GRADE) || status=1; \
	echo "=== vpu_top, release 1.0 and the 160 MHz grade"; \
	$(FLOORPLAN_COMPARE) --labels 1.0 160 $(FLOORPLAN_TOP_FIRST) $(FLOORPLAN_TOP_GRADE) || status=1; \
	exit $$status

# each case against the base
# The base and its reordered copy must be equal, every changed floorplan must differ and the cut file must stop it.
check-floorplan-cases:
	@failed=""; \
	expect() { echo "=== $$2, exit $$1 expected"; \
	    $(FLOORPLAN_COMPARE) --labels base $$2 $(FLOORPLAN_CASES)_base.def $(FLOORPLAN_CASES)_$$2.def; \
	    result=$$?; [ $$result -eq $$1 ] || failed="$$failed $$2(exit $$result)"; }; \
	expect 0 base; \
	expect 0 reordered; \
	expect 1 pin_moved; \
	expect 1 macro_moved; \
	expect 1 grid_wire_missing; \
	expect 1 die_area; \
	expect 2 truncated; \
	if [ -n "$$failed" ]; then echo "floorplan cases that ended otherwise:$$failed"; exit 1; fi; \
	echo "every floorplan case ended as expected"
