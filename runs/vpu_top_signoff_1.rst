vpu_top sign-off 1: first whole run on the routed top
=====================================================

We ran the sign-off command once in full on the routed top, with the synthesized netlist, the final DEF and the
merged GDS of ``make top-gds`` (run top-18), on the slice's GDS and views of 23:46 UTC and the top RTL of 00:10 UTC::

    signoff run signoff/vpu_top.toml --out build/vpu_top/signoff -j 6

It started at 00:28 UTC and took 13 min 54 s on 6 cores, most of it in drc (the main and extra rules, in tiles). The
verdict is ``SIGNOFF FAIL``: 26 checks passed, and gatesim, equiv, rtl, levels and record failed. Every layout,
timing and deck check passed, and so did bench, coverage and mutants on the RTL as it now stands.

Report
------

Summary lines, with most notes and the failing gatesim items left out::

    PASS  structure    6 of 6 items passed, 8 s
    PASS  crossings    3 of 3 items passed, 38 s
    PASS  electrical   19 of 19 items passed, 50 s
    PASS  slack        36 of 36 items passed, 51 s
            note: timed by the project's Liberty views as given, not flat: vpu_slice
    FAIL  equiv        5 of 6 items passed, 168 s
            fail macros: 4 of 812 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], u_slice0/scan_in[1], u_slice0/scan_in[2], u_slice0/scan_in[3]
    PASS  routing      6 of 6 items passed, 184 s
    PASS  clocks       16 of 16 items passed, 184 s
    PASS  bench        16 of 16 items passed, 322 s
    PASS  coverage     3 of 3 items passed, 322 s
    FAIL  rtl          5 of 6 items passed, 338 s
            fail macros: 4 of 812 macro inputs differ from the RTL: u_slice0/scan_in[0], u_slice0/scan_in[1], u_slice0/scan_in[2], u_slice0/scan_in[3]
    PASS  power        4 of 4 items passed, 339 s
    PASS  ir           2 of 2 items passed, 360 s
    PASS  lvs          11 of 11 items passed, 411 s
            note: black boxes, not checked inside: vpu_slice (passed in build/vpu_slice/signoff/report.json)
    FAIL  gatesim      0 of 24 items passed, 420 s
            fail synth/test=workload: fails from seed1, seed2: %Error: vpu_slice_control.sv:62: Assertion failed in vpu_tb.dut.u_u_slice1.u_control.verdict_while_ready: 'assert' failed.
    PASS  mutants      2 of 2 items passed, 677 s
    PASS  drc          3 of 3 items passed, 834 s
            note: density was not checked
    FAIL  levels       0 of 1 items passed, 0 s
            fail vpu_slice: build/vpu_slice/signoff/report.json says FAIL, but changed since: rtl/top/vpu_coef_tables.sv, rtl/top/vpu_distributor.sv, rtl/top/vpu_result_fifo.sv
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vpu_top: run once with --record, and commit it
    SIGNOFF FAIL vpu_top (not signed off): 26 passed; failed: gatesim, equiv, rtl, levels, record; not applicable: frozen, rebuilt, faults

The other passing checks were lock, design, size, grid, antenna, placement, parasitics, corners, constrained,
exceptions, sdc and macros.

Figures
-------

======================================  ===================================================
figure                                  value
======================================  ===================================================
setup slack, func, slow / typ / fast    +1.029 / +1.543 / +1.827 ns
hold slack, func, slow / typ / fast     +0.307 / +0.176 / +0.100 ns
setup and hold slack, shift (worst)     +5.512 ns, +0.100 ns
clock latency, skew (slow)              1.889 ns, 0.133 ns
port skew, clock slew at typical        0.057 ns, 58 ps
die, core                               2,232.48 x 2,536.38 um (5.66 mm2), 5.15 mm2
standard-cell area, placed cells        383,404 um2, 15,115 (fillers aside)
wire length, vias                       1,284,721 um, 120,788 (Metal2 to TopMetal1)
router and DRC markers                  0 and 0
power on test=workload (typical)        204.0 mW (slices 4 x 42.63 mW in macros 176.3 mW)
static IR drop                          0.24% (2.9 mV), limit 1.5%
bench block cycles                      263
coverage, lines and branches            99.75%, 99.68%
mutants caught, all and control         93.3%, 95.0%
======================================  ===================================================

Diagnosis of the misses
-----------------------

equiv, rtl
    Both checks compare a black box at its pins, and the only pins that differ are ``u_slice0/scan_in``. The RTL
    joins ``scan_in[3:0]`` straight to the first slice, while the layout feeds those pins from the last flops of the
    top's own chains. With ``scan_en`` at 0 nothing inside a slice reads ``scan_in``: the slice's own equivalence
    check proves its netlist with ``scan_en`` at 0, and the slice RTL leaves ``scan_in`` unread. The ``[[inserted]]``
    entry of the scan already holds ``scan_en`` at 0, and it now also holds ``u_slice*/scan_in*`` at 0, with the
    reason written above it. An entry in ``ports`` does not serve, because that list takes only ports of the top
    (``u_slice*/scan_in* matches no port of the final netlist``). Our own check agrees: ``make top-equiv`` ties the
    same pins low in both netlists and proves the routed netlist equal to the RTL in 4 s, and fails as it should
    when ``u_slice0`` is left in (``tools/logs/vpu_top_equiv.txt``).

gatesim
    Every run fails from two of its four starts, on the synthesized and the final netlist alike, at 11 ns, before
    the reset has reached the slices. The assertion ``verdict_while_ready`` in ``rtl/slice/vpu_slice_control.sv``
    (line 62) is guarded only by the slice's registered ``reset_n``, which a random start can leave high in the
    first cycles while ``verdict_valid`` and ``ready`` are random too. The slices are simulated as their RTL here, so
    this is for the RTL owners, who have the note. The same runs pass on the RTL under bench.

levels
    The slice's whole run of 23:48 UTC says FAIL on its function items, and the top RTL has changed since, so the top
    stays open here until a whole run of the slice passes on the same GDS and RTL.

record
    ``runs/signoff.csv`` has no row for the top yet. As for the slice, we leave the figures unrecorded until the
    function items and levels pass, so that the row holds a layout that can be signed off.

Crossings
---------

We ran crossings once alone before the whole run. It found the two asynchronous resets and drafted both as
``scheme = "reset"``. Each reset is sampled as data by a two-flop synchronizer without an asynchronous clear, so we
listed both as ``synchroniser`` with two stages and ``modes = ["func"]``, which passed. A second entry for the
shift mode failed, because the check leaves that mode out (``mode shift only shifts scan chains, and was not
searched``) and the entry then matched nothing, so the configuration says why there is none. The design has no
capture mode. clk and axi_clk are declared related and left to timing.

Rerun
-----

After the hold on the slices' scan inputs, we reran the affected checks::

    signoff run signoff/vpu_top.toml --only equiv,rtl,gatesim --out build/vpu_top/signoff_2 -j 6

===========  ==================================  ==================================
check        whole run                           rerun
===========  ==================================  ==================================
equiv        FAIL, 4 of 812 macro inputs differ  PASS, 6 of 6 items
rtl          FAIL, 4 of 812 macro inputs differ  PASS, 6 of 6 items
gatesim      FAIL, 0 of 24 items                 FAIL, 0 of 24 items (same assertion)
===========  ==================================  ==================================

The rows ``vpu_top:gatesim:*``, ``vpu_top:levels:vpu_slice`` and ``vpu_top:record`` in ``signoff/pending`` hold the
three misses that remain. Runs with ``--only gatesim`` (``build/vpu_top/signoff_3``) and ``--only levels,record``
report all three as OPEN, so a whole run on this layout should now end in ``SIGNOFF OPEN``. We have not made that
whole run.

Antennas at the slices
----------------------

The antenna check reads the slice's abstract, whose pins carry no antenna areas of the slice's own inside, so
nets across a slice's edge could break the rule in the GDS while the check passes. We ran a stricter copy of the
kit's antenna deck over the merged GDS, outside the project. It holds each net to the limit without a diode unless
a diode of over 0.16 um2 lies on the net itself, as the sign-off command's notes on ihp-sg13g2 describe::

    klayout -b -r strict_antenna.drc -rd input=build/vpu_top/final/vpu_top.gds -rd topcell=vpu_top

It took 7 minutes on one core and found no marker in any of its 31 rules. We did not try it on a GDS with a known
antenna fault, so its reach at the slices' pins rests on the kit's deck.

Not checked
-----------

The slack and clock checks time the slices by their Liberty views, so no flat timing through the slices has run,
and the hold at the fast corner on ``op_*`` and ``vd_*`` that design review R9 asks for rests on the views. The IR
drop is taken with ideal supplies along all 33 TopMetal2 pin shapes of each net, not at the chip's bumps, and the
slices count with their own runs' power. drc did not check density, and the slices and coefficient tables are
black boxes to drc and lvs (the slice passed both in its own run). Three mutants survived (two in the slice's
accumulator and copy-engine reset, one in the top's ``core_ready``), within the bars.
