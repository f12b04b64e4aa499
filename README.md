# regen-vpu

regen-vpu is the four-slice, signature-checked vector unit of an automotive radar processor, on IHP SG13G2 at
140 MHz. The processor's safety case runs its angle and integration math twice in unlike hardware: each slice has a
three-multiplier lane and a four-multiplier lane that carries its data inverted, each lane's writes feed a 64-bit
signature register, and a block of 256 results commits only when the signatures of all four slices agree. On a
mismatch every slice restores its checkpoint and the block is sent again. The top level (`vpu_top`) holds four copies
of the hardened partition `vpu_slice`, the sample distributor, two coefficient tables, the signature comparator, the
result FIFO and an AXI4-Lite register file, with 18 SRAMs in all (four per slice, two at the top).

Releases 1.0 to 1.2 are the block at 140 MHz, release 1.3 is a 160 MHz grade of the same RTL, and release 1.4 adds
per-slice fault injection (`INJECT.SKIP`) as a functional ECO on the routed tops (see [eco/](eco/) and
[flow/inject/](flow/inject/)). Release 1.5 is a compact derivative in smaller squares, and release 1.6 lays it out
again with spare-cell clusters in each level as the base for metal-only ECOs (see [flow/spare/](flow/spare/)).

<img src="doc/images/vpu_top_spare_routed.png" width="320" alt="vpu_top of the spare base, routed: four slices about the spine, in release 1.5's outline">

## Status

**Release 1.6**, the spare base (`vpu_slice_spare`, `vpu_top_spare`), is commit `1d80751` (tag `v1.6`). On a clean
clone of that commit (run `release_8`, record [runs/release_8.rst](runs/release_8.rst)), `make signoff` rebuilt the
eleven DEFs of releases 1.0 to 1.5 to their checksums with their verdicts, laid out the spare base as on the working
build (record [runs/spare_1.rst](runs/spare_1.rst)), and gave **SIGNOFF PASS** and `signoff run --release` PASS at
both spare levels, with nothing pending. Sign-off's frozen comparison against release 1.5's final DEFs passed on
ports, pins, pin order and outline, and `make lef-compare-spare` found both abstracts equal in shape to release 1.5's,
so a chip places release 1.6 where it placed release 1.5. The scan chains are longer by 172 spare flops, so the
chip's scan patterns must be generated again. The spare check, the own checks and the scan shift through every chain
of both levels passed. `make handoff-spare` builds the bundle.

| target | limit | release 1.6 |
|---|---|---|
| die area, slice and top | at most 925,000 and 4,750,000 µm² | 924,367 and 4,726,875 µm² (release 1.5's outlines) |
| starting utilization of the slice, planned (at global placement, before the spares) | the derivative's own 65.5% (64 to 70%) | 65.5% (69.3%) |
| spare clusters, slice and top | one for every 600 placed cells | 37 and 24 (15 cells each) |
| setup at `clk` 7.142 ns, slice and top | slack >= 0 | +0.811, +1.096 ns |
| hold, slice and top | slack >= 0 | +0.095, +0.080 ns |
| flat timing with the four slices, setup and hold | slack >= 0 | +0.811, +0.073 ns |
| block interval, sustained workload | <= 263 cycles | 263 |
| hold buffers, slice and top | < 10% of cell area | 3.88%, 1.04% |
| static IR drop, slice and top (worse rail) | 1.5% per level | 0.120%, 0.274% |
| scan flops on the top's five chains | every chain shifts | 13,531 |
| outline, pins, pin order, abstract shapes | equal to release 1.5 | equal |
| power with the four slices, workload, typical | no goal | 205.37 mW |
| antenna (sign-off, stricter deck), DRC, LVS | clean | clean |

The figures are those of `release_8`, which equal the working build's record in
[runs/signoff.csv](runs/signoff.csv), and of `make own-checks-spare` on the same layouts. Releases 1.0, 1.3 and 1.5
are signed off as well. Releases 1.1 and 1.2, and release 1.4's 140 MHz top, are **SIGNOFF OPEN** on the goals in
[signoff/pending](signoff/pending). Every release's commit, run, figures and known weaknesses are in
[doc/releases.rst](doc/releases.rst).

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: operation, pipeline, verdict, resets, floorplan, clocking, budgets, the 160 MHz grade, per-slice injection, the compact derivative and the spare base |
| [doc/interface.rst](doc/interface.rst) | ports, registers, and the outcome wherever requests meet on one resource |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide, and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | the review table, with the test or run that covers each case |
| [doc/releases.rst](doc/releases.rst) | each release with its commit, run, figures against its goals, its own make targets, and open items |
| [runs/](runs/) | one table of the layout runs, and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator, KLayout, Python 3 with pytest, the four tools named in [tools/](tools/README.rst), and the installed
sign-off command `signoff`, which judges every level. Built files go to `build/`. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command): bench and mutants at both levels, the patched bench of release 1.4 at both clocks, the slice through global placement with its checks, the equivalence proof and the early sign-off run, the top on the slice's views, and the same for the grade, the compact derivative and the spare base |
| `make bench` | the testbench on the RTL, at both levels |
| `make reset-x` | the four-state test that no control output is unknown after reset |
| `make bench-rules` | the bench's twelve runs on the RTL with the internal rules bound |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | every level of releases 1.0 to 1.6 from a clean checkout to GDS, the sign-off command on the thirteen configurations in `signoff/`, the hand-off bundles of releases 1.2 to 1.6, the scan shift and own checks of each release, the stricter antenna deck, and the release bars; `RECORD=--record` writes `runs/signoff.csv` |

CI places each top on its slice's views and leaves the routing of the tops, the whole sign-off runs, flat timing,
the scan shift, the hand-off and the stricter antenna deck (9 minutes on the top) to `make signoff`. The layout targets,
own checks and hand-off of each release are listed under its entry in [doc/releases.rst](doc/releases.rst), and the
files of the hand-off bundle in the integration notes' section Hand-off views.

## Open

- Release 1.1 misses its slice power goal (42.90 mW against 42.4) and the top's cell, area and power goals, and
  release 1.2's top misses its power goal (205.26 mW against 203.0). Their `levels` items, and that of release 1.4's
  140 MHz top, stay open while release 1.1's slice is open.
- In the sign-off runs of releases 1.0 to 1.2, two mutants survive in the slice and one at the top, inside the
  mutant bars. The top's is killed by `make reset-x`, which the sign-off command does not run.
- DRC density is unchecked, because the block is delivered without metal fill, and the IR figures assume ideal
  supplies at the top's TopMetal2 straps.
- The stricter antenna deck is not in CI.
- No metal-only fix has been tried on the spare base yet, and the spare check's weaknesses are listed under release
  1.6.
