Release 1.3 from a clean clone
==============================

Release 1.3 is commit ``8a4fb21`` (tag ``v1.3``), the 160 MHz grade of the block (run record *Layout of the 160
MHz grade*), beside releases 1.0 to 1.2.

Run
---

``release_5``: a fresh clone of ``8a4fb21`` with an empty build, ``make signoff JOBS=6`` (100 minutes on 15
cores; release 1.0's two layouts first, then the 140 MHz releases and the grade side by side, beside a CI rehearsal
for part of it). No ``--record``, so every figure of the seven sign-off runs was compared with ``runs/signoff.csv``.
A first start of the same run on ``dda878d`` was stopped after six minutes, when the release bars and the flat
judge's hold at the slow corner went into ``make signoff``; by then it had rebuilt release 1.0's slice and top
(``247a4538``, ``56747aab``) and the grade's slice (``c2715528``).

The clone rebuilt all seven DEFs, each equal to the working build's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - DEF sha256
     - as released
   * - release 1.0, slice and top
     - ``247a4538``, ``56747aab``
     - equal
   * - release 1.1, slice and top
     - ``72862de2``, ``2a38d12c``
     - equal
   * - release 1.2, top
     - ``898757f9``
     - equal
   * - release 1.3, slice and top
     - ``c2715528``, ``3e95d7b3``
     - the working build's (run ``grade_1``)

The scripts that the grade shares with release 1.0 and changed for it are the top's tree script (the slices'
insertion delay when a level gives it), the stamp rules of both levels (a temporary name for each shell), the
hand-off rules (their constraint files as variables, the grade's port table among the notes), the size table's
names of clock buffers and the flat timing judge (hold at the slow corner too). The five released DEFs above show
that none of them moved a released layout.

Verdicts
--------

::

    SIGNOFF PASS vpu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vpu_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN vpu_slice_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
            fail power_mw: 42.902 (at most 42.4)
    SIGNOFF OPEN vpu_top_eco (not signed off): 30 passed; open: levels, goals; not applicable: rebuilt, faults
            fail placed_cells: 14308 (at most 14000)
            fail cell_area_um2: 3.7866e+05 (at most 3.74e+05)
            fail power_mw: 205.27 (at most 203)
    SIGNOFF OPEN vpu_top_eco2 (not signed off): 30 passed; open: levels, goals; not applicable: rebuilt, faults
            fail power_mw: 205.26 (at most 203)
    SIGNOFF PASS vpu_slice_160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vpu_top_160: 32 passed; not applicable: rebuilt, faults

Every ``record`` item passed (16 or 17 figures a run). Releases 1.0 to 1.2 gave the verdicts of ``release_4``.
The grade's runs passed ``frozen`` (0 changes of ports, pins, pin order and outline against release 1.0's routed
DEFs), ``goals`` (outline and block interval 263), ``levels`` (the top on the slice's PASS), the antenna check with
the slices' figures, DRC with the kit's extra rules and LVS, with the approved cell list in force.

``signoff run --release`` ran on both configurations of the grade as steps of ``make signoff``, each into a folder of
its own::

    SIGNOFF PASS vpu_slice_160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vpu_top_160: 32 passed; not applicable: rebuilt, faults

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - slice
     - top
   * - setup, slow corner, 5% OCV, 215 ps
     - +0.362 ns
     - +0.253 ns
   * - hold, 50 ps
     - +0.084 ns
     - +0.102 ns
   * - power, sustained workload, typical corner
     - 49.36 mW
     - 235.86 mW with the four slices
   * - static IR drop, worse rail
     - 0.120%
     - 0.275%
   * - placed instances
     - 23,170
     - 14,008
   * - cell area
     - 348,472 µm²
     - 378,674 µm²

The own checks of the grade (``make own-checks-160``) all passed::

    func             0.296           0.000          0.082          0.000          0.305
    shift            5.193           0.000          0.082          0.000          0.312
    PASS flat timing: setup at the slow corner and hold at both corners in both modes, with hold on every slice's
    op_* and vd_* inputs at the fast corner
    PASS clock tree: every slice clock pin leads the top's registers by the slice's insertion delay within 0.15 ns
    PASS channel u_slice0 | u_slice1: 39.84 um (at most 40 um)
    PASS starting utilization: 52.24% (target 52% within 0.5 points)
    PASS hold buffers: 1311 cells, 9921 um2 of 348472 um2 standard-cell area (2.85%, limit 10%)
    PASS hold buffers: 386 cells, 2816 um2 of 378674 um2 standard-cell area (0.74%, limit 10%)
    PASS IR drop: every rail within 1.5% at each level and 3% together
    PASS views: every corner's view carries its own corner's clock-to-output
    PASS the stricter antenna deck found no gate beyond what may stand
    PASS sram lead: 12 clock pins of 4 SRAMs within the window at slow, fast
    PASS port flops: every sb_* port lands in or leaves from a flop within 50 um of its pin, each output with one
    buffer at most between
    branch scan_flops pins 13350 reached 13350 worst 0.8018 end u_slice0/u_lane_a.u_k2.product[11]$_DFF_P_/SCE
    branch sram_enables pins 26 reached 26 worst 0.6390 end u_slice0/u_lane_b.u_copy.u_scratchpad.u_macro/B_MEN
    PASS flat capture: setup from scan_en at the slow corner to every scan flop's SCE and every SRAM enable, in each
    slice copy and at the top

The SRAM lead check of this run extracted the slice itself at nominal capacitance, on which ``grade_1`` measured
0.286 to 0.342 ns slow and 0.118 to 0.147 ns fast. The check now reads the parasitics of the slice's sign-off run at
each corner. On the working build, whose grade slice has the clone's DEF (``c2715528``), ``make check-sram-lead``
then gives 0.293 to 0.351 ns at the slow corner and 0.117 to 0.152 ns at the fast one, and passes.

The floorplan comparison found die area, rows, pins, macros and the power grid's wiring equal to release 1.0's at
both levels. The scan shift simulation passed on every chain of both levels of the grade. The grade's hand-off bundle
was built (``make handoff-160``), and its standalone SDC files read back within 0.4 ps of sign-off (tolerance 5 ps).

On the side of releases 1.0 to 1.2 the scan shift simulation passed on every chain of the five netlists, the own
checks of all three releases passed, and the stricter antenna deck failed on release 1.2's open layout as the
antenna stage needs it to ("142 markers on 38 gates") and found nothing on the final merged GDS of releases 1.2 and
1.3 ("0 markers on 0 gates"). ``make signoff`` ended with exit 0.

A CI rehearsal on a clean clone of ``aca7300`` (``.ci/run`` with an empty ``HOME``) passed 36 of 36 steps in
12 minutes, beside this run.

Flat timing at the slow corner
------------------------------

The flat timing judge now also holds hold at the slow corner, so the released own checks judged it too. In this run
(func, then shift): release 1.0 +0.308 and +0.308 ns, release 1.1 +0.166 and +0.200 ns, release 1.2 +0.166 and
+0.199 ns, the grade +0.305 and +0.312 ns.

After ``make signoff`` the clone also ran ``make handoff`` and ``make top-sdc-readback`` for release 1.2 (every
file within tolerance, as in ``release_4``), ``make lef-compare`` (both grades' abstracts equal to release 1.0's in
shapes, antenna figures apart) and ``make top160-crossing-slack`` (paths between ``clk`` and ``axi_clk`` keep at
least 2.76 ns of setup and 0.13 ns of hold).

What was not run
----------------

``make top160-port-table``, which writes the committed port table of the grade, ran on the working build, whose
grade DEFs equal the clone's. The stricter antenna deck is not in CI.
