# regen-vpu

regen-vpu is the four-slice, signature-checked vector unit of an automotive radar processor, on IHP SG13G2 at
140 MHz. The processor's safety case runs its angle and integration math twice in unlike hardware: each slice has a
three-multiplier lane and a four-multiplier lane that carries its data inverted, each lane's writes feed a 64-bit
signature register, and a block of 256 results commits only when the signatures of all four slices agree. On a
mismatch every slice restores its checkpoint and the block is sent again. The top level (`vpu_top`) holds four copies
of the hardened partition `vpu_slice`, the sample distributor, two coefficient tables, the signature comparator, the
result FIFO and an AXI4-Lite register file. The block has 18 SRAMs (four per slice, two at the top). Release 1.3 is a
160 MHz grade of the same RTL, laid out again from release 1.0's synthesized netlists within release 1.0's outline
and pins, so the chip can take it in place of the 140 MHz views. Release 1.4 adds per-slice fault injection
(`INJECT.SKIP`) as a functional ECO on the routed tops of releases 1.2 (140 MHz) and 1.3 (160 MHz): the RTL change
is a patch series in [eco/](eco/), and [flow/inject/](flow/inject/) carries it into both layouts with no existing
cell moved. Release 1.5 is a compact derivative with release 1.4's function at 140 MHz, laid out afresh at both
levels in smaller squares: a 961.44 µm slice (924,367 µm², 20% under release 1.0) and a 2,004.00 × 2,358.72 µm top
(4,726,875 µm², 16% under). It starts at 65.5% utilization by design, where releases 1.0 to 1.4 start at the
specification's 52%. Release 1.6 lays release 1.5 out again with 37 spare-cell clusters in each slice and 24 at the
top, within release 1.5's outlines and pins, as the base for metal-only ECOs (see
[flow/spare/](flow/spare/)).

<img src="doc/images/vpu_top_spare_routed.png" width="320" alt="vpu_top of the spare base, routed: four slices about the spine, in release 1.5's outline">

## Status

**Release 1.6**, the spare base (`vpu_slice_spare`, `vpu_top_spare`), is commit `1d80751` (tag `v1.6`). On a clean clone of that commit
(run `release_8`, record [runs/release_8.rst](runs/release_8.rst)), `make signoff` rebuilt the eleven DEFs of
releases 1.0 to 1.5 to their checksums with their verdicts, laid out the spare base as on the working build (slice
`3dd55a7f`, top `3c984a99`, record [runs/spare_1.rst](runs/spare_1.rst)), and gave **SIGNOFF PASS** and
`signoff run --release` PASS at both spare levels, with nothing pending. Sign-off's frozen comparison against release 1.5's final DEFs passed on ports, pins, pin order
and outline, and `make lef-compare-spare` found both abstracts equal in shape to release 1.5's, so a chip places
release 1.6 where it placed release 1.5. The scan chains are longer by 172 spare flops (13,531 at the top), so the
chip's scan patterns must be generated again. The spare check (`make check-spares`), the own checks
(`make own-checks-spare`) and the scan shift through every chain of both levels passed. With the spare setting off,
the compact flow rebuilds release 1.5's DEFs. `make handoff-spare` builds the bundle. Known weaknesses are listed in
[doc/releases.rst](doc/releases.rst).

| release 1.6 target | limit | release 1.5 | release 1.6 |
|---|---|---|---|
| spare clusters, slice and top | one for every 600 placed cells | none | 37 and 24 (15 cells each) |
| placed cells, slice and top | none | 22,396 and 14,104 | 22,863 and 14,645 |
| standard-cell area, slice and top | none | 341,363 and 378,776 µm² | 348,443 and 385,643 µm² |
| slice utilization at global placement (before the spares), routed | 64 to 70% at placement | 69.3%, 70.6% | 69.3%, 71.4% |
| setup, slice and top | slack >= 0 | +0.857, +1.132 ns | +0.811, +1.096 ns |
| hold, slice and top | slack >= 0 | +0.096, +0.095 ns | +0.095, +0.080 ns |
| flat timing with the four slices, setup and hold | slack >= 0 | +0.857, +0.074 ns | +0.811, +0.073 ns |
| power with the four slices, workload, typical | no goal | 203.36 mW | 205.37 mW |
| wire length, slice and top | none | 943,430 and 1,275,685 µm | 946,716 and 1,262,600 µm |
| hold buffers, slice and top | < 10% of cell area | 4.05%, 0.80% | 3.88%, 1.04% |
| static IR drop, slice and top (worse rail) | 1.5% per level | 0.111%, 0.274% | 0.120%, 0.274% |
| scan flops on the top's five chains | every chain shifts | 13,359 | 13,531 |
| outline, pins, pin order, abstract shapes | equal to release 1.5 | | equal |
| antenna (sign-off, stricter deck), DRC, LVS | clean | clean | clean |

The figures of release 1.6 are those of `release_8`, which equal the working build's record in
[runs/signoff.csv](runs/signoff.csv), and of `make own-checks-spare` on the same layouts. CI was rehearsed on a
clean clone of `1d80751` (59 passed, 0 failed).

**Release 1.5**, the compact derivative, came before it.

Release 1.5 (`vpu_slice_compact`, `vpu_top_compact`) is commit `3026996` (tag `v1.5`).
On a clean clone of that commit (run `release_7`, record [runs/release_7.rst](runs/release_7.rst)), `make signoff`
rebuilt the nine DEFs of releases 1.0 to 1.4 to their checksums with the verdicts above and below, laid out the
derivative as on the working build (slice `61bb2fff`, top `dd57d712`, run record [runs/compact_1.rst](runs/compact_1.rst)),
and gave **SIGNOFF PASS** for both compact levels with every figure within the record. `signoff run --release`
passed at both levels, and nothing of the derivative is pending. Its own checks (`make own-checks-compact`) and the
scan shift of both levels passed. The slice keeps release 1.0's stacked macro arrangement, which needed 5% less wire
than the checkpoint banks side by side. The top has an antenna stage after routing, because sign-off's check marked
two slice inputs that the router's own check passed. `make handoff-compact` builds its bundle, and the integration
notes give its new outline and pin positions. CI was rehearsed on a clean clone of `3026996` (50 passed, 0 failed).

| release 1.5 target | limit | release 1.0 | release 1.4, 140 MHz | release 1.5 |
|---|---|---|---|---|
| die area, slice and top | at most 925,000 and 4,750,000 µm² | 1,157,088 and 5,662,428 µm² | the same as 1.0 | 924,367 and 4,726,875 µm² |
| starting utilization of the slice, planned (at global placement) | 52% for 1.0 to 1.4; the derivative's own 65.5% | 52% (55.2%) | 52% | 65.5% (69.3%, check range 64 to 70%) |
| routed utilization of the slice (cells and SRAMs over the core) | none | 56.5% | 55.2% | 70.6% |
| setup, slice and top | slack >= 0 | +0.806, +0.925 ns | +0.532, +0.538 ns | +0.857, +1.132 ns |
| hold, slice and top | slack >= 0 | +0.070, +0.102 ns | +0.037, +0.069 ns | +0.096, +0.095 ns |
| flat timing with the four slices, setup and hold | slack >= 0 | +0.759, +0.070 ns | +0.531, +0.038 ns | +0.857, +0.074 ns |
| power with the four slices, workload, typical | no goal | 206.08 mW | 205.34 mW | 203.36 mW |
| placed instances, whole block | none | 105,785 | 96,455 | 103,688 |
| wire length, slice and top | none | 1,021,900 and 1,286,630 µm | 1,033,400 and 1,320,980 µm | 943,430 and 1,275,685 µm |
| hold buffers, slice and top | < 10% of cell area | 4.14%, 0.77% | 2.73%, 0.49% | 4.05%, 0.80% |
| channel between the slice columns | at most 40 µm | 39.84 µm | 39.84 µm | 39.84 µm |
| static IR drop, slice and top (worse rail) | 1.5% per level | 0.083%, 0.267% | 0.083%, 0.265% | 0.111%, 0.274% |
| block interval, sustained workload | <= 263 cycles | 263 | 263 | 263 |
| antenna (sign-off, stricter deck), DRC, LVS | clean | clean | clean | clean |

Release 1.4's slices are release 1.1's. The figures of release 1.5 are those of `release_7`, which equal the working
build's record in [runs/signoff.csv](runs/signoff.csv), and of `make own-checks-compact` on the same layouts.

At 140 MHz release 1.4 (below) came before the derivative. Before it came release 1.2, commit `d840107` (tag `v1.2`). Release 1.0 (commit `cf16bb7`, tag `v1.0`)
is signed off: **SIGNOFF PASS** for `vpu_slice` and `vpu_top`, and `signoff run --release` passed at both levels.
Release 1.1 (commit `92335f4`, tag `v1.1`), an ECO of release 1.0's layouts, is **SIGNOFF OPEN** on four pending
goals (the slice's power and the top's cells, area and power). Release 1.2 keeps release 1.1's slice and changes
only the top's antenna protection. It is **SIGNOFF OPEN** on the top's power alone (205.26 mW against 203.0), and
its `levels` item stays open while the slice's run is open on its power (42.90 mW against 42.4). The pending rows
are in [signoff/pending](signoff/pending). On a clean clone of `c3c0eeb` (run `release_4`), which differs from
`d840107` only in the hand-off rules, `make signoff` rebuilt all five released DEFs to their checksums and gave these
verdicts again, with every figure within the record of [runs/signoff.csv](runs/signoff.csv), and the scan shift
simulation and the own checks of all three releases passed. `make handoff` builds the bundle from release 1.2.

**Release 1.3**, the 160 MHz grade, is commit `8a4fb21` (tag `v1.3`). On a clean clone of it (run `release_5`,
record [runs/release_5.rst](runs/release_5.rst)), `make signoff` rebuilt the five released DEFs of releases 1.0 to
1.2 to their checksums with the verdicts above, laid out the grade from release 1.0's netlists (slice `c2715528`,
top `3e95d7b3`, as on the working build, run record [runs/grade_1.rst](runs/grade_1.rst)), and gave **SIGNOFF PASS**
for `vpu_slice_160` and `vpu_top_160` with every figure within the record, the approved cell list in force and
every own check of the grade passed. `signoff run --release` passed at both levels of the grade. Nothing of the
grade is open. `make handoff-160` builds its bundle.

**Release 1.4**, per-slice injection, is commit `4732c6b` (tag `v1.4`). On a clean clone (run `release_6`,
record [runs/release_6.rst](runs/release_6.rst)), `make signoff` rebuilt the seven DEFs of releases 1.0 to 1.3 to
their checksums with the verdicts above and built both ECO'd tops (`dbe2e601` at 140 MHz, `9bb6f3a5` at 160 MHz, as
on the working build, record [runs/inject_1.rst](runs/inject_1.rst)). **SIGNOFF PASS** for `vpu_top_160_inject`,
and `signoff run --release` passed on it. `vpu_top_inject` passed every item but `levels`, which stays open as in
release 1.2 because it keeps release 1.1's slices. Both tops passed their release's own checks and the scan shift
with the 9 new flops. `make handoff-inject` and `make handoff-160-inject` build the bundles.

| release 1.4 target | limit | 140 MHz (release 1.2's top) | 160 MHz (release 1.3's top) |
|---|---|---|---|
| existing cells moved, cells added, nets rerouted | 0, at most 200, at most 500 | 0, 78, 208 | 0, 82, 228 |
| equivalence with the resynthesized patched netlist | proved | proved | proved |
| setup, hold at the top | slack >= 0 | +0.538, +0.069 ns | +0.252, +0.102 ns |
| flat timing, setup and hold | slack >= 0 | +0.531, +0.038 ns | +0.296, +0.081 ns |
| power with the four slices | no goal | 205.34 mW (1.2: 205.26) | 235.96 mW (1.3: 235.86) |
| DRC, LVS, antenna deck | clean | clean | clean |

| target | limit | release 1.0, 140 MHz (`release_1`) | release 1.2, 140 MHz (`release_4`) | release 1.3, 160 MHz (`release_5`) |
|---|---|---|---|---|
| core clock `clk` | | 7.142 ns | 7.142 ns | 6.250 ns |
| setup, slice and top (slow corner, 5% OCV, 215 ps uncertainty) | slack >= 0 | +0.806, +0.925 ns | +0.532, +0.538 ns | +0.362, +0.253 ns |
| hold, slice and top (fast corner, 50 ps uncertainty) | slack >= 0 | +0.070, +0.102 ns | +0.037, +0.069 ns | +0.084, +0.102 ns |
| flat timing, top with four slices | slack >= 0 | setup +0.759, hold +0.070 ns | setup +0.531, hold +0.038 ns | setup +0.296, hold +0.082 ns; `scan_en` in capture +0.802 ns to the scan flops, +0.639 ns to the SRAM enables |
| port budgets (sample buffer 4.643 ns, result stream 3.2 ns, AXI and faults 5.714 ns) | as locked | met | met | met |
| SRAM clock lead at every SRAM clock pin | slow 0.20 to 0.40 ns, fast 0.05 to 0.20 ns | | | 0.293 to 0.351 ns, 0.117 to 0.152 ns (`make check-sram-lead` on the sign-off run's parasitics, after `release_5`) |
| sample-buffer flops beside their pins | within 50 um | | | 43.3 um at most |
| outline, slice and top | 1,075.68 um square; 2,232.48 x 2,536.38 um | met | equal (frozen check) | equal to release 1.0 (frozen check, floorplan comparison) |
| block interval, sustained workload | <= 263 cycles | 263 | 263 | 263 |
| static IR drop per rail, slice and top | 1.5% per level | 0.083%, 0.267% | met | 0.120%, 0.275% |
| hold buffers, slice and top | < 10% of cell area | 4.14%, 0.77% | met | 2.85%, 0.74% |
| placed instances, whole block | at most 98,000 from release 1.1 | 105,785 | 96,391 | 106,688 (no goal) |
| power with the four slices, workload, typical | at most 203.0 mW in releases 1.1 and 1.2; none for 1.3 | 206.1 mW | 205.26 mW (**open**) | 235.86 mW (no goal) |
| antenna diodes at the top | from the checks | 1,165 | 24 | 5 (the router's) |
| DRC (kit deck with extra rules), LVS | clean | clean | clean | clean |

Release 1.2 keeps release 1.1's slice, so its slice figures are release 1.1's. The history of every release, with
its goal tables, what is closed and open, and the known weaknesses, is in
[doc/releases.rst](doc/releases.rst).

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: operation, pipeline, verdict, resets, floorplan, clocking, budgets, the 160 MHz grade, per-slice injection, the compact derivative and the spare base |
| [doc/interface.rst](doc/interface.rst) | ports, registers, and the outcome wherever requests meet on one resource |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide, and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | the review table, with the test or run that covers each case |
| [doc/releases.rst](doc/releases.rst) | each release with its commit, run, figures against its goals, and open items |
| [runs/](runs/) | one table of the layout runs, and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator, KLayout, Python 3 with pytest, the four tools named in [tools/](tools/README.rst), and the installed
sign-off command `signoff`, which judges every level. Built files go to `build/`. CI leaves the stricter antenna
deck (9 minutes on the top) to `make signoff`. For the grade, CI runs the slice through global placement with its checks and early sign-off run, then routes it for its views and places the top on them for the early run of the grade's top constraints; the grade's routing of the top, its whole sign-off runs, flat timing, SRAM lead, scan shift and hand-off are left to `make signoff`. CI does the same for the compact derivative, with the derivative's floorplan check on the placed slice and its cases (release 1.0's slice must fail on utilization), and a check of the compact top's channels, slice orientation and pin edges after placement. For the spare base, CI places the spare slice with its clusters, runs the floorplan check on its global placement from before the spares, the spare check and the early run, routes it for its views, and places the spare top with its clusters for the spare check and early run; the spare check must fail on each of its cases.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command): bench and mutants at both levels, the patched bench of release 1.4 at both clocks, the slice through global placement with its checks, the equivalence proof and the early sign-off run, the top on the slice's views, and the same for the grade, the compact derivative and the spare base |
| `make bench` | the testbench on the RTL, at both levels |
| `make reset-x` | the four-state test that no control output is unknown after reset |
| `make bench-rules` | the bench's twelve runs on the RTL with the internal rules bound |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | every level from a clean checkout to GDS: release 1.0, its ECO (1.1), the top's antenna stage (1.2), the 160 MHz grade (1.3), the injection ECO on the tops of 1.2 and 1.3 (1.4), the compact derivative (1.5) and its spare base (1.6), the grade's and the derivative's sides beside the others once release 1.0's layouts are built, the spare base after the derivative on its side; the sign-off command on the thirteen configurations (`signoff/vpu_slice.toml`, `vpu_top.toml`, `vpu_slice_eco.toml`, `vpu_top_eco.toml`, `vpu_top_eco2.toml`, `vpu_slice_160.toml`, `vpu_top_160.toml`, `vpu_top_inject.toml`, `vpu_top_160_inject.toml`, `vpu_slice_compact.toml`, `vpu_top_compact.toml`, `vpu_slice_spare.toml`, `vpu_top_spare.toml`), the hand-off bundles of releases 1.2 to 1.6, the scan shift simulation and the own checks of each release, the stricter antenna deck with them, and the release bars on the grade, its ECO, the derivative and the spare base; `RECORD=--record` writes `runs/signoff.csv` |
| `make slice-compact-<stage>`, `make top-compact-<stage>` | the compact derivative's layout stage by stage (`floorplan`, `place`, `cts`, `route`, `final`, `gds`, the slice's `abstract`, and the top's `routed` before its antenna stage) in `build/vpu_slice_compact/` and `build/vpu_top_compact/`; `make slice-compact-compare` gives the figures of a placed slice for the choice of macro arrangement |
| `make own-checks-compact`, `make slice-compact-scan-shift top-compact-scan-shift`, `make handoff-compact`, `make top-compact-sdc-readback` | the derivative's own checks (those of release 1.4 with its own floorplan check, `make check-floorplan-compact`), the scan shift of both levels, its hand-off bundle in `build/vpu_top_compact/handoff/`, and its standalone SDC read back against its sign-off |
| `make slice-spare-<stage>`, `make top-spare-<stage>` | the spare base: the compact derivative's stages with the spare setting on (`SLICEC_SPARES=on`, `TOPC_SPARES=on`), in `build/vpu_slice_spare/` and `build/vpu_top_spare/`; global placement runs without stitching, and `flow/spare/spares.tcl` then places the clusters and stitches the chains |
| `make check-spares`, `make check-spares-cases`, `make spare-map`, `make own-checks-spare`, `make slice-spare-scan-shift top-spare-scan-shift`, `make handoff-spare`, `make top-spare-sdc-readback`, `make lef-compare-spare` | the spare check on both routed levels and on its cases, the generated spare maps `doc/spare_map_*.rst`, the release's own checks and scan shift, its hand-off bundle in `build/vpu_top_spare/handoff/`, its SDC read-back, and its abstracts against release 1.5's |
| `make eco-src`, `make inject-synth`, `make inject-gds`, `make inject_160-gds` | release 1.4: the patch series applied to a copy in `build/eco/src`, the patched top synthesized, and the ECO stage (`patch`, `edit`, `repair`, `route`, `final`, `gds`, each also as `inject-<step>`) on release 1.2's and 1.3's routed tops, in `build/vpu_top/inject/` and `build/vpu_top_160/inject/` |
| `make own-checks-inject`, `make own-checks-inject-160`, `make top-scan-shift-inject top160-scan-shift-inject`, `make handoff-inject handoff-160-inject` | release 1.4's own checks, scan shift and hand-off bundles on both ECO'd tops |
| `make slice160-<stage>`, `make top160-<stage>` | the 160 MHz grade's layout stage by stage (`floorplan`, `place`, `cts`, `route`, `final`, `gds`, and the slice's `abstract`) from release 1.0's netlists, in `build/vpu_slice_160/` and `build/vpu_top_160/`; its sign-off configurations are `signoff/vpu_slice_160.toml` and `vpu_top_160.toml` |
| `make own-checks-160`, `make slice160-scan-shift top160-scan-shift` | the grade's own checks (those of release 1.2 with release 1.0's floorplan, `make check-floorplan-160`, the SRAM clock lead, `make check-sram-lead`, the sample buffer's port flops, `make check-port-flops`, and `scan_en` in the capture cycle, `make check-flat-capture`), and the scan shift simulation of its routed netlists |
| `make handoff-160`, `make top160-sdc-readback` | the grade's hand-off bundle in `build/vpu_top_160/handoff/`, and its standalone SDC read back against the grade's sign-off |
| `make slice-eco`, `make top-eco` | the ECO of a level on its released routed layout (`flow/eco/`), with its database, DEF, netlist and GDS in `build/LEVEL/eco/` |
| `make slice-antenna-views`, `make top-eco2` | release 1.1's slice views with the antenna abstract, and the top's antenna stage (`flow/antenna/`) in `build/vpu_top/eco2/` |
| `make check-antenna-deck`, `make antenna-pin-case` | the stricter antenna deck on a merged GDS, and the small case of what each antenna check reads at a block's pin |
| `make slice-place`, `make top-place` | a level through placement |
| `make handoff` | the hand-off bundle of the top, from release 1.2's layout and its sign-off run, in `build/vpu_top/handoff/`, with its manifest and checksums; the `TOP_HANDOFF_*` variables point it at another layout and folder (see `flow/vpu_top/rules.mk`) |
| `make lef-compare`, `make size-table` | the abstracts of releases 1.1 and 1.2 compared with 1.0's, shapes and antenna figures apart, and the instance counts of all three |
| `make top-ir-ends`, `make top-crossing-slack`, `make top-sdc-readback` | the top's drop fed at the strap ends, the slack between its two clocks, and each corner's standalone SDC read back against sign-off |

The hand-off bundle holds the GDS, LEF, slow, typical and fast Liberty, netlist, SPEF per corner, the standalone SDC by mode and corner, the scan chain description, the slice's timing views, the cell-list script with its output and the integration notes.
