# regen-vpu

regen-vpu is the four-slice, signature-checked vector unit of an automotive radar processor, on IHP SG13G2 at
140 MHz. The processor's safety case runs its angle and integration math twice in unlike hardware: each slice has a
three-multiplier lane and a four-multiplier lane that carries its data inverted, each lane's writes feed a 64-bit
signature register, and a block of 256 results commits only when the signatures of all four slices agree. On a
mismatch every slice restores its checkpoint and the block is sent again. The top level (`vpu_top`) holds four copies
of the hardened partition `vpu_slice`, the sample distributor, two coefficient tables, the signature comparator, the
result FIFO and an AXI4-Lite register file. The block has 18 SRAMs (four per slice, two at the top).

<img src="doc/images/vpu_top_routed.png" width="320" alt="vpu_top routed: four slices about the spine">

## Status

Both levels are signed off: `make signoff` on a clean checkout gave **SIGNOFF PASS** for `vpu_slice` and for
`vpu_top`, and the project's own checks pass. The figures below come from that run, on commit `d4eac8b` with the
Makefile of `3438793` (same RTL, constraints and flow); its record is [runs/signoff_2.rst](runs/signoff_2.rst) and
the recorded figures are in [runs/signoff.csv](runs/signoff.csv). The RTL is frozen (see the specification, section
RTL freeze).

| target | limit | slice | top | from |
|---|---|---|---|---|
| setup, slow corner, 5% OCV, 215 ps uncertainty | 7.142 ns, slack >= 0 | +0.399 ns | +1.029 ns | sign-off |
| hold, fast corner, 50 ps uncertainty | slack >= 0 | +0.030 ns | +0.100 ns | sign-off |
| flat timing, top with four slices | slack >= 0 | | setup +0.398 ns, hold +0.030 ns; hold into `op_*` >= +0.220, `vd_*` >= +0.362 ns | `make own-checks` |
| slice clock pins lead the top's registers by the slice's insertion delay | within 0.15 ns | | -0.012 to +0.015 ns | `make own-checks` |
| block interval, sustained workload | <= 263 cycles | | 263 | bench `+test=workload` |
| port budgets (sample buffer 4.643 ns, result stream 3.2 ns, AXI and faults 5.714 ns) | as locked | 60% of the period | met | sign-off `sdc`, `slack` |
| static IR drop per rail | 1.5% per level, 3% together | 0.084% | 0.242% (sum 0.326%) | sign-off `ir`, `make own-checks` |
| hold buffers | < 10% of cell area | 3.00% | 1.30% | `make own-checks` |
| instances outside the approved list | 0 | 0 | 0 | `scripts/check_approved.py` on every netlist and DEF |
| starting utilization of the slice | 52% | 52.24% | | `make own-checks` |
| plain channels between slices | <= 40 um | | 39.84 um | `make own-checks` |
| DRC (kit deck with extra rules), LVS | clean | clean | clean | sign-off |
| equivalence of the final netlist | proved | proved (495 of 7,817 points of the RTL check by random cycles) | proved | sign-off `equiv`, `rtl` |
| control outputs known after reset, four-state | none unknown | | pass | `make reset-x` |
| scan chains, shift simulation | every chain | 4 chains, 560 to 561 flops | 4 chains of 3,292 to 3,297, 1 of 168 | `make slice-scan-shift top-scan-shift` |
| coverage, mutants | 90%; 85% and 70% | 100%; 100% and 90% | 99.8% lines; 100% and 95% | sign-off |
| size | about 18,500 a slice, 11,000 at the top, 85,000 in all | 17,730 synthesized, 22,212 placed | 9,721 synthesized, 15,115 placed | sign-off |
| SRAMs | 18 | 4 | 2 | |
| power, sustained workload, typical corner | | 42.6 mW | 204.0 mW with the slices | sign-off `power` |

The slice is 1,075.68 um square (NUM_ACC = 2), the top 2,232.48 x 2,536.38 um. The whole block has 80,641
synthesized and about 104,000 placed instances, above the estimate of 85,000 because the layout adds scan buffers, clock
trees, hold buffers, tie cells and antenna diodes.

### Open and known weaknesses

- Three mutants survive inside the bars: the `~reset_n` term of lane A's output-word clock-gate enable and the
  `~flush` term of the accumulator load (slice), and a reset term of the slice's ready flag (drawn in the top's run). None shows at the
  ports in the present bench.
- The checkpoint copy has exactly one cycle of slack against the verdict (E+6 against the copy's first write at E+7).
  A longer verdict path or a shorter gap between blocks would silently drop the copy of address 0, and no assertion
  guards it. The protocol model shows the same bound.
- The assertions of the RTL were taken out, because the gate-level runs start from random states and the synthesis
  reader takes no disable clause; the bench judges the same rules at the ports.
- DRC did not check density. The IR figures assume ideal supplies on the top's TopMetal2 straps; the chip's bump plan
  is not known here.
- The slice's hold margin at the fast corner is +30 ps, at a scratchpad data input.
- The hand-off SDC sources the sign-off command's SDC procedures for the port budgets; integrators without it need the
  numbers resolved.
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
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | every level from a clean checkout to GDS and the hand-off views, the sign-off command at both levels, the scan shift simulation and the own checks (about 35 minutes on 8 cores); `RECORD=--record` writes `runs/signoff.csv` |
| `make slice-place`, `make top-place` | a level through placement |

The hand-off views of the top (GDS, LEF, slow, typical and fast Liberty, netlist, SPEF per corner, SDC by mode and the cell-list script with its output) are written to `build/vpu_top/handoff/` by `make top-views`.
