Layout of the 160 MHz grade
===========================

The grade was laid out on the working build, from release 1.0's synthesized netlists, with ``make slice160-gds
slice160-abstract top160-gds`` at the pinned thread count of ``tools/tools.mk`` (six), then judged with
``signoff run signoff/vpu_slice_160.toml`` and ``signoff/vpu_top_160.toml``, ``make check-sram-lead``,
``check-port-flops``, ``check-floorplan-160``, ``check-flat-timing`` and ``check-flat-capture`` with the grade's
files, ``make check-antenna-deck`` on the grade's merged GDS and the scan shift of both levels. Each stage of the
flow takes seconds to a minute here, so each idea was judged at the stage it changed and the flow was run on to the
end when that stage was clean. The runs that decided something are below, in order.

Slice: placement and the SRAM lead
----------------------------------

At placement, with an ideal clock, the slow corner had +0.077 ns of setup at 6.250 ns (``make slice160-timing``), so
the floorplan and placement of release 1.0 serve the grade unchanged.

The tree script (``flow/vpu_slice_160/cts.tcl``) went through three versions:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - try
     - what the script did
     - result after the tree, placement parasitics
   * - 1
     - taps the latest tree net that leaves 0.12 ns for one ``sg13g2_buf_4``, then adds buffers while the SRAM is
       more than 0.04 ns early
     - leads 0.222, 0.223, 0.279 and 0.237 ns, because a buffer driving the SRAM's clock pins took about 0.2 ns,
       not 0.12, and the script then stopped on an instance it had deleted while walking the instance list
   * - 2
     - takes the measured buffer delay and moves up the tree while the SRAM is late, SRAMs listed before any edit
     - leads 0.219, 0.223, 0.323 and 0.265 ns, setup +0.056 ns, hold +0.150 ns: one buffer step (0.1 to 0.2 ns) is
       too coarse for the goal
   * - 3
     - tries chains of one to six buffers with each size for the last one (``sg13g2_buf_1`` to ``buf_8``) and keeps
       the chain nearest the goal
     - leads 0.341, 0.340, 0.323 and 0.290 ns, setup +0.202 ns, hold +0.150 ns

The third version stands. Global routing had no overflow, setup +0.188 ns and hold +0.150 ns. On the routed slice
``make check-sram-lead`` measured, with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - SRAM clock pin
     - slow
     - fast
     - capture registers
   * - ``u_lane_a.u_copy.u_checkpoint.u_macro/A_CLK``
     - 0.336 ns
     - 0.145 ns
     - 32
   * - ``u_lane_a.u_copy.u_scratchpad.u_macro/B_CLK`` and ``A_CLK``
     - 0.342 ns
     - 0.147 ns
     - 32
   * - ``u_lane_b.u_copy.u_checkpoint.u_macro/A_CLK``
     - 0.309 ns
     - 0.145 ns
     - 32
   * - ``u_lane_b.u_copy.u_scratchpad.u_macro/B_CLK`` and ``A_CLK``
     - 0.286 ns
     - 0.118 ns
     - 32

Every pin lies inside the windows of the specification (0.20 to 0.40 ns slow, 0.05 to 0.20 ns fast). The same check
on release 1.0's routed slice fails on all twelve pins (0.073 to 0.110 ns slow, 0.026 to 0.040 ns fast).

The check has since been changed to read the parasitics of the slice's sign-off run at each corner (1.12 and 0.88
of the nominal capacitance) instead of extracting the slice itself. Run again on this slice (DEF ``c2715528``) with
``make check-sram-lead``, it gives, in the order of the table above, 0.351, 0.351, 0.324 and 0.293 ns at the slow
corner and 0.150, 0.149, 0.152 and 0.117 ns at the fast corner, so 0.293 to 0.351 ns and 0.117 to 0.152 ns. Every
pin still passes. Every clock arrives later on sign-off's parasitics, and at the slow corner the capture registers
by 6 to 16 ps more than the SRAM pins. Release 1.0's slice was not measured again.

Sign-off of the slice (``vpu_slice_160``, with ``--record``) gave SIGNOFF PASS, 30 items passed: setup +0.362 ns,
hold +0.084 ns, power 49.36 mW on the workload at the typical corner (release 1.0: 43.11 mW, so 14.5% more, as the
plan expected). The worst setup path is still lane B's scratchpad word to its output word, now register to
register, since the SRAM read has the lead. The slice's routed abstract equals release 1.0's in size, pins and
obstructions (``scripts/lef_compare.py``), and only its antenna figures differ.

Top: port flops, the tree and the slices' insertion delay
---------------------------------------------------------

The first top placement stopped in ``flow/vpu_top_160/port_flops.tcl``: timing-driven global placement had put two
inverters between ``u_distributor.ready_q`` and the port buffer of ``sb_ready``::

    sb_ready (1 iterms) <- output4978 sg13g2_buf_1
    net7338 (2 iterms) <- rebuffer7339 sg13g2_inv_4
    net7337 (2 iterms) <- rebuffer7338 sg13g2_inv_2
    net4977 (4 iterms) <- u_distributor.ready_q$_DFF_P_ sg13g2_sdfrbpq_1

The hook now accepts an even number of inverters on an output's path and takes them out with the buffers, starting
from the end that has lost its loads (a first fix left one inverter without a load). After it, every one of the 132
``sb_*`` flops stands within 43.3 µm of its pin.

The first clock tree stopped on the tree script's own check (``FLW-0149``): ``u_slice0`` clocked 0.177 ns before the
top's registers at the slow corner. The slice's slow view gives ``min_clock_tree_path`` 0.704 ns at the smallest
slew where release 1.0's gave 0.945 ns, because the earliest clock sinks of the grade's slice are now its SRAMs. The
middle of the two arcs (0.983 ns) is therefore no longer the registers' insertion delay (1.053 ns, the mean arrival
in the slow view's session). The grade's views now write that mean for every corner (``insertion_slow.txt``,
``insertion_fast.txt``), and the tree script of the top takes it when a level gives it (``TOP_SLICE_INSERTION``).
Release 1.0's top, which gives none, was built again with the changed script to the same DEF (``56747aab``). With
it the slices' registers clock 0.107 to 0.137 ns before the top's at the slow corner and 0.043 to 0.081 ns at the
fast one, within the script's 0.15 ns, as in release 1.0 (0.096 ns). Hold repair added 383 cells (2,794 µm², 0.7%).

Hold repair also puts three buffers between the port buffer and each ``sb_*`` input flop, as it did in release 1.0:
the input's minimum delay of 0 ns counts from the mean clock arrival, and the flop at the west edge clocks near that
mean. The rule of the grade is that the flop stands beside its pin, and those buffers add about 0.3 ns to a path
that sign-off times (flat setup +0.296 ns at ``u_distributor.in_data_q[2]``), so ``make check-port-flops`` counts
them for the inputs and allows only the port buffer on an output. We did not clock the input flops early to spare
the buffers.

Global routing had no overflow, setup +0.196 ns and hold +0.104 ns. Detailed routing ended with no violation and
the router's own antenna repair left 5 diodes on the top (release 1.0: 1,165).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - slice
     - top
   * - sign-off setup, slow corner
     - +0.362 ns
     - +0.253 ns
   * - sign-off hold
     - +0.084 ns
     - +0.102 ns
   * - flat timing (``check-flat-timing``), func setup slow, hold fast and slow
     -
     - +0.296 ns, +0.082 ns and +0.305 ns (shift: hold +0.082 and +0.312 ns)
   * - flat hold into the slices' ``op_*`` and ``vd_*``
     -
     - at least +0.268 ns
   * - ``scan_en`` in the capture cycle to the scan flops (``check-flat-capture``)
     -
     - +0.802 ns (13,350 pins)
   * - ``scan_en`` to the SRAM enables
     -
     - +0.639 ns (26 pins), worst ``u_slice0`` lane B scratchpad ``B_MEN``
   * - hold buffers
     - 2.85% of cell area
     -
   * - placed instances (size table)
     - 23,170
     - 14,008
   * - stricter antenna deck on the merged GDS
     -
     - no gate beyond what may stand
   * - scan shift simulation
     - every chain
     - every chain

The flat figures take the sign-off run's parasitics of the top. Run before that run existed, with the top extracted
by the check itself, they read +0.290 and +0.096 ns, and +0.848 and +0.685 ns for the two branches of ``scan_en``.
The SRAM-enable branch of ``scan_en`` came out far better than the plan's estimate (2.105 ns from the south pin to
lane A's scratchpads in an upper slice): its worst endpoint is lane B's scratchpad of ``u_slice0``, and with the
lead the SRAM inputs need fewer hold buffers.

The whole sign-off runs, with ``--record``, gave **SIGNOFF PASS** for ``vpu_slice_160`` (30 items) and for
``vpu_top_160`` (31 items, ``levels`` on the slice's run, ``frozen`` with 0 changes of ports, pins, pin order and
outline against release 1.0, the antenna check with the slices' figures clean, DRC and LVS clean). A first top run
had stood beside the slice's second run, which empties its folder as it starts, and failed ``power``, ``ir``,
``drc``, ``lvs`` and ``levels`` for want of the slice's report; it was run again once the slice's run had ended.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - slice
     - top
   * - power, sustained workload, typical corner
     - 49.36 mW
     - 235.86 mW with the four slices
   * - static IR drop, VDD and VSS
     - 0.095%, 0.120%
     - 0.272%, 0.275%
   * - paths between ``clk`` and ``axi_clk`` (``make top160-crossing-slack``)
     -
     - setup at least 2.76 ns, hold at least 0.13 ns
   * - standalone SDC read back against sign-off (``make top160-sdc-readback``)
     -
     - within 0.4 ps

The top's worst drop lies at the sample buffer's flops, which now crowd the west edge.
