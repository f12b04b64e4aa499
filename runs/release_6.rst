Release 1.4 from a clean clone
==============================

Release 1.4 is commit ``4732c6b`` (tag ``v1.4``): per-slice injection carried into the routed tops of releases 1.2
and 1.3 by the ECO of ``flow/inject`` (run record *Per-slice injection: the ECO on the routed tops*).

Run
---

``release_6``: a fresh clone of ``ea50b80`` with an empty build, ``make signoff JOBS=6`` (124 minutes on 15 cores,
beside a CI rehearsal for part of it). At that commit the patch series held the RTL patch alone, because the model
and testbench patches were still being written. Everything but the two ECO configurations' bench items passed as
below, and those failed only on the released run ``test=axi``, which expects ``INJECT[27:24]`` to read 0. The clone
was then fast-forwarded to ``4732c6b``, which adds the model and testbench patches and changes nothing else that
``make signoff`` builds, and the release 1.4 steps were run again there: both sign-off runs, the release bars on
the grade's ECO, both hand-off bundles with their SDC read-back and LEF comparison, the own checks, the exceptions
check and the scan shifts. The patched sources gave the same synthesized netlist (``692ec742``), so no layout step
ran again. No ``--record``: every figure was compared with ``runs/signoff.csv``.

The clone built all nine DEFs, each equal to the working build's:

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
     - equal
   * - release 1.4, 140 MHz and 160 MHz tops
     - ``dbe2e601``, ``9bb6f3a5``
     - the working build's (run ``inject_1``)

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vpu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vpu_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN vpu_slice_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN vpu_top_eco (not signed off): 30 passed; open: levels, goals; not applicable: rebuilt, faults
   SIGNOFF OPEN vpu_top_eco2 (not signed off): 30 passed; open: levels, goals; not applicable: rebuilt, faults
   SIGNOFF PASS vpu_slice_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vpu_top_160: 32 passed; not applicable: rebuilt, faults
   SIGNOFF OPEN vpu_top_inject (not signed off): 31 passed; open: levels; not applicable: rebuilt, faults
   SIGNOFF PASS vpu_top_160_inject: 32 passed; not applicable: rebuilt, faults

``signoff run --release`` passed on ``vpu_slice_160``, ``vpu_top_160`` and ``vpu_top_160_inject``. The
``vpu_top_inject`` run is open on ``levels`` alone: it keeps release 1.1's slices, whose run is open on its power
goal, as release 1.2 is. Releases 1.0 to 1.3 gave the verdicts of ``release_5``. Every record item passed.

Release 1.4's figures
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``vpu_top_inject``
     - ``vpu_top_160_inject``
   * - setup, hold (sign-off ``slack``)
     - +0.538, +0.069 ns
     - +0.252, +0.102 ns
   * - ``cells_moved``, ``cells_added``, ``nets_rerouted``
     - 0, 78, 208
     - 0, 82, 228
   * - power with the slices
     - 205.34 mW
     - 235.96 mW
   * - bench, coverage, mutants (30 of 30, 19 of 20), gatesim
     - pass
     - pass

The own checks of both ECO'd tops passed (``make own-checks-inject own-checks-inject-160``), with the figures of
the run record *Per-slice injection: the ECO on the routed tops*: flat timing +0.531 / +0.038 ns and +0.296 /
+0.081 ns, ``scan_en`` in capture +0.670 / +0.854 ns and +0.800 / +0.638 ns, hold buffers under 3%, no unapproved
cell, the stricter antenna deck with no marker. The scan shift passed on every chain of both tops, with chain 2 at
3,304 flops and chain 4 at 169. Both LEFs compare equal in shapes and antenna figures to their releases', and both
standalone SDC sets read back within 0.5 ps. The frozen exceptions in both configurations equal the ECO's cell
tables.

What was not run
----------------

The CI rehearsal ran on a clean clone of ``6907760`` (41 passed, 0 failed), one commit before the release commit,
whose only change is one more patched-bench test. The stricter deck stays outside CI, and DRC density is unchecked.
