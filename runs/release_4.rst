Release 1.2 from a clean clone
==============================

Release 1.2 is commit ``d840107`` (tag ``v1.2``). It adds the top's antenna stage (``flow/antenna``, run record
*Antenna stage of release 1.2*) to the releases before it, and the hand-off bundle now comes from its layout.

Run
---

``release_4``: a fresh clone of ``c3c0eeb`` with an empty build, ``make signoff JOBS=8`` (82 minutes on 8 cores,
beside a 9-minute CI rehearsal for part of it), then ``make handoff``, ``make lef-compare`` and ``signoff run
signoff/vpu_top_eco2.toml --release``. The SDC read-back then refused the bundle, because the bundle took the
slice's timing views from the copies beside the antenna abstract, which the sign-off run had not read. Commit
``d840107`` changes only the hand-off rules to take release 1.1's views by the path that sign-off reads them. The
clone, fast-forwarded to it, rebuilt the bundle with ``make handoff`` and passed ``make top-sdc-readback``, every
file within 0.4 ps of sign-off (tolerance 5 ps). Nothing that ``make signoff`` builds or judges changed. The clone rebuilt all five released DEFs to their checksums (release 1.0:
slice ``247a4538``, top ``56747aab``; release 1.1: slice ``72862de2``, top ``2a38d12c``; release 1.2: top
``898757f9``, equal to the working build's). Every figure of the five sign-off runs lay within ``runs/signoff.csv``
(no ``--record``)::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS vpu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS vpu_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       16 of 16 items passed
    SIGNOFF OPEN vpu_slice_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
            fail power_mw: 42.902 (at most 42.4)
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN vpu_top_eco (not signed off): 30 passed; open: levels, goals; not applicable: rebuilt, faults
            fail placed_cells: 14308 (at most 14000)
            fail cell_area_um2: 3.7866e+05 (at most 3.74e+05)
            fail power_mw: 205.27 (at most 203)
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN vpu_top_eco2 (not signed off): 30 passed; open: levels, goals; not applicable: rebuilt, faults
            fail power_mw: 205.26 (at most 203)
    SCAN SHIFT PASS   (five times: both levels of releases 1.0 and 1.1, the top of release 1.2)
    own checks passed (release 1.0, release 1.1, release 1.2)

Releases 1.0 and 1.1 gave the same verdicts and figures as in ``release_3`` and ``signoff_4``. Release 1.2's run
passed ``antenna`` with the slices' antenna abstract and ``frozen`` against release 1.1's top, and met release 1.1's
goals of the top's cells (13,167) and cell area (372,446 um2) and both slacks (+0.538 and +0.069 ns). Its power goal
and ``levels`` are the pending rows.

The stricter antenna deck ran twice in the stage, as it must: on the open layout it failed ("142 markers on 38 gates;
32 gates over the ratio of 220"), and those gates became diodes. In release 1.2's own checks it ran on the final
merged GDS::

    0 markers on 0 gates; 0 gates over the ratio of 220 or on another rule
    PASS  the stricter antenna deck found no gate beyond what may stand

The flat timing of release 1.2 gave setup +0.531 ns and hold +0.038 ns in the functional mode and hold +0.068 ns in
shift mode, hold on every slice's ``op_*`` and ``vd_*`` inputs included.

``make handoff`` built the bundle from release 1.2's layout, and ``make lef-compare`` found the abstracts' shapes
equal to release 1.0's::

    macro vpu_slice: 1.0 and 1.2 are equal in size, origin, class, symmetry, foreign, 296 pins with direction, use
    and port shapes, and obstructions on 5 layers
    macro vpu_slice: antenna figures of 1 pin differ between 1.0 and 1.2 (1 changed, 0 added, 0 removed)
    macro vpu_top: 1.0 and 1.2 are equal in size, origin, class, symmetry, foreign, 391 pins with direction, use and
    port shapes, and obstructions on 7 layers
    macro vpu_top: the antenna figures are equal on every pin that both have, 389 pins with figures

The one slice pin whose figures moved is ``op_integrate``, whose wire release 1.1's ECO changed.

Release bars
------------

``signoff run signoff/vpu_top_eco2.toml --release`` on the clone fails, because a release run takes the pending rows
as failures::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       17 of 17 items passed
    FAIL  levels       0 of 1 items passed
            fail vpu_slice: build/vpu_slice/eco/signoff/report.json says OPEN
    FAIL  goals        6 of 7 items passed
            fail power_mw: 205.26 (at most 203)
    SIGNOFF FAIL vpu_top_eco2 (not signed off): 30 passed; failed: levels, goals; not applicable: rebuilt, faults

Every other item passed. A release run leaves the kit's extra DRC rules out above 10,000 cells; the whole run of
``make signoff`` ran them and passed.

Not checked
-----------

DRC density was not checked, as before, since the block is delivered without metal fill. The stricter antenna deck
is not in CI.
