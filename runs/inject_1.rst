Per-slice injection: the ECO on the routed tops
===============================================

The ECO of release 1.4 was developed on the working build, whose released DEFs equal those of ``release_5``
(140 MHz top of release 1.2 ``898757f9``, grade top ``3e95d7b3``). The patched top was synthesized with ``make
inject-synth``, and each stage of ``flow/inject`` was run with ``make inject-<step>`` and ``make inject_160-<step>``
at six threads. A whole ECO takes under a minute a top, so each change below was run through to the routed layout
and judged there, with ``signoff run --only frozen`` for the ECO's targets and the stage's own reports for the new
paths. Then both configurations had a whole sign-off run.

The patch
---------

Resynthesis is not local. The patched netlist differs from release 1.0's by 342 cells (``make inject-cell-diff``),
for 9 more registers, because synthesis restructures logic far from the change. Only the changed cones can go into
the routed tops.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - how the patch finds what changed and what it can reuse
     - result on the grade's top
     - kept?
   * - registers whose fan-in reaches other registers or ports; copy the cone down to gates of the same kind on the
       same inputs
     - 157 gates copied; ``u_bridge.read_issued_q`` counted as changed, because synthesis gave it another structure
       with an input it does not depend on
     - no
   * - simulation of both netlists on the same 256 random register and port values; changed where the values
       differ, reuse of any routed net with the same values
     - 18 gates, but ``axi_rdata[27:24]`` missed: the ``INJECT`` read sits behind a full address and state decode
       that random values almost never open
     - no
   * - 1,024 random values; changed where the values differ or where the cone reads a register that the routed
       netlist lacks; reuse only of a net with the same values and the same registers and ports behind it
     - 12 changed registers (the eight slice-port injection registers and ``axi_rdata[27:24]``), 9 new ones, 63
       gates copied, 14 gates swept once dead
     - yes

Clock
-----

The first edit stopped with ``no leaf of port:clk with room for u_distributor.skip_q[2]``. Of the grade's 548 leaf
nets of the ``clk`` register tree, 542 drive 8 registers, the fanout limit that also bounds the tree's clusters, and
6 drive 7. The edit now hangs a flop on a leaf with room only within 100 µm of the leaf's registers, and puts the
rest of a tree's new flops on a new leaf buffer, a copy of the nearest leaf's, driven by the net that drives that
leaf. Both tops end up this way:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - new flops
     - 140 MHz top
     - grade's top
   * - ``skip_q``, ``block_skip_q``
     - six on leaves with room 58 to 97 µm away, two on ``inject_clkbuf_1`` (``sg13g2_buf_4``)
     - ``block_skip_q[0]`` on a leaf with room 100 µm away, seven on ``inject_clkbuf_1`` (``sg13g2_buf_4``)
   * - ``req_wstrb[3]``
     - ``inject_clkbuf_2`` (``sg13g2_buf_8``) on the ``axi_clk`` tree
     - ``inject_clkbuf_2`` (``sg13g2_buf_8``) on the ``axi_clk`` tree

Places, repair and scan enable
------------------------------

The first placement took 164 fillers out of the grade's top and put 119 back, because small gates landed inside
``sg13g2_fill_8`` cells and left gaps on both sides. Each filler to be put back now costs as much as 10 µm of
distance, and a cell may start or end on a filler's edge: 167 out and 34 back on the grade, 167 and 40 at 140 MHz.

The first repair moved ``rebuffer8225`` and 19 fillers by 0.5 to 6.2 µm (``cells_moved`` 1), because the repair
legalizes what it inserts. Its setup repair also went after 156 released endpoints in the result FIFO, which the
placement estimate reads up to 0.44 ns short although they meet timing on their routes, and took its work back. The
repair now runs with every existing cell locked and every net outside the ECO held, with no setup repair, and its
cells go into the fill afterwards. ``cells_moved`` is 0 since.

Each new flop first took the scan enable of its chain neighbour. Those nets already drove 8 pins, so the repair put
11 buffers on the scan enable's tree, and the session read the grade's worst setup at −0.083 ns, on the ``SCE``
pins of the coefficient registers (``u_coef.entry_a_q[0][16]``). A flop now takes the nearest net of the scan
enable's tree with room under the limit. The repair then adds 4 buffers on the grade (2 at 140 MHz), all on data
nets whose fanout the new gates raised over 8, and the session's worst setup is back at +0.234 ns.

Results
-------

Both tops routed with 0 detailed-routing violations and 0 antenna violations in the first round. The new paths, on
the stage's extraction (``final/paths_*.txt``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - path, worst slack
     - 140 MHz (setup slow, hold fast)
     - grade (setup slow, hold fast)
   * - ``skip_q`` to ``block_skip_q``
     - +5.455, +0.278 ns
     - +4.345, +0.360 ns
   * - ``block_skip_q`` to the slice ports' ``op_inject_*``
     - +4.130, +0.312 ns
     - +3.026, +0.318 ns
   * - ``skip_q`` to ``axi_rdata[27:24]`` (the ``INJECT`` read)
     - +5.003, +0.337 ns
     - +3.777, +0.443 ns

The whole sign-off runs (``signoff run signoff/vpu_top_inject.toml`` and ``vpu_top_160_inject.toml`` with
``--record``, into ``build/vpu_top/inject/signoff`` and ``build/vpu_top_160/inject/signoff``) passed every layout
item: frozen, equiv against the resynthesized patched netlist, rtl against the patched RTL, structure, crossings,
slack, electrical, antenna, power grid, IR, DRC and LVS. They failed the bench, coverage, mutants and gatesim items
on one released run, ``test=axi``, which writes all four bytes of ``INJECT`` and expects bits [27:24] to read 0, as
they did up to release 1.3 (``read of 014 returned 0f005a01, expected 00005a01``). That run belongs to the patched
testbench, whose runs were not yet in ``eco/`` then.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - target
     - 140 MHz (release 1.2 in brackets)
     - grade (release 1.3 in brackets)
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``cells_added``
     - at most 200
     - 78
     - 82
   * - ``cells_removed``
     - the swept gates
     - 14
     - 14
   * - ``nets_rerouted``
     - at most 500
     - 208
     - 228
   * - setup, hold
     - slack >= 0
     - +0.538, +0.069 ns (+0.538, +0.069)
     - +0.252, +0.102 ns (+0.253, +0.102)
   * - power with the slices, workload, typical
     - none
     - 205.34 mW (205.26)
     - 235.96 mW (235.86)
   * - IR drop VDD, VSS at the top
     - 1.5%
     - 0.241%, 0.265%
     - 0.272%, 0.276%

The 14 removed gates are the old cones of the eight injection registers: the two-input gates that fed them from the
distributor's ``bus_inject_a`` and ``bus_inject_b`` and, on ports 0 and 2, the two buffers ``rebuffer5171`` and
``rebuffer5172`` that repeated those nets. Fillers taken out for new cells are not counted as removed or moved by the
frozen check. The cells added are the copied gates, the 9 flops, the ties that could not be shared, the two leaf
buffers and the repair's fanout buffers.
