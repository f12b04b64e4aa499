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

Several facts below are still open, because the layout has not yet been built.
They are marked as open, and this document will be updated as they are fixed.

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

The block's timing assumes that the two rising edges coincide at its ports. The
skew that the chip's clock controller and tree leave between them is open, and
it goes into the block's SDC as a clock latency once the chip gives it.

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
The chain lengths are open until the chains are stitched.

The SRAM macros' built-in test ports are tied off inside the block, so the
memories have no test access from the chip.

Physical
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 2,232.48 × 2,536.38 µm from the present slice outline, provisional
       until the top is placed and routed
   * - west edge
     - ``sb_*``, within the spine between the slice rows
   * - east edge
     - ``rs_*``, within the spine
   * - south edge
     - ``clk``, ``axi_clk``, ``rst_n`` and ``axi_aresetn`` side by side at the
       mouth of the channel between the slice columns, and ``axi_*``,
       ``fault_*`` and ``scan_*`` around them. Exact positions are open until
       the top's pins are placed
   * - routing inside the block
     - Metal1 to TopMetal1
   * - supply
     - TopMetal2 straps over the whole die, the block's supply pins. Pitch and
       width open
   * - static IR drop
     - at most 3% per rail inside the block, counted from its TopMetal2
       straps. The chip's drop to those straps comes on top

Hand-off views
==============

The block delivers the following views, built by the repository's Makefile from
a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - note
   * - GDS
     - the merged layout, the slices included
   * - LEF
     - the abstract, with pins and obstructions up to TopMetal2
   * - Liberty, slow
     - 1.08 V, 125 °C
   * - Liberty, fast
     - 1.32 V, −40 °C for the standard cells, with the SRAMs' fast view, which
       the kit gives only at −55 °C
   * - netlist
     - the routed top netlist, with the slices as instances of ``vpu_slice``
   * - SPEF
     - the top's parasitics at each corner, and those of the slice
   * - SDC
     - the functional and shift constraints of the top
   * - cell-list script
     - ``scripts/approved_cells.py``, which derives the approved subset of
       the kit's standard cells from the installed Liberty, so that the chip
       can apply the same list to its synthesis and repair around the block

The Makefile target that collects the views, and their file names, are open
until the top's flow reaches routing.
