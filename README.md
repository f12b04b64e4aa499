# regen-vpu

regen-vpu is the four-slice, signature-checked vector unit of an automotive radar processor, on IHP SG13G2 at
140 MHz. The processor's safety case runs its angle and integration math twice in unlike hardware: each slice has a
three-multiplier lane and a four-multiplier lane that carries its data inverted, each lane's writes feed a 64-bit
signature register, and a block of 256 results commits only when the signatures of all four slices agree. On a
mismatch every slice restores its checkpoint and the block is sent again. The top level (`vpu_top`) holds four copies
of the hardened partition `vpu_slice`, the sample distributor, two coefficient tables, the signature comparator, the
result FIFO and an AXI4-Lite register file. The block has 18 SRAMs (four per slice, two at the top).

<img src="doc/images/vpu_top_eco2_routed.png" width="320" alt="vpu_top of release 1.2, routed: four slices about the spine">

## Status

**Release 1.2** is commit `d840107` (tag `v1.2`). It keeps release 1.1's slice and changes only the top's antenna
protection, on release 1.1's routed top (run record [runs/antenna_1.rst](runs/antenna_1.rst)). Every signal pin of
the slice's abstract and of the hand-off LEF carries antenna figures worked out from the routed layout by
`scripts/lef_antenna.py`, equal on every pin to those that the layout tool's abstract writer already gave. The 1,164
diodes that release 1.0 put beside the slices' pins are gone, and 23 diodes stand where the stricter antenna deck on
the merged GDS or sign-off's own check found a net over the limit once they were out. Sign-off's antenna check,
with the slices' figures, and the stricter deck (`make check-antenna-deck`) find nothing on the result. On a clean
clone (run `release_4`, record [runs/release_4.rst](runs/release_4.rst)) of `c3c0eeb`, fast-forwarded to the release
commit, which changes only the hand-off rules, `make signoff` rebuilt all five released DEFs to their checksums
(release 1.2's top `898757f9`), gave **SIGNOFF PASS** again for release 1.0 at both levels, and **SIGNOFF OPEN** for
releases 1.1 and 1.2, each on its pending goals alone, with every figure within the record of
[runs/signoff.csv](runs/signoff.csv). The scan shift simulation passed on every chain and the own checks of all three
releases passed, the stricter deck with them. `make handoff` builds the bundle from release 1.2, and its standalone
SDC files read back within 0.4 ps of sign-off. `signoff run --release` on release 1.2 fails on `levels` and the power
goal and passes every other item, DRC, LVS and antenna included. The figures below come from `release_4`.

| release 1.2 goal (the top) | release 1.1 | goal | release 1.2 | state |
|---|---|---|---|---|
| placed cells | 14,308 | at most 14,000 | 13,167 | met |
| cell area | 378,656 um2 | at most 374,000 | 372,446 um2 | met |
| power with the four slices, workload, typical | 205.27 mW | at most 203.0 | 205.26 mW | **open** (pending) |
| setup, hold | +0.538, +0.069 ns | at least +0.25, +0.030 | +0.538, +0.069 ns | met |
| whole block, placed instances (size table) | 97,532 | at most 98,000 | 96,391 | met |
| flat timing, top with four slices | setup +0.531, hold +0.038 ns | at least +0.25, +0.030 | setup +0.531, hold +0.038 ns | met |
| antenna diodes at the top | 1,165 | from the checks | 24 (23 new, 1 of the router's) | |
| sign-off antenna check with the slices' figures; stricter deck on the merged GDS | pass; no marker | nothing; ratio up to 220 | pass; no marker | met |

The top's power goal is missed by 2.3 mW: the diodes saved 0.01 mW, and the ECO of release 1.1 found no more
within its permitted changes. Its `levels` item stays open while release 1.1's slice run is open on its own power
goal. Both are pending rows in [signoff/pending](signoff/pending), so the top of release 1.2 is SIGNOFF OPEN, not
signed off.

**Release 1.1** is commit `92335f4` (tag `v1.1`), an ECO of release 1.0's routed layouts at both levels that takes
out hold buffers, repair buffers and tie cells that the layouts' own parasitics show are not needed, makes cells
smaller where setup allows, and rebuilds the repair's fanout trees with fewer cells (see
[runs/eco_1.rst](runs/eco_1.rst) and [runs/eco_2.rst](runs/eco_2.rst)). The RTL, the 1.0 flow and its settings are
unchanged, and make still rebuilds the released DEFs to their checksums (slice sha256 `247a4538`, top `56747aab`).
On a clean clone of it (run `release_3`, record [runs/release_3.rst](runs/release_3.rst)), `make signoff` rebuilt
both releases, gave **SIGNOFF PASS** again for release 1.0 at both levels and **SIGNOFF OPEN** for the ECO at both
levels, with every figure within the record of [runs/signoff.csv](runs/signoff.csv); the scan shift simulation passed
on every chain of both releases and every own check passed on both. `signoff run --release` fails on the ECO
configurations, because four goals are open (run again in `signoff_4`, below). The figures of
release 1.1 below come from `release_3`; the earlier candidate, commit `6482912` (run `release_2`), had the ECO
without the rebuilt trees.

| release 1.1 goal | release 1.0 | goal | release 1.1 | state |
|---|---|---|---|---|
| slice placed cells | 22,697 | at most 21,000 | 20,806 | met |
| slice cell area | 343,863 um2 | at most 333,000 | 328,782 um2 | met |
| slice power, workload, typical | 43.11 mW | at most 42.4 | 42.90 mW (best 42.75, `eco_1`) | **open** (pending) |
| top placed cells | 14,997 | at most 14,000 | 14,308 | **open** (pending) |
| top cell area | 382,347 um2 | at most 374,000 | 378,656 um2 (best 377,598, `eco_1`) | **open** (pending) |
| top power with the four slices | 206.08 mW | at most 203.0 | 205.27 mW (best 204.5, `eco_1`) | **open** (pending) |
| setup, slice and top | +0.806, +0.925 ns | at least +0.25 | +0.532, +0.538 ns | met |
| hold, slice and top | +0.070, +0.102 ns | at least +0.030 | +0.037, +0.069 ns | met |
| whole block, placed instances (size table) | 105,785 | at most 98,000 | 97,532 | met |
| flat timing, top with four slices | setup +0.759, hold +0.070 ns | at least +0.25, +0.030 | setup +0.531, hold +0.038 ns | met |

The ECO sign-off runs are therefore SIGNOFF OPEN, not signed off: the slice's power and the top's cell count, area
and power goals are pending rows in [signoff/pending](signoff/pending), with their best figures and causes, and the
top's `levels` check stays open while the slice's run is open. Every other check passed at both levels, the
`[frozen]` check of ports, pins, pin order, outline, logic and clock tree included. The slice's power goal was missed
in four ECO runs and the top's goals in three: the ECO keeps the SRAMs, registers and clock tree, which take 35.9 of
the slice's 42.9 mW; most of the top's remaining trees keep their cells because their rebuilt root nets break the
slew or capacitance shares. The rebuilt trees bring the whole block under 98,000 instances at a cost of 2% more
wire in the slice, 0.15 mW a slice and 1,058 um2 at the top against the ECO without them, so release 1.1 trades the
best power and top area of `eco_1` for the instance count.

After the release, commit `2512b5f` adds an own check that each corner's timing view carries its own corner's
clock-to-output (`make check-views`, in the own checks of both releases and in CI; a view written with several
corners loaded would give the top hold with slow delays). On a clean clone of it, `make signoff` (run `signoff_4`,
record [runs/signoff_4.rst](runs/signoff_4.rst)) rebuilt the same four DEFs, gave the same verdicts and figures as
`release_3`, and passed every own check, the new one on the slice's views of both releases and on the hand-off
views; `signoff run --release` on the ECO configurations then failed on the open goals (and, at the top, `levels`),
with every other item passed. Later commits change comments and documents only.

**Release 1.0** is commit `cf16bb7` (tag `v1.0`). On a clean clone of it, `make signoff` (run `release_1`) gave
**SIGNOFF PASS** for `vpu_slice` and for `vpu_top` with every figure within the record of
[runs/signoff.csv](runs/signoff.csv) and the outline goals of the RTL freeze judged, the scan shift simulation passed
on all nine chains and every own check passed; `signoff run --release` then passed at both levels. The table below
gives release 1.0's figures, from `release_1`, whose record is [runs/release_1.rst](runs/release_1.rst); they equal
those of the closure run `signoff_3` ([runs/closure_1.rst](runs/closure_1.rst)). The RTL is frozen (see the
specification, section RTL freeze). `make handoff` builds the bundle for chip integration from release 1.2's layout (see
[doc/integration.rst](doc/integration.rst)).

| target | limit | slice | top | from |
|---|---|---|---|---|
| setup, slow corner, 5% OCV, 215 ps uncertainty | 7.142 ns, slack >= 0 | +0.806 ns | +0.925 ns | sign-off |
| hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.070 ns | +0.102 ns | sign-off |
| flat timing, top with four slices | slack >= 0 | | setup +0.759 ns, hold +0.070 ns; hold into `op_*` >= +0.268, `vd_*` >= +0.373 ns | `make own-checks` |
| slice clock pins lead the top's registers by the slice's insertion delay | within 0.15 ns | | -0.090 to +0.003 ns | `make own-checks` |
| outline (goal at RTL freeze) | 1,157,100 um2; 5,662,500 um2 | 1,075.68 um square | 2,232.48 x 2,536.38 um | sign-off `goals` |
| block interval, sustained workload | <= 263 cycles | | 263 | bench `+test=workload` |
| port budgets (sample buffer 4.643 ns, result stream 3.2 ns, AXI and faults 5.714 ns) | as locked | 60% of the period | met | sign-off `sdc`, `slack` |
| static IR drop per rail, straps fed along their length | 1.5% per level, 3% together | 0.083% | 0.267% (sum 0.342%) | sign-off `ir`, `make own-checks` |
| static IR drop, top's straps fed at their ends only | 1.5% | | VDD 0.556%, VSS 0.585% | `make top-ir-ends` |
| hold buffers | < 10% of cell area | 4.14% | 0.77% | `make own-checks` |
| each corner's timing view in corner order (fast < typical < slow clock-to-output) | every table point | pass (run `signoff_4`) | | `make check-views` |
| instances outside the approved list | 0 | 0 | 0 | `scripts/check_approved.py` on every netlist and DEF |
| starting utilization of the slice | 52% | 52.24% | | `make own-checks` |
| plain channels between slices | <= 40 um | | 39.84 um | `make own-checks` |
| DRC (kit deck with extra rules), LVS | clean | clean | clean | sign-off |
| equivalence of the final netlist | proved | proved (482 of 7,817 points of the RTL check by random cycles) | proved | sign-off `equiv`, `rtl` |
| control outputs known after reset, four-state | none unknown | | pass | `make reset-x` |
| internal rules bound into the RTL | no assertion fires | 12 of 12 runs pass | | `make bench-rules` |
| scan chains, shift simulation | every chain | 4 chains, 560 to 561 flops | 4 chains of 3,292 to 3,297, 1 of 168 | `make slice-scan-shift top-scan-shift` |
| coverage, mutants | 90%; 85% and 70% | 100%; 100% and 90% | 99.8% lines; 100% and 95% | sign-off |
| size | about 18,500 a slice, 11,000 at the top, 85,000 in all | 17,730 synthesized, 22,697 placed | 9,819 synthesized, 14,997 placed | sign-off `size`, `placement` |
| SRAMs | 18 | 4 | 2 | |
| power, sustained workload, typical corner | | 43.1 mW | 206.1 mW with the slices | sign-off `power` |

The whole block has 80,739 synthesized instances with 18 SRAMs, and 105,785 placed in release 1.0 and 97,532 in
release 1.1. Synthesis met the estimate of 85,000; the layout adds repair and hold buffers, tie cells, clock trees
and antenna diodes, and the specification's section Size gives the counts of both releases by level and unit.

### Open and known weaknesses

- Two mutants survive in the slice's draw, inside the bars: the `~reset_n` term of lane A's output-word clock-gate
  enable (the word then reloads between valid beats, which no port shows) and the `~flush` term of accumulator 0's
  load (slot 0 of the next block overwrites it before any read). The top's survivor, a reset term of slice 0's ready
  flag, is killed by `make reset-x`, which the sign-off command does not run, so it still counts there. See
  [runs/closure_1.rst](runs/closure_1.rst).
- The internal rules (copy once per committed block and never before its verdict, restore before replay, one
  signature update per slot, one action per AXI write) run only in `make bench-rules`, because the sign-off command's
  bench may not reach inside the design. Its coverage and mutants checks do not see them.
- The checkpoint copy still has exactly one cycle of slack against the verdict (E+6 against the first copy write at
  E+7); the bound rule now fails a copy that starts one cycle early.
- DRC did not check density: the block is delivered without metal fill, and density must be checked after the
  chip's fill. The IR figures assume ideal supplies at the top's TopMetal2 straps.
- The slice's hold margin at the fast corner is +37 ps in release 1.1 (lane A scratchpad SRAM inputs), where the
  ECO took hold buffers out down to its margin, and +70 ps in release 1.0. The ECO mends hold on extracted
  parasitics, one buffer before each pin, only where an end falls under +40 ps; in flat timing the worst hold is
  +38 ps.
- The ECO judges each removal on the released parasitics, with the merged net only estimated. The estimate was
  close for hold but missed setup by up to 0.4 ns on the slice, so the power recovery stops 0.45 ns short and the
  apply step repairs setup under +0.28 ns on the extracted layout. Its session reads setup with the kit's slow
  library, which is slower than sign-off's copy on some paths, so the ECO gives away less than sign-off would allow.
  The rebuilt trees are judged with the placement's estimate of their nets, read with the fastest plausible wires
  for hold. See [runs/eco_1.rst](runs/eco_1.rst) and [runs/eco_2.rst](runs/eco_2.rst).
- Release 1.1 misses four of its goals (slice power, the top's cells, area and power), and release 1.2 still misses
  the slice's and the top's power. The scan enable's trees and the trees at SRAM and slice outputs were not rebuilt.
- Sign-off's antenna check takes a slice pin's gate and driver as joined at the pin, so it marked three slice inputs
  that the stricter deck passed, and they got a diode each. The deck's markers are tied to a net through the marked
  cell's changed inputs, so one flop got a diode on both its data and its scan input. The stricter deck runs in
  `make signoff` but not in CI (9 minutes on the top).
- The release 1.0 bundle holds one standalone SDC per mode. It names one reference register for every corner, where
  sign-off picks the nearest in each corner's session, so five of its port items miss the read-back's 5 ps tolerance
  by up to 0.6 ps (see [runs/release_1.rst](runs/release_1.rst)). The bundle now holds one file per mode and corner,
  written with sign-off's parasitics and cell library. Read back on the release 1.0 layout, `make top-sdc-readback`
  passes with all 24 items within 0.4 ps of sign-off and every reference register equal to sign-off's
  ([runs/vpu_top_handoff_2.rst](runs/vpu_top_handoff_2.rst)). On the ECO layout of release 1.1, read back against its sign-off run, every file is within 0.4 ps
  of sign-off as well (`release_2`; for the layout of `release_3`, on a build with the same DEFs).
- The release runs leave the kit's extra DRC rules out, as the sign-off command does above 10,000 cells; the whole
  runs of `make signoff` ran them and passed.
- The protocol models are scaled down (see the specification, section Protocol models).

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: operation, pipeline, verdict, resets, floorplan, clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, and the outcome wherever requests meet on one resource |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide, and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | the review table, with the test or run that covers each case |
| [runs/](runs/) | one table of the layout runs, and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator, KLayout, Python 3 with pytest, the four tools named in [tools/](tools/README.rst), and the installed
sign-off command `signoff`, which judges every level. Built files go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command): bench and mutants at both levels, the slice through global placement with its checks, the equivalence proof and the early sign-off run, the top on the slice's views |
| `make bench` | the testbench on the RTL, at both levels |
| `make reset-x` | the four-state test that no control output is unknown after reset |
| `make bench-rules` | the bench's twelve runs on the RTL with the internal rules bound |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | every level from a clean checkout to GDS, release 1.0, its ECO (1.1) and the top's antenna stage (1.2), the sign-off command on the five configurations (`signoff/vpu_slice.toml`, `vpu_top.toml`, `vpu_slice_eco.toml`, `vpu_top_eco.toml`, `vpu_top_eco2.toml`), the hand-off views, the scan shift simulation and the own checks of each release, the stricter antenna deck with them; `RECORD=--record` writes `runs/signoff.csv` |
| `make slice-eco`, `make top-eco` | the ECO of a level on its released routed layout (`flow/eco/`), with its database, DEF, netlist and GDS in `build/LEVEL/eco/` |
| `make slice-antenna-views`, `make top-eco2` | release 1.1's slice views with the antenna abstract, and the top's antenna stage (`flow/antenna/`) in `build/vpu_top/eco2/` |
| `make check-antenna-deck`, `make antenna-pin-case` | the stricter antenna deck on a merged GDS, and the small case of what each antenna check reads at a block's pin |
| `make slice-place`, `make top-place` | a level through placement |
| `make handoff` | the hand-off bundle of the top, from release 1.2's layout and its sign-off run, in `build/vpu_top/handoff/`, with its manifest and checksums; the `TOP_HANDOFF_*` variables point it at another layout and folder (see `flow/vpu_top/rules.mk`) |
| `make lef-compare`, `make size-table` | the abstracts of releases 1.1 and 1.2 compared with 1.0's, shapes and antenna figures apart, and the instance counts of all three |
| `make top-ir-ends`, `make top-crossing-slack`, `make top-sdc-readback` | the top's drop fed at the strap ends, the slack between its two clocks, and each corner's standalone SDC read back against sign-off |

The hand-off bundle holds the GDS, LEF, slow, typical and fast Liberty, netlist, SPEF per corner, the standalone SDC by mode and corner, the scan chain description, the slice's timing views, the cell-list script with its output and the integration notes.
