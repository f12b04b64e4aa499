Whole sign-off with the timing-view check
=========================================

A timing view that is written in a session with several corners' libraries loaded can take the slow corner's
clock-to-output into the fast view, and the top then reads hold from a slice with delays that are too long. The
slice's and the top's views are each written in a session of their own corner (``flow/vpu_slice/views.tcl``,
``flow/vpu_top/views.tcl``), and commit ``2512b5f`` adds an own check of the result: ``scripts/check_views.py``
reads a level's slow, typical and fast Liberty views and fails unless every clock-to-output table is in corner order
(fast below typical below slow) at every point that the three tables share, the views have the same arcs, and each
library names its corner and its corner's supply. ``make check-views`` runs it in ``own-checks`` on the slice's
views of release 1.0 and in ``own-checks-eco`` on the slice's ECO views and the hand-off views of the top; CI runs it
on the placed slice's views.

Seen to fail
------------

``tests/cases/views_mixed_{slow,typ,fast}.lib`` is a small set whose fast view carries the slow view's tables. The
check fails on it (CI step "views check fails on a fast view with the slow delays", and ``make own-checks-cases``)::

    tests/cases/views_mixed: result from clk (rising_edge, cell_rise): slow 1.8496, typ 1.1302, fast 1.8496 ns are not in corner order
    FAIL views: 2 faults

We also wrote a fast view of the released slice with the slow and the fast libraries read into one session (the
libraries of both corners, no corners defined; scratch copy of ``views.tcl``, not committed). Its tables came out
fast, since the libraries read last replace the first, but its library took the slow corner's supply, and the check
failed on it::

    vpu_slice_fast.lib: nom_voltage 1.08, the fast corner's is 1.32

With two corners defined, the layout tool refused to write a view without a named corner, so the mixed view that
the check guards against could not be made in that way on this machine.

Run
---

``signoff_4``: a fresh clone of ``2512b5f`` with an empty build, ``make signoff JOBS=8`` (about 70 minutes on 8
cores, beside an 11-minute CI rehearsal). The clone rebuilt release 1.0 and the ECO to the same DEFs as before (slice
sha256 ``247a4538``, top ``56747aab``; ECO slice ``72862de2``, top ``2a38d12c``), and every figure lay within
``runs/signoff.csv`` (no ``--record``)::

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
    SCAN SHIFT PASS   (four times: both levels of both releases)
    own checks passed (release 1.0, then the ECO)

The own checks of both releases passed, the new one among them::

    build/vpu_slice/views/vpu_slice: 336 clock-to-output tables, 9415 points compared, fast over slow at most 0.444
    build/vpu_slice/eco/views/vpu_slice: 336 clock-to-output tables, 9394 points compared, fast over slow at most 0.444
    build/vpu_top/handoff/vpu_top: 366 clock-to-output tables, 10276 points compared, fast over slow at most 0.442
    PASS views: every corner's view carries its own corner's clock-to-output

Release 1.0's hand-off views of the top are not built by ``make signoff``; on the working build, where they were
built with ``make handoff TOP_HANDOFF=build/vpu_top/handoff_1_0 ...``, the check passed on them as well (366
tables, 10,241 points, fast over slow at most 0.442).

The flat timing of the ECO equals ``release_3``'s: functional setup +0.531 ns slow and hold +0.038 ns fast (at
``u_slice2/u_lane_a.u_copy.u_scratchpad.u_macro/A_ADDR[6]``), shift hold +0.068 ns.

Release runs
------------

``signoff run signoff/vpu_slice_eco.toml --release`` and ``signoff run signoff/vpu_top_eco.toml --release`` then ran
on the clone (each with its own ``--out``, 6 threads). A release run judges a pending row as a failure, so both fail
on the goals that are open, and the top also on ``levels``; every other item passed, DRC (without the kit's extra
rules, which the command leaves out of a release above 10,000 cells) and LVS among them::

    FAIL  goals        5 of 6 items passed
            fail power_mw: 42.902 (at most 42.4)
    SIGNOFF FAIL vpu_slice_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
    FAIL  levels       0 of 1 items passed
    FAIL  goals        4 of 7 items passed
    SIGNOFF FAIL vpu_top_eco (not signed off): 30 passed; failed: levels, goals; not applicable: rebuilt, faults

Release 1.1 therefore stays as ``release_3`` recorded it: release 1.0 signed off, the ECO open on four goals.
