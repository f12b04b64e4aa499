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
[flow/inject/](flow/inject/)). Release 1.5 is a compact derivative in smaller squares, release 1.6 lays it out again
with spare-cell clusters as the base that a chip tapes out (see [flow/spare/](flow/spare/)), and release 1.7 changes
that base's top in the metal layers alone (see [flow/metal/](flow/metal/)).

<img src="doc/images/vpu_top_metal_routed.png" width="320" alt="vpu_top of release 1.7, routed: four slices about the spine, in release 1.5's outline">
<img src="doc/images/vpu_top_metal_change.png" width="110" alt="the wires that release 1.7 drew (green) and took away (red) beside the register file">

## Status

**Release 1.7**, metal revision 1 (`vpu_top_metal`), is commit `588b745` (tag `v1.7`). On a clean clone of that
commit (run `release_9`, record [runs/release_9.rst](runs/release_9.rst)), `make signoff` rebuilt the thirteen DEFs
of releases 1.0 to 1.6 to their checksums with their verdicts, made the ECO on release 1.6's top as on the working
build (DEF `c272c39f`, record [runs/metal_1.rst](runs/metal_1.rst)), and gave **SIGNOFF PASS** and
`signoff run --release` PASS on `vpu_top_metal`, with nothing pending. A fatal fault now raises `fault_irq`
whatever `IRQ_EN` holds, and `INFO[7:4]` (`METAL_REV`) reads 1. The change takes one spare mux and one tie of the
register file's clusters and moves five pins. Sign-off's frozen comparison against release 1.6's final DEF found no
cell added, removed, moved or resized and no change in the base layers, the clock tree, Metal5, TopMetal1, TopMetal2
or their vias, so only the masks of Metal2 to Metal4 and Via1 to Via3 change. The chains are release 1.6's, but the
chip's scan patterns must be generated again. `make handoff-metal` builds the bundle with the changed-mask list and
the edit log.

| target | limit | release 1.7 |
|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| nets rerouted | at most 60 | 6 |
| base layers, clock tree, Metal5 and above with their vias | unchanged | unchanged |
| spares used | the register file's clusters only, a buffer and an inverter left free | 1 mux, 1 tie |
| setup at `clk` 7.142 ns, hold | slack >= 0 | +1.096, +0.080 ns |
| flat timing with the four slices, setup slow, hold fast | slack >= 0 | +0.811, +0.073 ns |
| changed registers `fault_irq`, `axi_rdata[4]`: setup slow, hold fast | setup > 1 ns, hold >= 0 | +5.283, +4.376 ns; +0.314, +0.316 ns |
| block interval, sustained workload | <= 263 cycles | 263 |
| hold buffers | < 10% of cell area | 1.04% |
| static IR drop (worse rail) | 1.5% | 0.274% |
| scan flops on the top's five chains | every chain shifts, chains as release 1.6 | 13,531, equal |
| die area | at most 4,750,000 µm² | 4,726,875 µm² |
| power with the four slices, workload, typical | no goal | 205.37 mW |
| antenna (sign-off, stricter deck), DRC, LVS | clean | clean |

The figures are those of `release_9`, which equal the working build's run `metal_1` and the record in
[runs/signoff.csv](runs/signoff.csv). Releases 1.0, 1.3, 1.5 and 1.6 are signed off as well. Releases 1.1
and 1.2, and release 1.4's 140 MHz top, are **SIGNOFF OPEN** on the goals in [signoff/pending](signoff/pending).
Every release's commit, run, figures and known weaknesses are in [doc/releases.rst](doc/releases.rst).

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: operation, pipeline, verdict, resets, floorplan, clocking, budgets, the 160 MHz grade, per-slice injection, the compact derivative, the spare base and the metal-only ECO |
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
| `make ci` | the checks of every landing (the test command): bench and mutants at both levels, the patched benches of releases 1.4 and 1.7, release 1.7's new tests failing on release 1.6's RTL, the slice through global placement with its checks, the equivalence proof and the early sign-off run, the top on the slice's views, and the same for the grade, the compact derivative and the spare base |
| `make bench` | the testbench on the RTL, at both levels |
| `make reset-x` | the four-state test that no control output is unknown after reset |
| `make bench-rules` | the bench's twelve runs on the RTL with the internal rules bound |
| `make bench-rules-spare2` | the same twelve runs on release 1.8's patched RTL and bench |
| `make bench-rules-cases` | each of the result FIFO, coefficient queue, block limit and slice verdict rules failing on a broken copy of the RTL |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | every level of releases 1.0 to 1.6 from a clean checkout to GDS and release 1.7's ECO on release 1.6's top, the sign-off command on the fourteen configurations in `signoff/`, the hand-off bundles of releases 1.2 to 1.7, the scan shift and own checks of each release, the stricter antenna deck, and the release bars; `RECORD=--record` writes `runs/signoff.csv` |

CI places each top on its slice's views and leaves the routing of the tops, release 1.7's ECO and its mutants, the
whole sign-off runs, flat timing, the scan shift, the hand-off and the stricter antenna deck (9 minutes on the top)
to `make signoff`. The layout targets,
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
- The tie that release 1.7's `fault_irq` change takes rises from 1 to 2 loads, because the spare base ties no spare
  input high, and its other weaknesses are listed under release 1.7.
