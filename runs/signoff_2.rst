Sign-off of both levels from a clean checkout
=============================================

``make signoff RECORD=--record JOBS=8`` ran on a clean clone of commit ``d4eac8b``
with the Makefile of ``3438793`` (the same RTL, constraints and flow; the later
commit only gives the shell a HOME). It rebuilt both levels from synthesis to
GDS, ran the sign-off command on the slice and then on the top, the scan shift
simulation and the own checks. Both levels ended in SIGNOFF PASS, and the main
figures went into ``runs/signoff.csv``.

What failed on the way
----------------------

The first attempt ran under ``CI=true``, and the command refused ``--record``
there ("CI and releases compare figures with the record; write it in a run of
your own"). The second ran in a shell without HOME, and the slice's
layout-versus-schematic extraction crashed::

    ERROR lvs          5 of 6 items passed, 188 s
            error run: magic exited with -11: Switching to BOX tool.

The same check passed on the same GDS with HOME set (``--only lvs``, 107 s), so
the Makefile now exports a HOME when the shell has none. The third attempt
passed both levels. The own checks then stopped on the slice's placed DEF,
which ``make signoff`` had not written (``check-utilization`` named it without
depending on it); with that dependency they all pass.

Slice
-----

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  placement    3 of 3 items passed, 7 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  grid         7 of 7 items passed, 11 s
    PASS  antenna      1 of 1 items passed, 14 s
    PASS  crossings    2 of 2 items passed, 20 s
    PASS  parasitics   3 of 3 items passed, 24 s
    PASS  corners      12 of 12 items passed, 26 s
    PASS  electrical   19 of 19 items passed, 27 s
    PASS  slack        30 of 30 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  lvs          11 of 11 items passed, 238 s
    PASS  bench        15 of 15 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  routing      6 of 6 items passed, 251 s
    PASS  macros       11 of 11 items passed, 251 s
    PASS  constrained  19 of 19 items passed, 267 s
    PASS  exceptions   3 of 3 items passed, 267 s
    PASS  clocks       10 of 10 items passed, 267 s
    PASS  sdc          22 of 22 items passed, 267 s
    PASS  power        3 of 3 items passed, 363 s
    PASS  rtl          7 of 7 items passed, 371 s
    PASS  gatesim      24 of 24 items passed, 374 s
    PASS  ir           2 of 2 items passed, 391 s
    PASS  mutants      2 of 2 items passed, 425 s
    PASS  drc          3 of 3 items passed, 562 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        the design's goal.claimed (263) is not judged; this run gives 263; no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=263 bench_cycles=6105 synth_cells=17730 die_area_um2=1.1571e+06 core_area_um2=1.1243e+06 cell_area_um2=3.3583e+05 wire_length_um=1.0021e+06 power_mw=42.626 period_ns=7.142 setup_slack_ns=0.39853 hold_slack_ns=0.030294 timed_endpoints=9530 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vpu_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top
---

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 1 s
    PASS  placement    3 of 3 items passed, 9 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  antenna      1 of 1 items passed, 19 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  parasitics   3 of 3 items passed, 37 s
    PASS  electrical   19 of 19 items passed, 38 s
    PASS  corners      12 of 12 items passed, 39 s
    PASS  slack        36 of 36 items passed, 39 s
    PASS  crossings    3 of 3 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 42 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  clocks       16 of 16 items passed, 160 s
    PASS  constrained  19 of 19 items passed, 160 s
    PASS  exceptions   3 of 3 items passed, 160 s
    PASS  sdc          23 of 23 items passed, 161 s
    PASS  routing      6 of 6 items passed, 173 s
    PASS  rtl          6 of 6 items passed, 202 s
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  macros       11 of 11 items passed, 302 s
    PASS  power        4 of 4 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 342 s
    PASS  ir           2 of 2 items passed, 343 s
    PASS  lvs          11 of 11 items passed, 372 s
    PASS  mutants      2 of 2 items passed, 505 s
    PASS  drc          3 of 3 items passed, 706 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=263 bench_cycles=6105 synth_cells=9721 die_area_um2=5.6624e+06 core_area_um2=5.1458e+06 cell_area_um2=3.834e+05 wire_length_um=1.2847e+06 power_mw=203.99 period_ns=7.142 setup_slack_ns=1.0292 hold_slack_ns=0.10011 timed_endpoints=18972 exceptions=8 excepted_endpoints=8 max_delays_ns=7.142
    SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Left unchecked
--------------

DRC did not check density, since no fill beyond filler cells is drawn. The IR
figures assume ideal supplies on the top's TopMetal2 straps, because the chip's
bump plan is not known here. Three mutants survive (two in the slice's control,
one at the top), each inside the mutant bars and listed in the README.
