vpu_slice placement 1: lane B accumulator path at NUM_ACC = 4
===============================================================

The first placement of the slice at full size took the first synthesis with NUM_ACC = 4 (20,480 cells with the
four SRAMs, 2,579 registers, 596,632 um2 with macros) on a core of 1,125.12 um, after the scan swap. Timing is at
the slow corner with placement parasitics, ideal clocks, 5% derate and 215 ps setup uncertainty, read by
``flow/vpu_slice/timing.tcl``. The flow then ran no setup repair at placement, only the buffering of
``repair_design``.

Failing paths
-------------

All 19 failing endpoints were lane B's accumulator registers, and all started at the same flop::

    Startpoint: u_lane_b.first_q[4]$_DFF_P_
    Endpoint: u_lane_b.g_acc[2].u_acc.real_q[34]$_SDFF_PP1_
         2    0.068    0.886    0.780    2.698 ^ _20167_/Y (sg13g2_nor2_1)
         2    0.067    0.433    0.682    3.380 ^ _20168_/X (sg13g2_and2_1)
                                         7.176   data arrival time
                                         6.555   data required time
                                        -0.621   slack (VIOLATED)
    wns max -0.621
    tns max -5.273

The path is the accumulator's restart: ``first_q[4]`` selects a zero base for every accumulator at a block's first
slot, and the three-operand sum of 42 bits follows in the same cycle. It is 35 cells deep, 5 of them the buffer tree
of ``first_q[4]``. Two weak gates near the start drive long wires to the far accumulators (0.78 and 0.68 ns), which
synthesis, with its wire estimate, did not foresee: it reported the clock met with 0.02 ns to spare.

Fix
---

``flow/vpu_slice/place_repair.tcl`` now runs a setup repair right after the buffering step and before
legalization, with the approved list barred again (set_dont_use). It sized 773 cells and swapped pins on 35, and
the slack came out positive. The path was also noted for the RTL's author, with its start, end and depth, as a
candidate for a restart taken a cycle ahead should NUM_ACC grow again.

==============================  ====================  ====================
figure                          without repair        with repair
==============================  ====================  ====================
setup WNS, slow corner          -0.621 ns             0.000 ns
setup TNS                       -5.273 ns             0.000 ns
failing endpoints               19                    0
worst hold (ideal clock)        -0.571 ns             -0.567 ns
standard-cell area              364,706 um2           364,437 um2
==============================  ====================  ====================

The hold misses are the SRAM inputs, whose hold time at the slow corner is 0.80 to 0.91 ns. They wait for the
clock tree and hold repair. The instance count of these two runs was not kept. NUM_ACC was set to 2 after this
synthesis, which moved the outline (runs/vpu_slice_place_4.rst).
