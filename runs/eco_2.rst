ECO of release 1.1, second form: the repair's fanout trees rebuilt
==================================================================

``eco_1.rst`` left the top's cell count, area and power and the slice's power open after its runs, and named one idea
it had not tried: rebuilding the repair's fanout trees at the fanout limit. This run adds that step to the same ECO
(``flow/eco/trees.tcl``) and runs the ECO again from the released layouts (``make slice-eco slice-eco-views
top-eco``). Everything that ``eco_1`` did stays as it was: the hold and repair buffer removals, the shared ties and
the power recovery, with the same margins.

What the released layouts hold
------------------------------

After the removals of ``eco_1``, a tree of the repair is the net of a driver that is not a repair cell together with
every repair buffer and inverter below it (``rebuffer*``, ``fanout*``, ``split*`` ...), and its sinks are the other
pins of those nets. The removals of ``eco_1`` tried only the buffers, one at a time; the repair's inverters (756 in
the slice, 780 at the top, where ``repair_timing`` rebuffered with inverter pairs) were never candidates. A tree with
N sinks needs at least ceil((N - 8) / 7) cells at a fanout of 8, and one inverter where some sinks take the inverted
signal. On paper (counting each tree's cells against that bound, on ``eco_1``'s layouts):

=====================================  =========  =======
trees of the repair                    vpu_slice  vpu_top
=====================================  =========  =======
trees                                        493      397
cells in them                              1,546    1,961
fewest cells at a fanout of 8                938    1,329
of the difference: the scan enable's         168      148
of the difference: single cells              173      163
=====================================  =========  =======

The single cells are buffers that ``eco_1``'s removals had already tried and kept (long nets and slew), so the trees
could give at most about 270 cells in the slice and 320 at the top beyond the scan enable's tree, against the 404
that the top's goal needs.

How a tree is rebuilt
---------------------

The sinks of each polarity are gathered level by level: each group is the sink farthest from the root and its
nearest neighbours, at most 8, and gets a buffer (the inverted sinks one inverter above their groups); a level makes
only as many groups as bring the items under the driver's limit, so that sinks near the root stay on it. Each new
cell then stands at the median of its loads and its driver, the root's own cells within 25 um of the root (so that
the root, whose size the ECO keeps, drives a short net), and wires between new cells longer than 500 um get
repeaters. New cells start at the smallest size and grow until their nets keep the capacitance share of the other
removals and a slew of 0.30 ns at the slow corner. If the tree with the fewest cells fails, a tree whose root drives
only one cell beside it (two with inverted sinks) is tried, as long as it still saves a cell.

Each tree is built in a trial of the layout tool and kept only if the root and every new cell keep a quarter of the
transition limit and half of their capacitance limit, and every sink keeps the setup margin (0.30 ns) and the hold
margin (0.05 ns), or loses nothing. The trees come last, after the power recovery, whose own estimates of changed
nets (wires "taken a little worse") read a rebuilt tree's nets as slower than the placement and made the first
attempt's recovery fail by 0.8 ns; the drivers of the trees keep their size in the recovery.

The new nets are estimated from the placement with the platform's wire resistance and capacitance per layer, not
with the technology LEF's defaults, which read about a third as much. ``make eco-wire-estimate`` compares that
estimate with sign-off's extraction on the released nets (every 17th net of 2 to 9 pins between cells)::

    vpu_slice: extracted over estimated wire capacitance, 349 nets: median 0.89, 10th percentile 0.72, 90th percentile 1.17
    vpu_top:   extracted over estimated wire capacitance, 344 nets: median 0.96, 10th percentile 0.78, 90th percentile 1.50

Hold is read a second time with the trees' wires as fast as they may turn out: the least resistance of the routing
layers (Metal4) and 0.72 of the platform's capacitance. In the run before that rule, a tree on
``u_lane_a.u_copy.write_word[3]`` read 0.144 ns of hold at the scratchpad's ``A_DIN[3]``, and 0.025 ns once routed.

Attempts
--------

The analysis was developed on the released layouts in trial sessions whose lists were not applied; what they showed
shaped the step:

- Groups made farthest first, each new buffer joining the next group at once, strung chains eleven buffers deep on
  the result FIFO's read pointer (setup -2.9 ns at ``u_result_fifo.out_data_q[102]``). Groups are now made level by
  level.
- With each cell at the centre of its loads, the roots (which keep their size) drove nets of up to 0.29 pF across
  the top: of 304 trees, 167 failed on the root's capacitance or slew. The root's own cells now stand beside it.
- The timer kept the extracted wires of a changed net and estimated only its new branches, which left a rebuilt
  root's net at 0.19 pF where the whole estimate gave 0.12 pF. Each tree's nets are now estimated whole.
- Run ahead of the power recovery, the trees turned the recovery's session from +0.37 to -0.73 ns at the top, with
  no size changed: the recovery estimated the changed nets anew with its own, worse wires. The trees now come after
  the recovery.

Whole ECOs then ran on the build (``make slice-eco slice-eco-views top-eco``); the figures are the apply step's
routed session unless sign-off is named:

=======  ==============================================================  ==========================================
run      change                                                          slice result
=======  ==============================================================  ==========================================
eco_2a   trees at both levels, hold read with the platform's average     hold +0.025 ns at ``A_DIN[3]`` (predicted
         wires                                                           +0.144); the tool's repair added 185 cells
eco_2b   hold read with the fastest plausible wires                      hold +0.045 ns, no repair; but the apply
                                                                         step had left out the 44 trees that have
                                                                         no new cell
eco_2c   every listed tree rebuilt                                       hold +0.031 ns; the tool's hold repair
                                                                         added 196 buffers for two ends
eco_2d   the last hold ends mended with one buffer each, under a floor   sign-off: 20,799 cells, 328,724 um2,
         of 0.035 ns, then 0.040 ns                                      42.919 mW, setup +0.590 ns, hold +0.0308
                                                                         ns, wire 1,032,564 um (+2.1%)
eco_2    as eco_2d, the apply step extracting as sign-off does           below
=======  ==============================================================  ==========================================

In ``eco_2d`` the apply step had also loaded the platform's resistances, cut resistances among them, before it
extracted the routed layout, and its session then read hold up to 28 ps above sign-off near the goal (9.5 ps in
``eco_1``): sign-off's worst end, lane A's scratchpad ``A_DIN[23]``, read +0.050 ns in the session and +0.031 ns in
sign-off, so the floor did not reach it. The apply step now extracts as ``eco_1`` did.

Results
-------

``eco_2`` is the ECO as ``make`` runs it at commit ``4c52082`` (slice DEF sha256 ``72862de2``, top ``2a38d12c``),
judged by whole sign-off runs of ``signoff/vpu_slice_eco.toml`` and ``signoff/vpu_top_eco.toml`` on the build (with
``--record``), then ``make own-checks-eco``, ``make slice-scan-shift-eco top-scan-shift-eco`` and ``make
top-views``.

The analysis rebuilt 122 of the slice's 329 trees that had more cells than their sinks need (458 cells replaced by
291) and 38 of the top's 272 (419 by 323). Of the trees that stay, the slice's failed on hold (96), the root's slew
(82) or capacitance (62) and setup (41), and the top's on the root's slew (220) or capacitance (200) and setup (50);
a tree can fail on several. The apply step rerouted 1,470 nets of the slice and 346 of the top with no router
violation. The slice's routed session read setup +0.236 and hold +0.022 ns; one resize and one buffer before each
of 11 SRAM inputs brought them to +0.312 and +0.042 ns. The top needed no repair (+0.390 and +0.053 ns).

Sign-off::

    OPEN  goals        5 of 6 items passed
            fail power_mw: 42.902 (at most 42.4)
    SIGNOFF OPEN vpu_slice_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    OPEN  levels       0 of 1 items passed
    OPEN  goals        4 of 7 items passed
            fail placed_cells: 14308 (at most 14000)
            fail cell_area_um2: 3.7866e+05 (at most 3.74e+05)
            fail power_mw: 205.27 (at most 203)
    SIGNOFF OPEN vpu_top_eco (not signed off): 29 passed; open: levels, goals; not applicable: rebuilt, faults, record

=======================  ===========  ===========  ===========  ===========  ===========  ===========
figure                   slice 1.0    slice eco_1  slice eco_2  top 1.0      top eco_1    top eco_2
=======================  ===========  ===========  ===========  ===========  ===========  ===========
placed instances         22,697       20,962       20,806       14,997       14,404       14,308
cell area (um2)          343,863      328,982      328,782      382,347      377,598      378,656
power, workload (mW)     43.11        42.75        42.90        206.08       204.5        205.27
setup, slow (ns)         +0.806       +0.637       +0.532       +0.925       +0.664       +0.538
hold, fast (ns)          +0.070       +0.039       +0.037       +0.102       +0.072       +0.069
wire length (mm)         1,021.9      1,011.2      1,033.4
=======================  ===========  ===========  ===========  ===========  ===========  ===========

The whole block now has 97,532 placed instances (98,252 after ``eco_1``), under the 98,000 of the job. The trees
cost what the instance count gains: the slice's wire grew by 22 mm (2.2%), its power by 0.15 mW over ``eco_1`` (the
tree cells and the registers that drive them), and the top's area by 1,058 um2, since the new cells are larger
than the ones they replace. The slice's power goal and the top's three goals stay open; each pending row names its
best figure and the run that gave it. Every other check passed at both levels, the frozen ports, pins, pin order,
outline, logic and clock tree among them, and so did the own checks of the ECO: flat timing (functional setup
+0.531 ns slow, hold +0.038 ns fast at lane A's scratchpad ``A_ADDR[6]`` in slice 2; shift hold +0.068 ns), hold
buffers 2.73% and 0.49% of cell area, IR drop, channels (39.84 um), approved cells, and the scan shift of every
chain at both levels.

The routed pictures ``doc/images/vpu_slice_eco_routed.png`` and ``doc/images/vpu_top_eco_routed.png`` were redrawn
from these layouts and read: the floorplans are those of release 1.0.

Not done
--------

Trees at the outputs of an SRAM or a slice stay as the repair built them: a rebuilt tree at a coefficient SRAM's
``A_DOUT[12]`` loaded it with 65.95 fF in a sign-off run, against its Liberty's 64 fF, since the trials read only the
root's slew where the root is a macro. The scan enable's trees (776 cells at the top for 4,402 pins, 491 per slice
for 2,267) stay as the repair built them.
Rebuilt with repeaters every 500 um, the top's took 780 cells, and without them it missed setup by 1.7 ns at the
slices' ``scan_en`` pins; a tree that saves cells there needs a buffering that follows the wire lengths, which this
step does not have.
