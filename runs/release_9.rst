Release 1.7 from a clean clone
==============================

Release 1.7 is commit ``588b745`` (tag ``v1.7``): release 1.6's top changed in the metal layers alone,
``vpu_top_metal`` (run record *Metal-only ECO on the spare base: plan, wiring and sign-off*).

Run
---

``release_9``: a fresh clone of ``588b745`` itself with an empty build, ``make signoff JOBS=6`` (181 minutes on 15
cores, beside two CI rehearsals for its first 35 minutes). The ECO ran after the spare base on the third side of
``make signoff``. No ``--record``: every figure was compared with ``runs/signoff.csv``. The run ended with exit
status 0, all nine sets of own checks passed, and so did all fourteen scan shift runs.

The clone built all fourteen DEFs:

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
     - equal
   * - release 1.6, slice and top
     - ``3dd55a7f``, ``3c984a99``
     - equal
   * - release 1.7, top
     - ``c272c39f``
     - the working build's (run ``metal_1``), with the same edit log and changed-mask list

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
   SIGNOFF PASS vpu_top_metal: 32 passed; not applicable: rebuilt, faults

``signoff run --release`` passed on ``vpu_slice_160``, ``vpu_top_160``, ``vpu_top_160_inject``,
``vpu_slice_compact``, ``vpu_top_compact``, ``vpu_slice_spare``, ``vpu_top_spare`` and ``vpu_top_metal``.
Releases 1.0 to 1.6 gave the verdicts of ``release_8``. Every record item passed, 17 of 17 on ``vpu_top_metal``,
and its frozen comparison against release 1.6's final DEF of the same run passed on base layers, clock tree, ports,
pins, pin order, outline and the six held layers.

Release 1.7's figures
---------------------

The figures equal those of the working build (run ``metal_1``): no cell added, removed, moved or resized, 6 nets
rerouted, setup +1.096 and hold +0.080 ns, 205.37 mW, IR drop 0.274%. The plan found the same two registers and
changes, the judges before and after routing passed, and the changed-mask list again gave Metal2, Metal3, Metal4,
Via1, Via2 and Via3 changed with every held and base layer unchanged (77 s). ``make own-checks-metal`` passed (flat
timing +0.811 / +0.073 ns, hold +0.286 ns at the slow corner), and so did the spare check with the edit log (24
clusters in 4 regions, 1 spare used), the scan shift through the top's five chains (13,531 flops) against release
1.6's chain description, ``make chains-compare-metal`` (13,663 lines equal), ``make lef-compare-metal``, the SDC
read-back, ``make metal-bench-base`` (0 unexpected results) and ``make metal-mutants`` (14 of 14 killed).

CI
--

CI was rehearsed with an empty home on clean clones of ``588b745`` (64 passed, 0 failed, 18 min 14 s) and of
``5959a4a``, which runs the three patched benches side by side (64 passed, 0 failed, 16 min 58 s), both while this
run was going.

Not run
-------

The stricter antenna deck is not in CI, and DRC density is unchecked, as in release 1.6.
