Release 1.5 from a clean clone
==============================

Release 1.5 is commit ``3026996`` (tag ``v1.5``): the compact derivative, release 1.4's function laid out afresh at
140 MHz in the smaller outlines of ``vpu_slice_compact`` and ``vpu_top_compact`` (run record *Compact derivative:
floorplan and layout*).

Run
---

``release_7``: a fresh clone of ``3026996`` itself with an empty build, ``make signoff JOBS=6`` (134 minutes on 15
cores, beside the CI rehearsal for its first 17 minutes). The derivative ran as the third side of ``make signoff``.
No ``--record``: every figure was compared with ``runs/signoff.csv``. The run ended with exit status 0, all seven
sets of own checks passed, and so did all eleven scan shift runs.

The clone built all eleven DEFs, each equal to the working build's:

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
     - equal
   * - release 1.5, slice and top
     - ``61bb2fff``, ``dd57d712``
     - the working build's (run ``compact_1``)

The slice's floorplan script and the top's outline script now take the derivative's settings, and with their
defaults every layout of releases 1.0 to 1.4 came out as released.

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
   SIGNOFF PASS vpu_slice_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vpu_top_compact: 31 passed; not applicable: frozen, rebuilt, faults

``signoff run --release`` passed on ``vpu_slice_160``, ``vpu_top_160``, ``vpu_top_160_inject``,
``vpu_slice_compact`` and ``vpu_top_compact``. Releases 1.0 to 1.4 gave the verdicts of ``release_6``: the ECO
configurations of releases 1.1 and 1.2 stay open on their pending goals, and ``vpu_top_inject`` on ``levels``
alone. Every record item passed.

Release 1.5's figures
---------------------

The figures equal those of the working build (run ``compact_1``): setup +0.857 and +1.132 ns, hold +0.096 and
+0.095 ns, power 42.47 mW a slice and 203.36 mW with the slices, IR drop 0.111% and 0.274%, 22,396 and 14,104 placed
cells, wire 943,430 and 1,275,685 µm, slice utilization 70.6% once routed. The own checks of the derivative passed
(``make own-checks-compact``): flat timing +0.857 / +0.074 ns, ``scan_en`` in capture +1.281 / +1.163 ns, hold
buffers 4.05% and 0.80%, the derivative's floorplan check on the placed slice and on the routed top's channels
(39.84 µm), slice orientation and pin edges, no unapproved cell, and the stricter antenna deck with no marker. The
scan shift passed on the slice's four chains and the top's five (13,359 flops). ``make handoff-compact`` built the
bundle, and its standalone SDC files read back within 0.4 ps of sign-off.

What was not run
----------------

The CI rehearsal ran on a clean clone of ``3026996`` with an empty home (50 passed, 0 failed, 17 minutes under the
load of this run). The stricter deck stays outside CI, and DRC density is unchecked.
