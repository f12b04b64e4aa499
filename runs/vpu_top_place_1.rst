vpu_top placement 1: logic in the channels and TopMetal1 over the slices
=========================================================================

The first floorplan and placement of the top at full size took the synthesized top (about 10,000 cells of its own, the
slice as a black box timed by its Liberty view) and the slice's placed abstract. The abstract and its timing views
come from the slice's placement with an ideal clock, so every figure below is an estimate. The runs were
``make top-synth top-floorplan top-place top-timing top-def`` with 4 threads, 14 s from a clean build.

Two faults showed up, and both are fixed in the floorplan and placement scripts.

Logic in the channels
---------------------

After global placement no logic cell stood in a channel, but after detailed placement 23 did (6 flip-flops,
11 gates and 6 tie cells, with the slice view of 1,138.56 um). The legalizer moves cells from the crowded mouths
of the channels into the nearest free rows, which are the channels', and the soft blockages over the channels
only steer global placement. A fence region around the spine for all logic was tried first and failed. The
placer then kept every other cell, synthesis buffers included, out of the spine, and found no free row for them
in the channels.

``flow/vpu_top/channels.tcl`` now runs after detailed placement. It holds the repeaters in the channels, closes the
channels with hard blockages, legalizes again and opens them. The stray cells move back into the spine.

::

    channels: 5 stray cells moved to the spine, 83 repeaters kept

TopMetal1 over the slices
-------------------------

The slice's abstract has obstructions on Metal1 to Metal5 only, and its TopMetal1 supply straps are pins. The top's
TopMetal1 straps, meant for the spine and the channels, therefore also ran across all four slices between the
slice's own straps (16 VDD and 16 VSS straps), and the router could have used TopMetal1 there. An obstruction on
TopMetal1 over each slice, made when the slices are placed, keeps both out. The macro grid still joins the slices'
straps to the TopMetal2 straps, and the vias that go are those of the top's own straps over the slices.

====================================  ======================  ======================
figure                                before                  after
====================================  ======================  ======================
logic cells in the channels           23                      0
top TopMetal1 straps over the slices  32                      0
TopVia2 over the slices, VDD          1,380                   930
check_power_grid, VDD and VSS         connected               connected
====================================  ======================  ======================

Placement with the slice views of 22:52
---------------------------------------

The slice is 1,075.68 um square. The core is 2 x 1,075.68 + 40 + 0.48 = 2,192.16 um wide (one site to spare for
putting the slices on the tracks) and 2 x 1,075.68 + 330 = 2,481.36 um high, 2,483.46 um in whole rows. Margins of
20.16 um west and east and 26.46 um north and south make the die 2,232.48 x 2,536.38 um (``outline.py report``).
The placed channel is 39.84 um wide and the spine 332.10 um high. Timing is at the slow corner with placement parasitics, ideal clocks, 5% derate and
215 ps setup uncertainty.

==========================================  ==========
figure                                      value
==========================================  ==========
standard cells after placement              12,306
standard-cell area                          290,447 um2
row utilization (spine and channels)        47.7%
worst setup slack, flow constraints         +0.781 ns
worst setup slack, functional mode          +1.08 ns
total negative slack                        0
worst hold slack (before hold repair)       -0.648 ns
==========================================  ==========

The worst setup path of the flow's constraints starts at ``scan_mode``, which the flow leaves free, and ends at a
slice's test pins. In the functional mode it is ``rs_ready`` to ``u_result_fifo.space`` (13 cells), then the
coefficient tables' read data (5.42 ns from the macro) into ``u_coef.capture_b_q``. The hold figure is the SRAM data
input hold of 0.85 ns on the coefficient tables, which hold repair will meet with buffers.

Not done or failed
------------------

No clock tree, routing, hold repair or IR-drop analysis has run. The top's flip-flops are not yet scan flops.
The early sign-off run on the placed DEF, with the slice views added to a copy of the configuration, passed
``constrained`` and ``exceptions`` and failed ``sdc`` on the slices' derate (5% on a block that sign-off counts as
having a typical view only). The clock tree must advance each slice's clock pin by the slice's insertion delay
(design review R9), which the present views, made without a tree, do not yet give.
