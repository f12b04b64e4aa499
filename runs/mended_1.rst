Release 1.8: the mended distributor laid out again in both grades
=================================================================

Release 1.8 was laid out and judged on the working build at the six threads of ``tools/tools.mk``: the mended RTL
(``make spare2-src spare2-synth``), the compact top on release 1.6's spare slice (``make top-spare2-gds``) and the
grade's top on release 1.3's slice (``make top160-mended-gds``). Each top takes under three minutes to the routed
database, so every try was run on to the end and judged by sign-off.

The fault
---------

A block's first sample accepted at the port one or two cycles before ``sb_replay`` is seen at the west-edge flops in
the cycle of the failed verdict or in the cycle after it. ``accept`` needs no rollback in that cycle and all four
slice ready flags, which the rollback clears, so the sample was dropped without a ``start``. Nothing counted the block,
and the sample buffer's resend was taken as a new block. The new test ``discarded_start`` shows it on release 1.7's
RTL (``make spare2-bench-base``)::

    fails as expected  op-1 (2 lines)
        ERROR at cycle 3625 (25890000): discarded_start: op, spacing 1: STATUS reads 0000001a (0) in the restore, expected 0000002a (UNRELEASED 2)
        ERROR at cycle 4140 (29571000): discarded_start: op, spacing 1: result block runs past 2 beats, expected 2 beats with rs_ok 1
    fails as expected  run-2 (6 lines)
        ERROR at cycle 4143 (29589000): discarded_start: run, spacing 2: COEF[25] write answered 0 before block 2 was released, expected SLVERR
    failing on the RTL under build/metal/src/: op-1 run-1 op-2 run-2 twice-1 twice-2
    0 unexpected results

The number in parentheses after ``STATUS`` is the read's response (0 is OKAY).

The mend counts a first sample dropped in those two cycles as the start of a new block, with the operation of its
handshake, and keeps one flag (``lost_pending_q``) for the cycle after the verdict. On the mended RTL the test passes
at every spacing from 1 to 7, and ``make spare2-mutants`` kills 16 of 16 one-line mutants of the mended lines.

Compact top (``vpu_top_spare2``)
--------------------------------

The first layout let the flow's I/O placer place the pins, as release 1.6's did. It routed cleanly (0 DRC, flow
setup +0.879 ns, hold +0.071 ns), and its sign-off run, stopped after the routing group, failed the frozen comparison
with release 1.6 and passed every other item that it had reached::

    fail pins: 376 changes: axi_araddr[10] (was Metal2 988.22 0.0 988.42 0.72, is Metal2 967.1 0.0 967.3 0.72) ...
    fail pin_order: 369 changes: ...

The I/O placer follows the netlist's connections, and the netlist had changed. ``flow/spare2/pins.tcl`` now places
every signal pin at release 1.6's layer, shape and place in the flow's footprint hook, so the flow skips the I/O
placer. A second try set the pins to placed rather than fixed, as release 1.6's DEF has them, and global placement
moved 377 of them. With the pins fixed they stay, and the frozen comparison takes a fixed pin at the same place as
unchanged (checked on a copy of release 1.6's DEF with its pins marked fixed).

Grade top (``vpu_top_160_mended``)
----------------------------------

The first run stopped at the clock tree's own check::

    [INFO FLW-0148] slow u_slice0/clk at 0.909 ns, insertion 1.053 ns, registers 1.962 ns against 2.145 ns for the top
    [ERROR FLW-0149] u_slice0 clocks -0.183 ns away from the top's registers at the slow corner

Release 1.3's top had the slices 0.107 to 0.137 ns ahead at this point, with the top's registers at 1.966 ns; the
fresh placement of the mended netlist put them at 2.145 ns. The tree builder balances a slice's pin by the view's
clock-tree arcs, which in the grade start at the SRAMs that are clocked 0.30 ns ahead. ``flow/vpu_top/cts.tcl`` now
delays a slice pin that leads by more than the 0.15 ns tolerance with buffers right before the pin, until it is
within half of it::

    [INFO FLW-0159] u_slice0/clk: 1 delay buffers before the pin, -0.037 ns off the top's registers at the slow corner
    [INFO FLW-0159] u_slice3/clk: 1 delay buffers before the pin, -0.074 ns off the top's registers at the slow corner

After detailed placement the four slices sit -0.051 to -0.073 ns off at the slow corner and 0 to -0.017 ns at the
fast corner. Release 1.6's and release 1.3's tops stay within the tolerance and get no buffer.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - ``vpu_top_spare2``
     - release 1.3
     - ``vpu_top_160_mended``
   * - DEF (sha256, first 8)
     - ``3c984a99``
     - ``f07ab40e``
     - ``3e95d7b3``
     - ``fd50ab2b``
   * - sign-off setup, hold (ns)
     - +1.096, +0.080
     - +0.568, +0.090
     - +0.253, +0.102
     - +0.168, +0.090
   * - power with the four slices, workload (mW)
     - 205.37
     - 205.38
     - 235.86
     - 236.18
   * - flow: stdcells, hold buffers at global route
     - 14,645, 157
     - 14,121, 5
     - 14,008, 3
     - 14,150, 217
   * - flat timing: setup slow, hold fast, hold slow (ns)
     - +0.811, +0.073, +0.286
     - +0.613, +0.083, +0.281
     - +0.296, +0.082, +0.305
     - +0.196, +0.067, +0.303
   * - scan flops on the top's chains
     - 13,531
     - 13,532
     - 13,350
     - 13,360

On the working build both sign-off runs passed every item but ``record``, which a new configuration passes only after
a first run with ``--record``. Run again with ``--record``, both gave SIGNOFF PASS, and ``signoff run --release``
passed on both with nothing pending. Both tops' own checks passed (``make own-checks-spare2 own-checks-160-mended``).
The compact top's scan shift passed on all five chains, its standalone SDC files read back within 0.5 ps of sign-off
and its abstract equals release 1.6's in shapes. The grade top's scan shift, SDC read-back and LEF comparison ran in
the clean clone of ``310d750`` and passed. Release 1.3's figures are those of its release record, and its scan flop count is
that of the release run, in which release 1.8's two DEFs came out equal to the working build's.
