Release 1.1
===========

Release 1.1 is the ECO of release 1.0's routed layouts (``eco_1.rst``), with the hand-off bundle built from the ECO
layout. We cloned commit ``7dfde0b`` into a fresh folder with an empty build and ran ``make signoff JOBS=8``. The
clone was fast-forwarded to ``6482912`` while the layouts were being built, before any sign-off run started; that
commit adds only the ECO's figures to ``runs/signoff.csv`` and its rows to ``signoff/pending``, which the sign-off
command reads and the layout does not.

Layouts
-------

The clone rebuilt release 1.0 to its checksums (slice DEF sha256 ``247a4538``, top ``56747aab``) and the ECO to the
same DEFs as the ECO's own runs (slice ``166f39a1``, top ``eb410146``), so the ECO repeats exactly at its pinned
six threads. The layouts of both releases took about four minutes.

Sign-off
--------

``make signoff`` ended with exit status 0 after 49 minutes on 8 cores. Every figure lay within the record of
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
``signoff/pending`` (the slice's power, 42.75 mW against 42.4; the top's cells, 14,404 against 14,000; its area,
377,598 um2 against 374,000; its power, 204.5 mW against 203.0) and, at the top, on ``levels`` while the slice's run
is open. Every other item passed, the frozen check of ports, pins, pin order, outline, logic and clock tree among
them. The own checks of the ECO gave:

=====================================  ===================================
check                                  release 1.1
=====================================  ===================================
flat timing, functional                setup +0.636 ns slow, hold +0.039 ns fast
flat timing, shift                     setup +5.825 ns, hold +0.071 ns
hold buffers                           slice 2.70%, top 0.49% of cell area
IR drop, both levels together          VDD 0.324%, VSS 0.341%
plain channels                         39.84 um
instances outside the approved list    none, in both netlists and DEFs
=====================================  ===================================

Release runs
------------

``signoff run ... --release`` on both ECO configurations, each with its own ``--out``, failed, because the release
bars leave nothing open::

    SIGNOFF FAIL vpu_slice_eco (not signed off): 30 passed; failed: goals
    SIGNOFF FAIL vpu_top_eco (not signed off): 30 passed; failed: levels, goals

Hand-off
--------

``make handoff`` built the bundle from the ECO databases in ``build/vpu_top/handoff``, and ``make top-sdc-readback``
passed against the ECO sign-off run with every file within 0.4 ps of sign-off (see *vpu_top hand-off 2*).
``make lef-compare`` found the abstracts of both levels equal to release 1.0's::

    macro vpu_slice: 1.0 (build/vpu_slice/views/vpu_slice.lef) and 1.1 (build/vpu_slice/eco/views/vpu_slice.lef) are
    equal in size, origin, class, symmetry, foreign, 296 pins with direction, use and port shapes, and obstructions on
    5 layers
    macro vpu_top: 1.0 (build/vpu_top/release_1_0/vpu_top.lef) and 1.1 (build/vpu_top/handoff/vpu_top.lef) are equal
    in size, origin, class, symmetry, foreign, 391 pins with direction, use and port shapes, and obstructions on 7
    layers

