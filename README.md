# regen-vpu

regen-vpu is the four-slice, signature-checked vector unit of an automotive radar processor, on IHP SG13G2 at
140 MHz. The processor's safety case runs its angle and integration math twice in unlike hardware: each slice has a
three-multiplier lane and a four-multiplier lane that carries its data inverted, each lane's writes feed a 64-bit
signature register, and a block of 256 results commits only when the signatures of all four slices agree. On a
mismatch every slice restores its checkpoint and the block is sent again. The top level (`vpu_top`) holds four copies
of the hardened partition `vpu_slice`, the sample distributor, two coefficient tables, the signature comparator, the
result FIFO and an AXI4-Lite register file, with 18 SRAMs in all (four per slice, two at the top).

Releases 1.0 to 1.2 are the block at 140 MHz, release 1.3 is a 160 MHz grade, release 1.4 adds per-slice fault
injection, release 1.5 is a compact derivative, release 1.6 lays it out again with spare cells, and release 1.7
changes that base's top in the metal layers alone. Release 1.8 mends the distributor, which lost count of a block
whose first sample met a failed verdict, and lays the top out again in two grades: the compact top with spare cells
at 140 MHz (`vpu_top_spare2`) and the full-size top at 160 MHz (`vpu_top_160_mended`). Release 1.8 is the release
that chip integration takes; releases 1.0 to 1.7 carry the fault (see [doc/releases.rst](doc/releases.rst)).

<img src="doc/images/vpu_top_spare2_routed.png" width="320" alt="vpu_top of release 1.8 at 140 MHz, routed: four compact slices about the spine">
<img src="doc/images/vpu_top_160_mended_routed.png" width="320" alt="vpu_top of release 1.8 at 160 MHz, routed: four slices about the spine">

## Status

**Release 1.8** is commit `d15c5d9` (tag `v1.8`), whose build files are those of `6443223` with the sign-off rows of
both tops recorded. On the working build at those scripts (DEFs `f07ab40e` and `fd50ab2b`, record
[runs/mended_1.rst](runs/mended_1.rst)), both tops gave **SIGNOFF PASS** and `signoff run --release` PASS with nothing
pending, and their own checks passed. Scan shift, SDC read-back and LEF comparison passed there for the compact top
and in the clean clone of `310d750` for the 160 MHz top. The mended top of each grade now resends a block whose first
sample met a failed verdict as a replay, with its first operation, and counts it in `STATUS.UNRELEASED`. **`make
signoff` has not yet passed from one clean checkout of release 1.8**: the clean clone of `310d750` stopped on the
grade's own checks, which `6443223` mends, and the clean clone of `6443223` was stopped at releases 1.3 and 1.5 so
that the release bars above could run before landing (record [runs/release_11.rst](runs/release_11.rst)).

| target | limit | 140 MHz (`vpu_top_spare2`) | 160 MHz (`vpu_top_160_mended`) |
|---|---|---|---|
| the new test `discarded_start` (next block's first sample 1 to 7 cycles before `sb_replay`) | passes; fails on release 1.7's RTL | passes; fails at 1 and 2 cycles on release 1.7's RTL | passes |
| mutants of the mended lines | all killed | 16 of 16 | (same RTL) |
| setup, hold (sign-off) | slack >= 0 | +0.568, +0.090 ns | +0.168, +0.090 ns |
| flat timing with the four slices: setup slow, hold fast | slack >= 0 | +0.613, +0.083 ns | +0.196, +0.067 ns |
| block interval, sustained workload | <= 263 cycles | 263 | 263 |
| pins, pin order, outline | those of the top replaced | release 1.6's, unchanged | release 1.3's, unchanged |
| hold buffers, top | < 10% of cell area | 0.79% | 1.20% |
| static IR drop, top (worse rail) | 1.5% | 0.280% | 0.285% |
| scan chains | every chain shifts | five chains, 13,532 flops, all shift | five chains, 13,360 flops, all shift |
| die area | at most 4,750,000 µm² (compact), 5,662,500 µm² (grade) | 4,726,875 µm² | 5,662,418 µm² |
| power with the four slices, workload, typical | no goal | 205.38 mW | 236.18 mW |
| antenna (sign-off, stricter deck), DRC, LVS, approved cells | clean | clean | clean |

The figures are those of the working build's runs, and the 160 MHz top's equal those of the clean clone of `310d750`,
which rebuilt its DEF. The slices are release 1.6's spare slice and release 1.3's slice, signed off again in the clean
clones.
Releases 1.0, 1.3, 1.5 and 1.6 are signed off as well. Every release's commit, run, figures and known weaknesses are
in [doc/releases.rst](doc/releases.rst).

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: operation, pipeline, verdict, resets, floorplan, clocking, budgets, the 160 MHz grade, per-slice injection, the compact derivative, the spare base, the metal-only ECO and release 1.8's layouts |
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
| `make ci` | the checks of every landing (the test command): bench and mutants at both levels, the internal rules with their bad inputs, release 1.8's patched bench, its new test failing on release 1.7's RTL and its mutants, the slice through global placement with its checks, the equivalence proof and the early sign-off run, each top placed on its slice's views with the early sign-off run, for releases 1.0, 1.3, 1.5, 1.6 and both tops of 1.8 |
| `make bench` | the testbench on the RTL, at both levels |
| `make reset-x` | the four-state test that no control output is unknown after reset |
| `make bench-rules` | the bench's twelve runs on the RTL with the internal rules bound |
| `make bench-rules-spare2` | the same twelve runs on release 1.8's patched RTL and bench |
| `make bench-rules-cases` | each of the result FIFO, coefficient queue, block limit and slice verdict rules failing on a broken copy of the RTL |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | releases 1.0, 1.3, 1.5 and 1.6 and both tops of release 1.8 from a clean checkout to GDS, the sign-off command on their eleven configurations in `signoff/`, release 1.8's hand-off bundles, the scan shift and own checks of each release, the stricter antenna deck, and the release bars; `RECORD=--record` writes `runs/signoff.csv` |
| `make handoff-spare2`, `make handoff-160-mended` | release 1.8's bundles, after `make signoff` |

CI places each top on its slice's views and leaves the routing of the tops, the whole sign-off runs, flat timing, the
scan shift, the hand-off and the stricter antenna deck (9 minutes on the top) to `make signoff`. The ECO stages of
releases 1.1, 1.2, 1.4 and 1.7 (`flow/eco`, the antenna stage of `flow/antenna`, `flow/inject`, `flow/metal`, with
their own checks and bundles) stay in the tree but neither `make signoff` nor CI runs them. They run at commit
`40f507e` (tag `v1.7`). The layout targets, own checks and hand-off of each release are listed under its entry in
[doc/releases.rst](doc/releases.rst), and the files of a hand-off bundle in the integration notes' section Hand-off
views.

## Open

- One whole `make signoff` from a clean checkout of release 1.8 is still to run to its end. The clean clone of `310d750`
  passed every sign-off run it reached (releases 1.0, 1.3 and 1.5 at both levels, release 1.6's slice and the 160 MHz
  top of release 1.8) and failed only the grade's own checks, and the clean clone of `6443223` repeated releases 1.0,
  1.3 and 1.5 before it was stopped. Release 1.8's compact top was not reached by either clone. Laid out again with
  the release commit's scripts in a folder of its own on the working build, it came out at the same routed DEF.
- Releases 1.0 to 1.7 carry the distributor fault and are no longer handed out. The full-size 140 MHz line (releases
  1.0 to 1.2 and 1.4) has no mended top in its own outline, because release 1.5 took its place. A chip that keeps an
  earlier release must hold back each block's first sample until it has seen the previous block's `sb_release` or
  `sb_replay` (271 cycles per block).
- Release 1.1 misses its slice power goal and the top's cell, area and power goals, release 1.2's top its power
  goal, and release 1.4's 140 MHz top stays open on `levels`. Those releases are judged at commit `40f507e`.
- Two one-line changes of the mended distributor are left out of `make spare2-mutants` as equivalent at the pins
  (the pending flag's reset value, and its set term without the rollback), argued by hand and not proved.
- The new test checks the resent block's operation by its number of result beats, which tells CMAC from CMUL and
  MAGSQ; CMUL and MAGSQ are told apart only by the bench's usual data check.
- DRC density is unchecked, because the block is delivered without metal fill, and the IR figures assume ideal
  supplies at the top's straps. The stricter antenna deck is not in CI.
