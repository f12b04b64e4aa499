#!/usr/bin/env bash
# Landing checks: each step runs even when an earlier one failed, and the count closes the log
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# expect a command to fail, for checks seen to fail on a bad input
fails() {
  ! "$@" > /dev/null 2>&1
}

# The function runs are most of the time, and CI runs alone on the machine's 15 cores.
jobs=${JOBS:-12}

step "locked limits" signoff lock
step "reference model" python3 -m pytest -q tests/test_model.py
step "four-state reset test" make reset-x
step "bench with the internal rules bound" make bench-rules
step "internal rules, each failing on its own bad input" make bench-rules-cases

# Release 1.8's patched bench, its mutants and its rules run in the background beside the layout steps below, which
# leave most of the cores idle; their steps wait for them further down.
mkdir -p build/ci
step "release 1.8: patch series apply" make spare2-src
background() {
  local name=$1
  shift
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.rc" ) &
}
collected() {
  cat "build/ci/$1.log"
  [ "$(cat "build/ci/$1.rc" 2>/dev/null)" = 0 ]
}
rm -f build/ci/spare2_*.rc
background spare2_bench signoff run signoff/vpu_top_spare2.toml --only lock,design,bench -j 4 --out build/ci/spare2_bench
background spare2_mutants make spare2-mutants
background spare2_rules make bench-rules-spare2

# slice through global placement, with its checks, the equivalence proof and the early sign-off run
step "slice: synthesis" make slice-synth
step "slice: global placement" make slice-global-place
step "slice: floorplan, cell-list and constraint checks" make slice-checks
step "slice: equivalence of the placed netlist" make slice-equiv
step "slice: early sign-off" make slice-early

# top on the slice's views
step "slice: placement and views" make slice-abstract
step "slice: each corner's view carries its corner" python3 scripts/check_views.py build/vpu_slice/views/vpu_slice
step "top: synthesis and placement" make top-def
step "top: early sign-off" make top-early

# the 160 MHz grade: its slice through global placement with the early sign-off run, then routed for its views,
# and its top placed on them with the early run of the grade's top constraints
step "grade slice: global placement" make slice160-global-place
step "grade slice: floorplan, cell-list and constraint checks" make slice160-checks
step "grade slice: early sign-off" make slice160-early
step "grade slice: layout and views" make slice160-abstract
step "grade top: placement" make top160-def
step "grade top: early sign-off" make top160-early
step "grade top: sample-buffer flops beside their pins after placement" make check-port-flops PORT_FLOPS_DEF=build/vpu_top_160/placed/vpu_top.def

# the compact derivative: its slice through global placement with the derivative's floorplan check and the early
# sign-off run, then routed for its views, and its top placed on them from release 1.4's patched netlist
step "compact slice: global placement" make slice-compact-global-place
step "compact slice: floorplan, cell-list and constraint checks" make slice-compact-checks
step "compact slice: early sign-off" make slice-compact-early
step "compact slice: layout and views" make slice-compact-abstract
step "release 1.4: synthesis of the patched top" make inject-synth
step "compact top: placement" make top-compact-def
step "compact top: channels, slice orientation and pin edges after placement" python3 scripts/check_channels.py \
  --floorplan --def build/vpu_top_compact/placed/vpu_top.def --lef build/vpu_slice_compact/views/vpu_slice.lef
step "compact top: early sign-off" make top-compact-early

# the spare base: the compact slice placed again with its spare clusters, the floorplan check on its global
# placement from before them, the spare check and the early sign-off run, then routed for its views, and its top
# placed on them with its own clusters
step "spare slice: global placement and spare clusters" make slice-spare-global-place
step "spare slice: floorplan check before the spares, cell-list and constraint checks" make slice-spare-checks
step "spare slice: spare check after placement" make spare-check-slice-placed
step "spare slice: early sign-off" make slice-spare-early
step "spare slice: layout and views" make slice-spare-abstract
step "spare top: placement with spare clusters" make top-spare-def
step "spare top: spare check after placement" make spare-check-top-placed
step "spare top: early sign-off" make top-spare-early

# testbench, coverage and mutants on the RTL
step "slice: design, bench, coverage, mutants" \
  signoff run signoff/vpu_slice.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/slice_function
step "top: design, bench, coverage, mutants" \
  signoff run signoff/vpu_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/top_function

# release 1.8: the patched bench on the mended RTL, the new test failing on release 1.7's RTL, mutants of the mended
# lines and the rules on the mended sources
wait
step "release 1.8: design and patched bench (in the background)" collected spare2_bench
step "release 1.8: new test fails on release 1.7's RTL" make spare2-bench-base
step "release 1.8: mutants of the mended lines (in the background)" collected spare2_mutants
step "bench with the internal rules bound, on release 1.8's RTL (in the background)" collected spare2_rules

# release 1.8's top placed on the spare slice's views from the mended netlist, with its spare check and the early
# sign-off run
step "release 1.8: synthesis of the mended top" make spare2-synth
step "release 1.8 top: placement with spare clusters" make top-spare2-def
step "release 1.8 top: spare check after placement" make spare-check-top2-placed
step "release 1.8 top: early sign-off" make top-spare2-early

# release 1.8's top at the 160 MHz grade, placed on the grade's slice views with release 1.3's pins, with the early
# sign-off run and the sample-buffer flops beside their pins
step "release 1.8 at 160 MHz: placement" make top160-mended-def
step "release 1.8 at 160 MHz: early sign-off" make top160-mended-early
step "release 1.8 at 160 MHz: sample-buffer flops beside their pins after placement" make check-port-flops \
  PORT_FLOPS_DEF=build/vpu_top_160_mended/placed/vpu_top.def

# the project's own checks, each on a bad input
step "cell-list check fails on a bad netlist" fails python3 scripts/check_approved.py \
  --approved build/vpu_slice/cells/approved.txt tests/cases/unapproved_cells.v
step "scan chain tracer describes its small case and stops on broken ones" make top-chains-case
step "layout table fails on a pin off the edge" fails python3 scripts/integration_layout.py \
  --def tests/cases/vpu_top_pin_inside.def --run case --out build/ci/bad_layout.rst
step "views check fails on a fast view with the slow delays" fails python3 scripts/check_views.py tests/cases/views_mixed
step "size table on its cases" make size-table-cases
step "LEF comparison on its cases" make lef-compare-cases
step "antenna figures of an abstract on their cases" make lef-antenna-cases
step "antenna deck judge on its cases" make check-antenna-deck-cases
step "antenna figures at a block's pin, in the layout tool and in OpenROAD" make antenna-pin-case
step "SRAM lead judge on its cases" make check-sram-lead-cases
step "port flop check on its cases" make check-port-flops-cases
step "floorplan comparison on its cases" make check-floorplan-cases
step "compact floorplan checks on their cases, release 1.0's slice failing on utilization" make check-floorplan-compact-cases
step "spare check on its cases" make check-spares-cases
step "flat timing judge fails on hold missed at the slow corner" fails python3 scripts/flat_timing.py judge \
  --work tests/cases/flat_hold_slow
step "strap-end feed fails on upright straps" fails python3 scripts/top_ir_ends.py \
  --def tests/cases/vpu_top_upright_straps.def --config signoff/vpu_top.toml --out build/ci/bad_ends.toml

echo "${passed} passed, ${failed} failed"
if [ "$failed" -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
  exit 1
fi
