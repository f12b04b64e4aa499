vpu_slice sign-off 1: first whole run on the routed slice
===========================================================

We ran the sign-off command once in full on the routed slice of 23:45 UTC (RTL of 23:42 UTC, NUM_ACC = 2), with
the synthesized netlist, the final DEF and the merged GDS of ``make slice-final slice-gds``::

    signoff run signoff/vpu_slice.toml --out build/vpu_slice/signoff -j 6

It started at 23:48 UTC and took 10 min 54 s on 6 cores. The verdict is ``SIGNOFF FAIL``: 24 checks passed, and
bench, coverage, mutants, gatesim and record failed. None of the misses lies in the layout. The testbench and the
RTL of both levels are still being corrected against the specification, and the slice is tested where it stands
in the top's testbench (``vpu_tb.dut.u_slice0``).

Report
------

Summary lines, with the notes and most failing items left out::

    PASS  equiv        6 of 6 items passed, 102 s
    PASS  lvs          11 of 11 items passed, 178 s
    PASS  slack        30 of 30 items passed, 190 s
    PASS  electrical   19 of 19 items passed, 190 s
    PASS  routing      6 of 6 items passed, 288 s
    PASS  clocks       10 of 10 items passed, 402 s
    PASS  sdc          22 of 22 items passed, 402 s
    FAIL  bench        11 of 15 items passed, 404 s
            fail run/test=rollback: BENCH FAIL, after: ERROR at cycle 35316 (252230000): mismatch 13 never came
            fail run/test=axi: BENCH FAIL, after: ERROR at cycle 411 (2935000): write of 00000002 (strobe f) to 001 answered 3, expected 0
            fail run/test=random,seed=1: BENCH FAIL, after: ERROR at cycle 4639 (33132000): read of 004 returned 0000002a, expected 0000002b
            fail run/test=random,seed=2: BENCH FAIL, after: ERROR at cycle 11128 (79480000): block 8 rolled back, expected a commit
    PASS  rtl          7 of 7 items passed, 435 s
            note: not a full proof: 492 of 7817 compare points rest on 20000 random cycles (u_lane_a.g_acc[0].u_acc.imag_q[10], ...)
    ERROR coverage     1 of 2 items passed, 497 s
    PASS  power        3 of 3 items passed, 506 s
    ERROR mutants      0 of 1 items passed, 519 s
    FAIL  gatesim      0 of 24 items passed, 525 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at cycle 0 (4000): sb_release without a finished block
    PASS  ir           2 of 2 items passed, 535 s
    PASS  drc          3 of 3 items passed, 652 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vpu_slice: run once with --record, and commit it
    SIGNOFF FAIL vpu_slice (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: frozen, rebuilt, levels, goals, faults

The other passing checks were lock, design, size, structure, placement, grid, antenna, crossings, parasitics,
corners, macros, exceptions and constrained. The crossings check needs no ``[[crossing]]`` entry: the slice has
one clock, and ``rst_n`` comes from the top's register with an input delay, so it is timed as a synchronous input.

Figures
-------

======================================  ===================================================
figure                                  value
======================================  ===================================================
setup slack, func, slow                 +0.399 ns (typical +1.386, fast +1.890)
hold slack, func, slow / typ / fast     +0.199 / +0.120 / +0.030 ns
hold slack, shift, slow / fast          +0.214 / +0.058 ns
clock latency, skew (slow)              1.178 ns, 0.152 ns
port skew, clock slew at typical        0.070 ns, 55 ps
standard-cell area, cells               335,831 um2, 22,212 (no fill)
utilization, cells and macros           55.8%
wire length, vias                       1,002,107 um, 144,651 (Metal2 to Metal5, none above)
router and DRC markers                  0 and 0
power on test=workload (typical)        42.63 mW (macros 16.59 mW, clock 5.11 mW)
static IR drop, VDD / VSS               0.07% / 0.08% (0.84 / 0.99 mV), limit 1.5%
bench block cycles                      263
======================================  ===================================================

The thinnest margin is hold at the fast corner, +0.030 ns at ``A_DIN[8]`` of lane A's scratchpad, where hold
repair aimed at 0.1 ns on estimated wires and the extracted minimum RC took the rest. A raise of
``HOLD_SLACK_MARGIN`` is the first step should a change of the RTL push it below zero.

Diagnosis of the misses
-----------------------

bench
    Four of the twelve runs fail on the RTL, and in each the testbench expects other than the specification. The
    rollback run holds ``rs_ready`` low from slot 200 of a CMUL block and waits for that block's verdict, which
    cannot come, because the result FIFO's back-pressure stops the block before slot 255. The AXI run expects OKAY
    at the unaligned address 0x001, where the specification answers DECERR. The first random run reads READY high
    while a slice restores after a rollback, which the specification does not allow. The second random run uses up
    an injection on a block attempt that a rollback discarded, while the specification leaves it to the next
    attempt. These are for the testbench, not for the layout.

coverage, mutants
    Neither is measured while a run fails on the RTL, so both end in ERROR on the rollback run.

gatesim
    Every start of every run fails in its first two cycles, before the reset has acted. From a random start the
    testbench already judges ``sb_release``, ``sb_replay`` and result beats at cycle 0, and from the all-ones
    start the result FIFO's assertion (``vpu_result_fifo.sv`` line 197) stops the simulation at 4 ns. After the
    reset the synthesized and the final netlist give exactly the same misses as each other and the same ones as
    the RTL under bench, for example ``block 8 rolled back, expected a commit`` in the second random run. Both
    faults are in the top's testbench and RTL, which must judge nothing before the reset has acted.

record
    ``runs/signoff.csv`` has no row for the slice yet. We leave the figures unrecorded until a run passes the
    bench, so that the row holds a layout that can be signed off.

Each miss has its row in ``signoff/pending``. A partial run of bench at 00:01 UTC, on the testbench as it then
stood, already passed the rollback run and failed the first random run elsewhere (``block 2 rolled back,
expected a commit`` at cycle 4999). The bench row is therefore written for all of the bench's items.

Not checked
-----------

The IR drop is taken with ideal supplies along the whole length of the slice's 14 TopMetal1 straps per net. At
the top they are fed only where the top's TopMetal2 straps cross them, every 75.6 um, so the slice's true share
of the drop is somewhat larger than 0.08%. The flow's own drop report, fed in its default way and at its default
activity (144 mW in place of 42.6 mW), gave 1.3% on VDD. A run with those crossings as ``power.sources`` has not
been made. The rtl
check rests on 20,000 random cycles for 492 of its 7,817 points, the accumulators among them. Density rules were
not checked by drc.
