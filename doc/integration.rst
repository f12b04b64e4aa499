===============================
regen-vpu integration notes
===============================

``vpu_top`` is delivered as a hard macro for the chip. It takes four channels
of samples from the sample buffer on its west edge, returns checked results on
its east edge, and is controlled through an AXI4-Lite port on its south edge.
Inside, each result is computed twice in unlike hardware, and a block of
results is marked good only when both copies agree. Otherwise it is marked bad
and computed again from the same samples. The ports and registers are specified
in *regen-vpu ports and registers*, and the design in *regen-vpu
specification*.

Release 1.8
===========

Release 1.8 carries release 1.7's function with the distributor mended: a
block whose first sample meets a failed verdict is now resent as a replay
(*regen-vpu specification*, section Rollback). It is the release that chip
integration takes, in two grades laid out again from the same netlist:

.. list-table::
   :header-rows: 1

   * - grade
     - top
     - slice
     - replaces
     - bundle
   * - 140 MHz, compact, with spare cells
     - ``vpu_top_spare2``
     - release 1.6's spare slice
     - releases 1.5 to 1.7
     - ``make handoff-spare2`` into ``build/vpu_top_spare2/handoff``
   * - 160 MHz
     - ``vpu_top_160_mended``
     - release 1.3's slice
     - releases 1.3 and 1.4 at 160 MHz
     - ``make handoff-160-mended`` into ``build/vpu_top_160_mended/handoff``

Each bundle holds the files of section Hand-off views, the top's chain
description and its port table.

What equals the releases that each top replaces:

- The outline, every pin with its name, edge, layer, shape and order, the
  abstract's shapes, the supply straps and layers, the clocks, modes and port
  budgets, and the slice. Sign-off's frozen comparison holds the ports, pins,
  pin order and outline against release 1.6's and release 1.3's final DEFs,
  and ``make lef-compare-spare2 lef-compare-160-mended`` hold the abstracts to
  their shapes. A chip places each top where it placed the release that it
  replaces, and the outline and pin tables of releases 1.5 and 1.0 stand for
  them.
- The ports, registers and ``INFO`` (0x0000_0012) of release 1.7, and what
  software sees of ``fault_irq``. The 160 MHz grade gains release 1.7's two
  register file changes with this release.

What changes:

- Every mask of the top, because the top is placed and routed again. A chip
  that has made the base masks of release 1.6 takes release 1.8 as a new
  mask set, not as a metal change.
- The scan chains of the top, in a new order. The compact top's five chains
  hold 13,532 flops, one more than release 1.6's (the distributor's new
  register). The chip's scan patterns must be generated again from the chain
  description in the bundle.
- The timing views and the netlist, and the places of the compact top's spare
  clusters (the spare map below).

The sample buffer needs no change. Releases 1.0 to 1.7 lose count of a block
whose first sample the buffer has accepted one or two ``clk`` cycles before an
``sb_replay`` pulse: they resend it as a new block with the operation in force
at the resend, and with ``RUN`` cleared they never take it again, so a buffer
waiting to drain waits forever. A chip that keeps one of those releases avoids
this when its sample buffer offers a block's first sample only after it has
seen the previous block's ``sb_release`` or ``sb_replay``. With the pulse 15
cycles after the last sample, as simulated, the block interval then grows
from 263 to 271 cycles.

The compact top's ports, as its own hand-off Liberty views give them:

.. include:: integration_ports_spare2.rst

The 160 MHz top's ports, as its own hand-off Liberty views give them:

.. include:: integration_ports_160_mended.rst

.. include:: spare_map_top_spare2.rst

Metal revision 1 (release 1.7)
==============================

Release 1.7 is release 1.6 changed in the metal and via layers alone. Every
cell, place, fill cell, clock-tree cell and base layer, the outline, the pins,
the abstract and the scan chains equal release 1.6's, and the slice is release
1.6's spare slice. ``make handoff-metal`` builds the bundle into
``build/vpu_top_metal/handoff``, with the files of section Hand-off views, the
spare map with the spares' use, the list of changed masks and the edit log.

What software sees:

- ``fault_irq`` = ``FAULT.FATAL`` OR (``FAULT.MISMATCH`` AND ``IRQ_EN[0]``), so
  a fatal fault raises the interrupt whatever ``IRQ_EN`` holds. ``IRQ_EN[1]``
  stays read-write and reads back, with no effect. Software that wrote
  ``IRQ_EN[1]`` = 0 to poll ``FATAL`` now gets the interrupt.
- ``INFO`` reads 0x0000_0012. Its field [7:4] ``METAL_REV`` reads 1 on release
  1.7 and 0 on releases 1.0 to 1.6, so software reads ``INFO`` once at start
  and knows from ``METAL_REV`` whether ``IRQ_EN[1]`` masks ``FATAL``.
- After an AXI reset alone with ``FATAL`` still set in the core, the line rises
  as soon as the AXI domain is out of reset (the cycle count is in *regen-vpu
  ports and registers*, section Fault outputs and the interrupt). Release 1.6
  kept it low until software set ``IRQ_EN[1]``.

The only way to drop ``fault_irq`` while ``FATAL`` is set is to clear
``FATAL`` through ``FAULT``, which also lets samples in again. What that clear
resends even with ``RUN`` clear, how to keep the block stopped and when the
line falls are given in *regen-vpu ports and registers*, section Fault outputs
and the interrupt.

What the chip must change:

- The masks of the layers that the list below marks as changed. Every base
  layer and Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 are
  unchanged, so a chip on release 1.6 reorders only the listed masks.
- The chip's scan patterns must be generated again. The chains and the chain
  description are unchanged, but the combinational logic in the register file
  differs, so release 1.6's patterns would expect the wrong captures.
- The timing views and the netlist, which are those of the changed layout.

.. include:: changed_masks_1_7.rst

.. include:: metal_edit_log.rst

.. include:: spare_map_top_metal.rst

Spare base (release 1.6)
========================

Release 1.6 is release 1.5 laid out again with clusters of spare cells at both
levels, so that a later fix of a few gates can be made in the metal and via
layers alone (*regen-vpu specification*, section Spare cells). It is meant as
the base that a chip tapes out. ``make handoff-spare`` builds its bundle into
``build/vpu_top_spare/handoff``, with the files of section Hand-off views, a
new chain description and the spare maps.

What equals release 1.5:

- The outline, every pin with its name, edge, layer, shape and order, the
  abstract's shapes, the supply straps and layers, the function, ports and
  registers, the clocks and modes and the port budgets. Sign-off's frozen
  comparison holds the ports, pins, pin order and outline against release
  1.5's final DEF at both levels, and ``make lef-compare-spare`` holds the
  abstracts of both levels to release 1.5's shapes. A chip places release 1.6
  where it placed release 1.5, and the outline and pin tables of release 1.5
  below stand for it.

What changes:

- The scan chains. Every slice carries 37 spare flops and the top 24, so the
  top's five chains hold 13,531 flops in place of 13,359, and the order within
  each chain is new. ``vpu_top_scan_chains.txt`` in the bundle gives the
  chains, and the chip's scan patterns must be generated again.
- The cell count, cell area and power, by the spares and by the small
  differences of a fresh placement (figures in the release history).
- The timing views, which are those of the new layout.

Each cluster holds two NAND2, two NOR2, two inverters, a buffer, a 2:1 mux, an
AOI21, an XOR2 and one scan flop with reset, with its inputs tied. The spare
maps list every cluster with its place, cells, tie nets, clock and chain.

.. include:: spare_map_slice.rst

.. include:: spare_map_top.rst

Compact derivative (release 1.5)
================================

Release 1.5 is the block in a smaller outline, for chips that have less room
for the vector unit. It has the function of release 1.4, per-slice injection
included, at 140 MHz, and both levels are laid out afresh: the slice from
release 1.0's netlist and the top from release 1.4's patched netlist (*regen-vpu
specification*, section Compact derivative). To take less area the slice
starts at 65.5% utilization by design, where releases 1.0 to 1.4 start at the
specification's 52%. ``make handoff-compact`` builds
its bundle into ``build/vpu_top_compact/handoff``, with the files of section
Hand-off views and this derivative's own pin and port tables.

What the chip must change:

- The outline is 2,004.00 x 2,358.72 um (4.73 mm²) in place of 2,232.48 x
  2,536.38 um (5.66 mm²), so the block's place in the chip's floorplan and the
  routes to it must be planned again. The abstract is a new one and cannot
  stand in for release 1.0's.
- Every pin keeps its name, edge and layer, but the positions along the edges
  move with the smaller outline. The table below is generated from the routed
  DEF, and the bundle's ``vpu_top.lef`` is the reference.
- The TopMetal2 supply straps keep their width and 75.6 um pitch over the
  smaller die (31 VDD and 30 VSS straps).

What stays:

- The function, ports and registers of release 1.4, the clocks and modes, the
  port budgets, the reset and scan structure, the pin edges (``sb_*`` on the
  west edge and ``rs_*`` on the east edge within the spine, the clocks,
  resets, AXI4-Lite, fault and scan pins on the south edge at the mouth of the
  channel) and the supply layers. Nothing is routed over the block.
- The chains are stitched by location, so their order is the derivative's
  own, and ``vpu_top_scan_chains.txt`` in the bundle gives it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.4, 140 MHz
     - release 1.5
   * - outline
     - 2,232.48 x 2,536.38 um
     - 2,004.00 x 2,358.72 um
   * - power with the four slices, workload, typical
     - 205.34 mW
     - 203.36 mW
   * - static IR drop, top and inside a slice (worse rail)
     - 0.265% and 0.083%
     - 0.274% and 0.111%
   * - antenna diodes at the top
     - 24 (release 1.2's stage) and the ECO's
     - 13 (11 of the router's repair, 2 of the antenna stage)

Read back against the derivative's sign-off run, every standalone SDC of the
bundle times within 0.4 ps of sign-off (``make top-compact-sdc-readback``).

.. include:: integration_layout_compact.rst

The derivative's ports, as its own hand-off Liberty views give them:

.. include:: integration_ports_compact.rst

Per-slice injection (release 1.4)
=================================

Release 1.4 adds the field ``INJECT.SKIP`` (bits [27:24]), with which software
injects a fault into chosen slices only, so that the checker can be tested for
latent faults. It comes as two layouts, each a functional ECO of a released
top: ``make handoff-inject`` builds the 140 MHz bundle from release 1.2's top
into ``build/vpu_top/inject/handoff``, and ``make handoff-160-inject`` the
160 MHz bundle from release 1.3's top into ``build/vpu_top_160/inject/handoff``.
Each bundle has the files of section Hand-off views.

For software, a write with ``SKIP`` = 0 behaves exactly as in releases 1.0 to
1.3, so existing drivers need no change. Bits [27:24] of ``INJECT`` read 0 and
ignore writes in those releases, so a driver finds the field by writing 0xF to
it and reading it back. The rules are in *regen-vpu ports and registers*,
section "Injection and retries".

For the chip nothing changes at the pins. Each ECO keeps its release's outline,
pins, pin order, macros and power grid, and every existing cell in its place
(sign-off's frozen check on each layout). The abstracts equal their releases'
in shapes and antenna figures (``make lef-compare-inject
lef-compare-inject-160``). Timing at the ports is that of the release, and the
standalone SDC reads back against sign-off within 0.5 ps (``make
inject-sdc-readback inject-160-sdc-readback``). The ECO adds 9 scan flops, so
two chains are longer than in the release:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - chain
     - clock
     - flops up to release 1.3
     - flops in release 1.4
   * - ``scan_in[2]`` to ``scan_out[2]``
     - ``clk``
     - 3,296
     - 3,304
   * - ``scan_in[4]`` to ``scan_out[4]``
     - ``axi_clk``
     - 168
     - 169

The other chains keep their lengths. The order of each chain is in the bundle's
``vpu_top_scan_chains.txt``, as before.

160 MHz grade (release 1.3)
===========================

Release 1.3 is a second speed grade of the block for chips that run the
vector unit at 160 MHz. It is laid out from release 1.0's netlists and
floorplans and takes the same place in the chip's floorplan as the 140 MHz
views. ``make handoff-160`` builds its bundle into
``build/vpu_top_160/handoff``, with the same files as the 140 MHz bundle
(section Hand-off views).

What stays the same for the chip:

- The outline, every pin with its name, edge, layer, position and order, the
  TopMetal2 straps and the rule that nothing is routed over the block. The
  grade's abstract equals release 1.0's in shapes (``make lef-compare``), and
  its own check compares die area, rows, pins, macros and grid wiring with
  release 1.0's routed layouts at both levels (``make check-floorplan-160``).
- The function, the RTL, the ports and registers, the resets and their
  lengths, and the scan ports, modes and shift clock. The chains are stitched
  again by location, so the order of their flops differs from release 1.0's,
  and ``vpu_top_scan_chains.txt`` in the bundle gives the new order.
- The antenna figures of ``vpu_top.lef`` in the form that release 1.2
  introduced. The top has 5 diodes, all placed by the router's own repair.

What differs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 140 MHz releases
     - 160 MHz grade
   * - ``clk``, functional
     - 7.142 ns
     - 6.250 ns
   * - ``axi_clk``, functional, twice the core period
     - 14.284 ns
     - 12.500 ns
   * - sample buffer ``sb_*``, input and output delay
     - 4.643 ns
     - 4.643 ns, 1.392 ns left inside the block
   * - result stream ``rs_*``
     - 3.2 ns
     - 3.2 ns, 2.835 ns left inside the block
   * - AXI4-Lite and fault ports, on ``axi_clk``
     - 5.714 ns
     - 5.714 ns
   * - test ports, functional
     - 2.857 ns
     - 2.500 ns
   * - reset pins to their synchronizers
     - 7.142 ns
     - 6.250 ns
   * - shift mode, both clocks
     - 40 ns, 16 ns at every port
     - the same
   * - power with the four slices, workload, typical
     - 206.08 mW (release 1.0)
     - 235.86 mW
   * - static IR drop, top and inside a slice (worse rail)
     - 0.267% and 0.083% (release 1.0)
     - 0.275% and 0.120%

The sample buffer's timing is the tightest at 160 MHz. Its 4.643 ns are the
buffer's own ECC decode and ready logic, so they stay in ns, and every
``sb_*`` flop of the grade stands within 50 µm of its pin at the west edge.
The chip must keep the wire from its buffer to these pins inside its own
share.

Each slice clocks its SRAMs about 0.3 ns ahead of the registers that capture
their outputs, at the slow corner. That lead is inside the slice and
invisible at the block's pins, and the timing views already account for it.
The chip needs to do nothing for it.

The grade's SDC, Liberty, SPEF, netlist and GDS are its own. The paths
between ``clk`` and ``axi_clk`` keep at least 2.76 ns of setup (slow corner) and 0.13 ns of hold (fast
corner) with the grade's sign-off parasitics (``make top-crossing-slack`` on the grade's bundle), so the skew
between the two clocks at the block's ports must stay well inside that hold
figure.

The grade's ports, as its own hand-off Liberty views give them:

.. include:: integration_ports_160.rst

Release 1.2
===========

Release 1.2 replaces release 1.1's views. It keeps release 1.1's slice and
changes only the top's antenna protection (run record *Antenna stage of release
1.2*). Release 1.0 put a diode beside every slice input and beside every top
gate that a slice output drives, 1,164 in all. Release 1.2 takes them out,
routes the changed nets again, and puts 23 diodes only where the stricter
antenna deck on the merged GDS or sign-off's check found a net over the limit.
The function, ports, outline, pins, power grid, clock tree, registers, scan
chains and port buffers are unchanged, and sign-off's frozen check finds ports,
pin shapes, pin order, outline, logic and clock tree equal to release 1.1.

For the chip this changes:

- Every signal pin of ``vpu_top.lef`` carries antenna figures in the form of
  the kit's SRAM abstracts: ``ANTENNAPARTIALMETALAREA`` and
  ``ANTENNAPARTIALCUTAREA`` by layer (the metal that the pin reaches through
  that layer and the ones below), ``ANTENNAGATEAREA`` under ``ANTENNAMODEL
  OXIDE1`` for the 207 pins with gates behind them, and ``ANTENNADIFFAREA``
  for the 183 driven pins, each at the layer at which the gate or driver
  joins. The side areas and cumulative ratios of the layout tool's abstract
  writer stay beside them. Every top input enters a buffer and every output
  leaves one, and the largest partial area is 895 µm² on TopMetal1 at
  ``scan_out[4]``. ``make lef-compare`` finds the shapes equal to release
  1.0's and lists the antenna figures apart.
- A router or antenna check that reads ``ANTENNAGATEAREA`` and
  ``ANTENNADIFFAREA`` sees the block's gates and drivers. The partial areas add
  the block's own metal to the ratio of the pin's layer. OpenROAD's check reads
  only the gate and diffusion areas and takes each gate as joined at the pin, so
  it can mark a long chip wire into a pin whose gate joins higher up. That is
  safe, but a diode the chip adds there may not be needed. The block itself
  needs no diode from the chip: the stricter deck found no marker on the merged
  GDS of release 1.2.
- The top has 24 diodes: the 23 of release 1.2 and one that the router placed in
  release 1.0. Each slice keeps its 10 diodes. The top has 13,167 placed
  instances and 372,446 µm² of standard cells (release 1.1: 14,308 and
  378,656 µm²).
- The GDS, the netlist, the Liberty views of the top and the SPEF and SDC of
  every corner are new, since the diodes and their wires changed. The slice's
  Liberty views are release 1.1's.
- Sign-off's slack of the top is setup +0.538 ns and hold +0.069 ns, as in
  release 1.1, and the power on the sustained workload at the typical corner is
  205.26 mW with the four slices (release 1.1: 205.27 mW).

Release 1.1
===========

Release 1.1 replaced release 1.0's views. It is an ECO of the released layouts
of both levels that removes hold buffers, repair buffers and tie cells which
the layout's own parasitics show are not needed, makes some cells smaller, and
rebuilds the repair's fanout trees with fewer cells (run records *ECO of
release 1.1* and *ECO of release 1.1, second form*). The function, ports, outline, pins, power
grid, clock tree, registers and scan chains are unchanged, and sign-off's frozen
check compares ports, pin shapes, pin order, outline, logic and clock tree with
release 1.0 and finds them equal.

For the chip this changes:

- The LEF is equal to release 1.0's. ``make lef-compare`` (``scripts/lef_compare.py``)
  finds both levels' abstracts equal in size, origin, class, symmetry, pins with
  their direction, use and shapes, and obstructions (vpu_top 391 pins,
  obstructions on 7 layers; vpu_slice 296 pins, 5 layers).
- The GDS, the netlist and the SPEF of every corner are new, and so are the
  Liberty views of the top and of the slice, whose arcs follow the new layout.
  The slice's slow view gives a minimum period of 6.813 ns (release 1.0:
  6.529 ns), against the clock period of 7.142 ns.
- The SDC files are new: the bundle holds one file per mode and corner, each
  naming the reference register that sign-off names at that corner on the new
  layout.
- Sign-off's slack of the top is setup +0.538 ns and hold +0.069 ns (release
  1.0: +0.925 and +0.102 ns), and the slice's +0.532 and +0.037 ns. The power
  on the sustained workload at the typical corner is 205.27 mW with the four
  slices (release 1.0: 206.08 mW).

The port timing tables and the scan description below were written from the
layout named in each table's source line.

The figures below come from the layout of release 1.0: the sign-off run
``release_1`` on a clean clone of commit ``cf16bb7``, and the make targets named
beside each figure, which ran on that build. The closure run ``signoff_3`` built
the same layout and gave the same figures. The generated tables are written by
scripts from the routed database and the hand-off views, and each names its
source.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - port
     - functional
     - requirement on the chip
   * - ``clk``
     - 7.142 ns
     - core clock, 140 MHz
   * - ``axi_clk``
     - 14.284 ns
     - ``clk`` divided by two in the chip's clock controller, with its rising
       edges on every other rising edge of ``clk``
   * - both
     - 40 ns in shift
     - the scan clock, on both ports

The block's SDC derives the AXI period from the core period, which keeps the
ratio at exactly two, and it times the two clocks together as synchronous. Each
crossing between them inside the block is an ordinary timed path, and the chip
must not deliver ``axi_clk`` from an unrelated source or with a phase other
than aligned. The AXI4-Lite and fault ports are timed against ``axi_clk`` at
the boundary, with 5.714 ns (40% of its period) outside the block on each side.

The block's timing assumes that the two rising edges coincide at its ports.
Inside the block the paths between the two clocks keep at least 3.80 ns of
setup (slow corner) and 0.19 ns of hold (fast corner) with sign-off's
parasitics (``make top-crossing-slack``). A skew between the ports takes from
the hold of the paths in one direction or the other, so the chip must keep the
skew between ``clk`` and ``axi_clk`` at the block's ports well inside 0.19 ns.
A known skew can be entered in the hand-off SDC as a clock latency on
``axi_clk``.

Resets
======

Both resets are active low. They may be asserted and released asynchronously,
because the block synchronizes assertion and release in each domain. Both
clocks must run while either reset is asserted, because all registers in the
block are reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 17 20 63

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the engine, the slices, the result FIFO, the fault state and the
       counters, and clears the slices' memories again. The coefficient
       tables and the configuration registers are kept. With ``RUN`` set the
       engine resumes after the memory clear, with one ``sb_replay`` pulse
       first
   * - ``axi_aresetn``
     - 4 ``axi_clk`` cycles
     - returns the configuration registers to their reset values, so ``RUN``
       clears and the engine stops after the blocks it has started. The fault
       state and counters are kept

The reasons for these lengths are in the specification, section Resets. At
power-up both resets must stay low until both clocks run and then for at least
these lengths, because the synchronizers have no reset themselves. The chip may
also reset both domains together.

Sample buffer
=============

The sample buffer in the chip has duties that the block relies on for correct
results.

* It keeps each block that it has sent until ``sb_release`` frees it. At most
  two blocks are unreleased at once, and ``sb_release`` always frees the
  oldest.
* On each ``sb_replay`` it rewinds to the first sample of its oldest unreleased
  block. This includes the one pulse that follows each core reset, after which
  the block counts nothing as unreleased and starts afresh.
* The block allows the sample buffer 4.643 ns (65% of the period) after the
  clock edge to drive ``sb_data`` and ``sb_valid``, and needs ``sb_ready``
  4.643 ns before the next edge, which leaves 2.5 ns inside the block. The
  block lands the inputs in flops at its west edge and drives ``sb_ready`` from
  a flop.

Samples are packed four to a beat, channel i in bits 32i+31 to 32i, with I in
the upper 16 bits of each word.

Result consumer
===============

The consumer receives results in blocks. It must discard each block whose last
beat (``rs_last`` = 1) has ``rs_ok`` = 0, because that block will arrive again.
After a core reset it must also discard the beats received since the last
``rs_last``, because the block empties its result FIFO, and the consumer should
be reset with the block. The result stream is timed at 3.2 ns of input and
output delay.

Software
========

The coefficient tables are neither reset nor cleared at power-up. Software must
write all 256 coefficients, with ``RUN`` clear, before the first CMUL or CMAC
block, or all blocks fail and end in the fatal state. Coefficient writes while
blocks run answer SLVERR.

``fault_irq`` is a level. It stays high until the flag that caused it is
cleared in ``FAULT`` or masked in ``IRQ_EN``. After a fatal fault the block
accepts no sample until ``FAULT.FATAL`` is cleared or the core is reset. The
injection register lets software exercise the rollback and fatal paths on a
running chip.

Scan
====

All flops are on scan chains. No chain mixes the two clocks, because the
approved cell list has no lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - chains
     - clock
     - contents
   * - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``clk``
     - chain c passes through top flops and chain c of each of the four
       slices
   * - ``scan_in[4]`` to ``scan_out[4]``
     - ``axi_clk``
     - the register file and the AXI-domain flops

In shift, ``scan_en`` and ``scan_mode`` are both 1 and both clock ports carry
the 40 ns scan clock. ``scan_mode`` holds the synchronized resets inactive, and
``scan_en`` keeps all SRAMs idle. For capture, ``scan_en`` is 0 and
``scan_mode`` stays 1, at the scan clock. Capture is not timed as a mode of its
own, because at 40 ns the functional paths have ample margin. In functional use
both are tied to 0. The scan ports are timed at 16 ns (40% of the scan period).

.. list-table::
   :header-rows: 1
   :widths: 25 25 15 15 20

   * - scan input
     - scan output
     - clock
     - flops
     - inverters on the way
   * - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 3,292
     - 26
   * - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 3,297
     - 16
   * - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 3,296
     - 18
   * - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 3,297
     - 10
   * - ``scan_in[4]``
     - ``scan_out[4]``
     - ``axi_clk``
     - 168
     - 0

Chain c of ``clk`` (c = 0 to 3) runs through 1,052 or 1,053 of the top's own
flops and then through chain c of each slice (560 or 561 flops each). Chain 4
holds the register file and the other ``axi_clk`` flops.
The chains are traced in the routed databases, and the hand-off file
``vpu_top_scan_chains.txt`` lists every flop in shift order with its polarity
(every chain ends with true polarity). The scan shift simulation of the routed
netlists shifts the same lengths.

The built-in self-test pins of all 18 SRAM macros are tied low inside the
block, so the chip has no test access to the arrays through the block's ports.
The two coefficient tables can be written and read back over AXI, which gives a
functional memory test. The slices' scratchpads and checkpoints are reached
only through operation: a block of known samples and its result and signatures
exercise every address. Test generation must treat the macros as black boxes
and the flops that capture their read data as unknown.

Physical
========

The block is a hard macro of 2,232.48 x 2,536.38 um. It routes signals on
Metal1 to Metal5 and TopMetal1, and its supply is the set of TopMetal2 straps
that run east to west over the whole die. The LEF obstructs every layer over the
whole outline, TopMetal2 included, so the chip routes nothing across the block.
It connects only to the pins, and to the straps from above or at their ends.

.. include:: integration_layout.rst

The samples come in on the west edge and the results leave on the east edge,
both within the spine between the slice rows. The clocks, resets, AXI, fault and
scan pins sit together on the south edge at the mouth of the channel between
the slice columns.

The static IR drop inside the block is 0.267% of the supply (VSS, the worse
rail) with every strap held at the supply along its length, as the top's
sign-off takes it, and at most 0.083% more inside each slice. Fed only at both
ends of each strap (``make top-ir-ends``), the drop is 0.556% on VDD and 0.585%
on VSS. Either way it is inside the 1.5% that the specification gives the top,
so the chip must feed every strap at least at both ends, from straps or bumps of
its own on TopMetal2, and its own drop up to the straps comes on top of these
figures.

The block is delivered without metal fill. Its GDS passed the kit's DRC deck
without the density rules, which can be judged only on the chip with its fill,
so density must be checked after the chip's fill.

Port timing
===========

.. include:: integration_ports.rst

Hand-off views
==============

``make handoff`` builds every view from a clean checkout into
``build/vpu_top/handoff``, with ``MANIFEST.txt`` (the source of each file and
its checksum) and ``SHA256SUMS``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``vpu_top.gds``
     - the merged layout, the slices and SRAMs included, without metal fill
   * - ``vpu_top.lef``
     - the abstract, with pins and their antenna figures, the TopMetal2 supply
       straps and an obstruction of every layer over the outline
   * - ``vpu_top_slow.lib``, ``vpu_top_typ.lib``, ``vpu_top_fast.lib``
     - timing models at 1.08 V and 125 °C, 1.2 V and 25 °C, and 1.32 V and
       −40 °C (the SRAMs' fast view is the kit's −55 °C one), each written in a
       session with that corner alone
   * - ``vpu_top.v``
     - the routed netlist, with the slices as instances of ``vpu_slice``
   * - ``vpu_slice_slow.lib``, ``vpu_slice_typ.lib``, ``vpu_slice_fast.lib``
     - the slice's timing models, needed to time ``vpu_top.v`` flat
   * - ``vpu_top_slow.spef``, ``vpu_top_typ.spef``, ``vpu_top_fast.spef``
     - the top's parasitics, extracted with the kit's rules and scaled 1.12,
       1 and 0.88 in capacitance
   * - ``vpu_top_func_slow.sdc``, ``vpu_top_func_typ.sdc``,
       ``vpu_top_func_fast.sdc``, ``vpu_top_shift_slow.sdc``,
       ``vpu_top_shift_typ.sdc``, ``vpu_top_shift_fast.sdc``
     - the constraints of each mode at one corner, with every value resolved,
       reading no other file. The port budgets count from the register that
       sign-off names at that corner, and the file gives sign-off's mean clock
       arrival there
   * - ``vpu_top_scan_chains.txt``
     - the scan chains in shift order, with the test controls and the memory
       test statement
   * - ``approved_cells.py``, ``approved.txt``, ``dont_use.txt``
     - the cell-list script, which derives the approved subset of the kit's
       standard cells from the installed Liberty, the list that it wrote for
       this block and the cells left out with their reasons
   * - ``integration.rst``, ``integration_ports.rst``,
       ``integration_ports_160.rst``, ``integration_layout.rst``
     - these notes and their generated tables

The port budgets count from the mean clock arrival at the block's registers.
Sign-off times each corner in a run of its own and names the register nearest
that corner's mean arrival as the ``-reference_pin`` of every port delay, so the
register changes with the corner. On the release 1.0 layout ``clk`` counts from
``u_result_fifo.g_beat[9].beat_q[118]$_DFF_P_/CLK`` at the slow corner and from
``u_port2.sig_a_q[16]$_DFF_P_/CLK`` at the fast one. One file per mode must
name one register for every corner, and in release 1.0 that left five port
items up to 5.6 ps off sign-off. The bundle therefore holds one file per mode
and corner, and a chip timing run must read the file of the corner that it
times.

Each file is written by ``flow/vpu_top/handoff_sdc.tcl`` with only its corner
loaded, from sign-off's parasitics and cell library of that corner, so that the
mode's SDC picks the same register as sign-off. The generator stops unless the
sign-off run was made on the present DEF, so a new layout needs its sign-off
run before its hand-off. Written from the hand-off SPEF and the kit's Liberty
instead, the files named other registers, and the functional port items moved
by up to 11.2 ps at the slow corner and 8.9 ps at the fast one (trial runs in
the run record *vpu_top hand-off 2: standalone SDC per mode and corner*). By
default the bundle is built from the ECO layout and its sign-off run, and the
make variables described in ``flow/vpu_top/rules.mk`` point it at another
layout, such as that of release 1.0, and at a bundle folder of its own.

``make top-sdc-readback`` reads each file back in plain OpenSTA at its own
corner, with the hand-off netlist and sign-off's parasitics and cell library.
It fails unless every setup, hold, output setup and output hold slack is within
5 ps of sign-off's report, the budgets count from the registers that sign-off
named, and the file gives the timer the same constraints as the committed SDC.
Run on the release 1.0 layout (top DEF sha256 ``56747aab``) against a passing
sign-off run of that layout, every file passed:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - file
     - worst difference to sign-off
   * - ``vpu_top_func_slow.sdc``
     - 0.0 ps
   * - ``vpu_top_func_typ.sdc``
     - 0.0 ps
   * - ``vpu_top_func_fast.sdc``
     - 0.1 ps
   * - ``vpu_top_shift_slow.sdc``
     - 0.4 ps
   * - ``vpu_top_shift_typ.sdc``
     - 0.2 ps
   * - ``vpu_top_shift_fast.sdc``
     - 0.3 ps

The differences left come from sign-off's report, which rounds each slack to
the picosecond. An integrator who times the same files with the hand-off SPEF
and the kit's Liberty sees functional setup +0.760 ns at the slow corner and
hold +0.092 ns at the fast one, both met, against sign-off's +0.925 ns and
+0.102 ns. Most of that setup gap comes from the library, because the kit's
slow Liberty on sign-off's parasitics already gives +0.778 ns.
