Release 1.6 from a clean clone
==============================

Release 1.6 is commit ``1d80751`` (tag ``v1.6``): the compact derivative laid out again with spare-cell clusters at
both levels, ``vpu_slice_spare`` and ``vpu_top_spare`` (run record *Spare base: clusters, layout and sign-off*).

Run
---

``release_8``: a fresh clone of ``1d80751`` itself with an empty build, ``make signoff JOBS=6`` (140 minutes on 15
cores, beside the CI rehearsal for its first 17 minutes). The spare base ran after the compact derivative on the
third side of ``make signoff``. No ``--record``: every figure was compared with ``runs/signoff.csv``. The run ended
with exit status 0, all eight sets of own checks passed, and so did all thirteen scan shift runs.

The clone built all thirteen DEFs:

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
     - equal, with the spare setting off
   * - release 1.6, slice and top
     - ``3dd55a7f``, ``3c984a99``
     - the working build's (run ``spare_1``)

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
   SIGNOFF PASS vpu_slice_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vpu_top_spare: 32 passed; not applicable: rebuilt, faults

``signoff run --release`` passed on ``vpu_slice_160``, ``vpu_top_160``, ``vpu_top_160_inject``,
``vpu_slice_compact``, ``vpu_top_compact``, ``vpu_slice_spare`` and ``vpu_top_spare``. Releases 1.0 to 1.5 gave the
verdicts of ``release_7``. Every record item passed, and the frozen comparison of both spare levels against release
1.5's final DEFs of the same run passed.

Release 1.6's figures
---------------------

The figures equal those of the working build (run ``spare_1``): setup +0.811 and +1.096 ns, hold +0.095 and +0.080
ns, power 42.88 mW a slice and 205.37 mW with the slices, IR drop 0.120% and 0.274%, slice utilization 71.4% once
routed. ``make own-checks-spare`` passed: flat timing +0.811 / +0.073 ns, ``scan_en`` in capture, hold buffers 3.88%
and 1.04%, the derivative's floorplan check on the slice's global placement before the spares (69.3%), the routed
top's channels and pin edges, no unapproved cell, the stricter antenna deck with no marker, and the spare check (37
clusters in 8 regions, 24 in 4). The scan shift passed on the slice's four chains of 570 flops and the top's five
chains (13,531 flops) against the new chain description. ``make lef-compare-spare`` found both abstracts equal in
shape to release 1.5's, and the bundle's standalone SDC files read back within 0.5 ps of sign-off.

What was not run
----------------

The CI rehearsal ran on a clean clone of ``1d80751`` with an empty home (59 passed, 0 failed, 17 minutes under the
load of this run). The stricter deck stays outside CI, and DRC density is unchecked. No metal-only fix was tried on
the base.
