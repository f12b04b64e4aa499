Compact derivative: floorplan and layout
========================================

The derivative was laid out on the working build, at the six threads of ``tools/tools.mk``: the slice with ``make
slice-compact-gds slice-compact-abstract`` from release 1.0's synthesized netlist, and the top with ``make
top-compact-gds`` from the netlist of ``make inject-synth``. Each stage takes seconds to about two minutes here, so
each idea was judged at placement and global route and the flow was then run on to the end. Both levels were judged
with ``signoff run`` on ``signoff/vpu_slice_compact.toml`` and ``signoff/vpu_top_compact.toml``.

Slice arrangement
-----------------

Both arrangements were floorplanned and placed in build folders of their own, side by side with the default
settings and stacked with ``SLICEC_ARRANGEMENT=stacked``, and read with ``make slice-compact-compare``
(``flow/vpu_slice_compact/compare.tcl``). It counts the cells whose middle lies in each lane band between a
scratchpad and the checkpoint banks, the half-perimeter of every net of up to 16 pins on each SRAM, and global-routes
the placed cells with the slice's layer settings.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - placed slice (``3_place.odb``)
     - side by side
     - stacked (release 1.0's)
   * - lane band height, north and south
     - 274.3, 275.1 µm
     - 213.9, 216.8 µm
   * - local density, north (lane A) and south (lane B) band
     - 53.8%, 61.3%
     - 56.1%, 59.8%
   * - mean net length at lane A's checkpoint, scratchpad
     - 66.6, 25.3 µm
     - 37.8, 28.7 µm
   * - mean net length at lane B's checkpoint, scratchpad
     - 45.6, 37.0 µm
     - 41.8, 36.7 µm
   * - SRAM nets in all (half-perimeter)
     - 41,851 µm
     - 36,816 µm
   * - global route, wire length and usage
     - 1,270,008 µm, 21.8%
     - 1,205,372 µm, 20.4%
   * - overflowing gcell edges
     - 1 (horizontal)
     - 0
   * - worst setup and hold slack at placement (ideal clock)
     - +0.474, −0.583 ns
     - +0.483, −0.625 ns

In the pictures of the placed slices (``build/vpu_slice_compact_*/compare/placed.png``) the side-by-side banks leave
two narrow columns at the west and east edges and a 20 µm gap between the banks, so every wire from a lane to the
other half or to the ports at the south-west has to go round them. Lane A's checkpoint bank then sits about 340 µm
west of the middle of lane A's scratchpad, and its nets grow by three quarters. The stacked arrangement leaves the
whole west column free, keeps both banks under the scratchpads and needs 5% less wire. Its bands are denser but
still under 60%, and neither arrangement limits timing at placement. The stacked arrangement was kept.

Slice layout
------------

With the stacked arrangement the slice ran through without a change of settings. The placement density of 0.66
sits a little above the 57.3% of the free rows that the macro placer reports once the keep-outs are taken out.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - other
   * - global placement
     - +0.540 ns
     - −0.644 ns
     - estimated wire 796,978 µm, standard cells 54.8% of the core
   * - clock tree, before repair
     - −0.550 ns
     - −1.020 ns
     -
   * - global route
     - +0.373 ns
     - +0.140 ns
     - no overflow, 1,290,083 µm (``route_ready.py`` passed)
   * - detailed route
     -
     -
     - 150 markers in the first pass, 0 after the sixth, 943,429 µm
   * - final report
     - +0.604 ns
     - +0.091 ns
     - 70.6% used (cells and SRAMs), 15 diodes of the router's repair

``signoff run signoff/vpu_slice_compact.toml --record`` gave **SIGNOFF PASS** (30 items passed): setup +0.857 ns
(slow corner), hold +0.096 ns (fast corner), 22,396 placed cells, 341,363 µm² of cells, utilization 70.6%, wire
943,430 µm, power 42.47 mW, IR drop 0.111%. ``--release`` passed too.

Top layout and antenna stage
----------------------------

The top's outline follows from the slice's abstract with a spine of 380 µm (``flow/vpu_top/outline.py
--spine 380``): die 2,004.00 × 2,358.72 µm (4,726,875 µm²), channel 39.84 µm, spine 382.92 µm between the slices.
The flow ran through at the first try: global route had no overflow with setup +0.640 ns and hold +0.101 ns, and
the detailed route ended with no marker.

A first sign-off run (``--only``, every group but ``levels``) failed on ``antenna``:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
     fail nets: 2 nets break an antenna rule: net4997 on Metal4 at u_slice0/scan_mode (ratio 228.89, at most 200.00),
     u_port3.op_sample[8] on Metal3 at u_slice3/op_sample[8] (ratio 284.61, at most 200.00)

The layout tool's own check on the same database, and on the DEF read back with the same LEFs, found no net, so the
router's repair never saw these two. Sign-off's check in OpenROAD reads a slice input's gate area as joined at the
pin, which release 1.2 met too. The stricter deck found 0 markers on the flow's merged GDS. We added release 1.2's
antenna stage after the flow (``flow/vpu_top_compact/antenna.mk``): the routed top is opened (fillers out),
OpenROAD's check gives one diode for each marked pin and the deck one for each gate over its limit, and
``flow/antenna/repair.tcl`` places them a spine step from the slice pin, routes the two nets again, checks, extracts
and fills. It placed 2 diodes, the layout tool's check found nothing after them, the session's timing stayed at
+0.777 / +0.080 ns, and OpenROAD's check on the final DEF found 0 nets.

``signoff run signoff/vpu_top_compact.toml --record`` on that layout gave **SIGNOFF PASS** (30 items passed,
``levels`` included): setup +1.132 ns, hold +0.095 ns, 14,104 placed cells, 378,776 µm² of cells, wire 1,275,685
µm, power 203.36 mW, IR drop 0.274%.

What was not tried
------------------

The spine was sized once at 380 µm. The spine's cells and tables fill about 64% of it, near release 1.0's 66%, and
a tighter spine was not tried since the goal was met with 0.5% to spare. The side-by-side slice was not routed.
