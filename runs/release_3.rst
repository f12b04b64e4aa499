Release 1.1, with the rebuilt fanout trees
==========================================

Release 1.1 is the ECO of release 1.0's routed layouts with the repair's fanout trees rebuilt (``eco_1.rst``,
``eco_2.rst``), with the hand-off bundle built from the ECO layout; it replaces the candidate of ``release_2.rst``
(commit ``6482912``). In a fresh clone, with its build emptied, we ran ``make signoff JOBS=8`` at commit ``4c52082``
(two earlier starts on that code's predecessors were stopped). The clone was fast-forwarded to ``fb82123`` and
``27a9d61`` during release 1.0's sign-off runs, before the ECO's runs started, and to ``92335f4`` (the release
commit, tag ``v1.1``) during the top ECO's run. Those commits add the ECO's recorded figures to ``runs/signoff.csv``
and its rows to ``signoff/pending``, which the sign-off command reads, the size table's and the hold share's names
for the ECO's new cells, a CI install step and documents; the layout reads none of them.

Layouts
-------

The clone rebuilt release 1.0 to its checksums (slice DEF sha256 ``247a4538``, top ``56747aab``) and the ECO to the
same DEFs as the ECO's own runs on the build (slice ``72862de2``, top ``2a38d12c``), so the ECO repeats exactly at
its pinned six threads.

Sign-off
--------

``make signoff`` ended without error after about 58 minutes on 8 cores. Every figure lay within the record of
``runs/signoff.csv`` (no ``--record``)::

    SIGNOFF PASS vpu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vpu_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN vpu_slice_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN vpu_top_eco (not signed off): 30 passed; open: levels, goals; not applicable: rebuilt, faults
    SCAN SHIFT PASS   (four times: both levels of both releases)
    own checks passed (release 1.0, then the ECO with the approved-cell check)

Release 1.0 is signed off again. Release 1.1 is not signed off: its runs are open on the goals listed in
``signoff/pending`` (the slice's power, 42.90 mW against 42.4; the top's cells, 14,308 against 14,000; its area,
378,656 um2 against 374,000; its power, 205.27 mW against 203.0) and, at the top, on ``levels`` while the slice's run
is open. Every other item passed, the frozen check of ports, pins, pin order, outline, logic and clock tree among
them. The whole block has 97,532 placed instances (``make size-table``). The own checks of the ECO gave:

=====================================  ===================================
check                                  release 1.1
=====================================  ===================================
flat timing, functional                setup +0.531 ns slow, hold +0.038 ns fast
flat timing, shift                     setup +5.825 ns, hold +0.068 ns
hold buffers                           slice 2.73%, top 0.49% of cell area
IR drop, both levels together          VDD 0.324%, VSS 0.341%
plain channels                         39.84 um
instances outside the approved list    none, in both netlists and DEFs
=====================================  ===================================

Release runs
------------

``signoff run ... --release`` was not run again on the ECO configurations: the same four goals are open as in
``release_2``, where it failed on them, and the release bars leave nothing open.

Hand-off
--------

``make handoff`` built the bundle from the ECO databases in ``build/vpu_top/handoff``. ``make top-sdc-readback`` and
``make lef-compare`` ran on the build of ``4c52082``, whose ECO DEFs equal the clone's: every standalone SDC timed
its port items within 0.4 ps of the ECO sign-off run (tolerance 5 ps), and the abstracts of both levels are equal to
release 1.0's::

    macro vpu_slice: 1.0 (build/vpu_slice/views/vpu_slice.lef) and 1.1 (build/vpu_slice/eco/views/vpu_slice.lef) are
    equal in size, origin, class, symmetry, foreign, 296 pins with direction, use and port shapes, and obstructions on
    5 layers
    macro vpu_top: 1.0 (build/vpu_top/release_1_0/vpu_top.lef) and 1.1 (build/vpu_top/handoff/vpu_top.lef) are equal
    in size, origin, class, symmetry, foreign, 391 pins with direction, use and port shapes, and obstructions on 7
    layers
