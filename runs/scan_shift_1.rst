scan shift 1: every chain of the routed slice and top
=====================================================

We shifted a pattern through every scan chain of the routed slice and of the routed top, with the four slices'
routed netlists inside the top, and every chain delivered it intact. The netlists were the slice's final netlist of
23:46 UTC (22,203 instances, sha256 95e11e2b) and the top's of 00:25 UTC (13,956 instances, sha256 4216a8cb), about
102,800 instances at the top in all::

    make slice-scan-shift top-scan-shift scan-shift-case

Method
------

``scripts/scan_shift.py`` first traces each chain in the netlist, from ``scan_in[i]`` through buffers, inverters
and scan data pins to ``scan_out[i]``, and into the slices' own chains where the top threads them. The traced
length must equal the sum of the stitching messages in the two placement logs, and every scan flop must lie on a
chain. It then writes a testbench into ``build/scan/LEVEL`` that holds ``scan_en``, ``scan_mode`` and both resets
at 1, runs ``clk`` and ``axi_clk`` together at the 40 ns scan period, and drives every chain at once. Each pattern
is an eight-bit marker and then pseudo-random bits, 2 L + 100 clocks long for the longest chain L. The simulator
runs four-state from X, with the kit's cell and SRAM models and without their specify blocks.

A chain passes when one delay and one polarity reproduce the whole pattern at ``scan_out``, that delay equals the
traced length, the polarity equals the parity of the traced inverters, at least L + 100 bits are compared, and no
X or Z is seen once the chain has been flushed.

Results
-------

=======  ========  =======  =========  ==========  ========  ========  ========  ======
level    chain     flops    inverters  delay       polarity  compared  X after   result
=======  ========  =======  =========  ==========  ========  ========  ========  ======
slice    0         560      4          560         true      662       0         pass
slice    1         561      10         561         true      661       0         pass
slice    2         561      8          561         true      661       0         pass
slice    3         561      4          561         true      661       0         pass
top      0         3,292    16         3,292       true      3,402     0         pass
top      1         3,297    40         3,297       true      3,397     0         pass
top      2         3,296    34         3,296       true      3,398     0         pass
top      3         3,297    18         3,297       true      3,397     0         pass
top      4         168      0          168         true      6,526     0         pass
=======  ========  =======  =========  ==========  ========  ========  ========  ======

Each top core chain is the top's own segment (1,052 or 1,053 flops) followed by chain c of ``u_slice0`` to
``u_slice3``. Chain 4 holds the 168 ``axi_clk`` flops. All 13,350 scan flops of the top and its slices lie on a
chain, and the stitching messages agree with the netlists::

    stitching messages of vpu_top: chain 0 1052, chain 1 1053, chain 2 1052, chain 3 1053, chain 4 168
    stitching messages of vpu_slice: chain 0 560, chain 1 561, chain 2 561, chain 3 561
    scan flops in the netlists: 13350, on the chains: 13350

The inverters on the chains come in pairs from repair, so no chain inverts. Until its chain was flushed, every
``scan_out`` showed X for exactly as many clocks as the chain has flops, which shows that the run started from X.

======================================  ============  ============
figure                                  slice         top
======================================  ============  ============
clocks simulated                        1,222         6,694
netlists read and traced                1.0 s         1.4 s
simulation (3 threads)                  0.6 s         3.5 s
whole make target                       2.1 s         5.4 s
peak memory                             160 MB        320 MB
======================================  ============  ============

The top ran fast enough that the five chains are simply shifted together, and no two-state run was needed. Pattern
seeds 2 and 3 passed at both levels, and the top also passed with ``rst_n`` and ``axi_aresetn`` held low during the
shift, because ``scan_mode`` holds the synchronized resets inactive.

Known weakness of zero-delay models
-----------------------------------

With zero-delay cell models, a flop behind a clock gate receives its clock a few simulation steps after an ungated
flop. A simulator can then let the ungated flop's new value through in the same edge, and a bit is lost. In each
slice, 848 of the 2,243 flops sit behind one of the 18 clock gates, and 138 chain links run from an ungated flop
into a gated one. The simulator lost no bit on any of them, since every measured delay equals the traced length.

Bad inputs
----------

The check was run on three bad inputs and failed on each, on the faulty chains alone.

``tests/cases/scan_chain_faults.v`` holds four chains of three flops. Chain 1 has one inverter and passes as
inverted. Chain 2 is cut by a tie cell on a scan data pin. Chain 3 traces through but one flop has ``SCE`` tied low.
``make scan-shift-case`` expects exactly chains 2 and 3 to fail::

    chain  flops  inverters  delay  polarity  compared  X before  X after  result
        0      3          0      3      true       103         3        0  pass
        1      3          1      3  inverted       103         3        0  pass
        2      -          -      -         -         0         2        0  FAIL  broken in the netlist; no delay reproduces the pattern
        3      3          0      -         -         0         2        0  FAIL  no delay reproduces the pattern, first wrong bit after 3 clocks

Two copies of the routed slice netlist were edited in ``/tmp`` (not kept). In the first, the scan data pin of the
281st flop of chain 2 was moved to its functional data net. The trace and the simulation both failed that chain,
and the top with that copy in its four slices failed core chain 2 in the same way::

    chain 2: FAIL vpu_slice: the chain from scan_in[2] ends after 280 flops, at net u_lane_a.u_k2.high_q[0]
        2      -          -      -         -         0       561        0  FAIL  broken in the netlist; no delay reproduces the pattern

    chain 2: FAIL u_slice0: vpu_slice: the chain from scan_in[2] ends after 280 flops, at net u_lane_a.u_k2.high_q[0]
        2      -          -      -         -         0      3296        0  FAIL  broken in the netlist; no delay reproduces the pattern

In the second, the 301st flop of chain 1 had ``SCE`` tied low. The trace found nothing wrong, and only the
simulation failed the chain::

        1    561         10      -         -         0       543       26  FAIL  no delay reproduces the pattern, first wrong bit after 562 clocks; 26 unknown bits after the flush

Not checked
-----------

The simulation has no delays, so it shows the chains' connectivity and order of shifting, not shift timing. Hold on
the scan paths is left to the sign-off timing in the ``shift`` mode. A shift cannot tell two flops that trade places
within one chain, and capture through the functional logic was not simulated. The SRAMs are not on any chain and
ran as the kit's behavioral models with their enables held off by ``scan_en``. The scan targets read the netlists
that ``slice-final`` and ``top-final`` leave and do not rebuild them. The top's netlist holds the slice as a black
box, so the run assumes that the slice netlist beside it is the one whose views the top was built with. We did not
check that pairing beyond the matching stitching messages.
