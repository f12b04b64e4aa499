vpu_slice placement 4: NUM_ACC = 2 on a 1,062.24 um core
============================================================

With NUM_ACC = 2 the first synthesis gave 17,471 cells with the four SRAMs, 2,243 registers and 553,611 um2 with
the macros, and the slice's side was fixed from it. Counted as standard cells plus macros, with every flop at the
size of its scan twin, the netlist is 586,365 um2, so 52% gives a core of 1,127,625 um2 and a side of 1,061.90 um,
rounded up to 2,213 sites (1,062.24 um). The die is 1,075.68 um square. The RTL changed a little before this run
(17,734 cells, 556,872 um2), and the side stayed.

We placed the same netlist twice, with and without the setup repair of ``place_repair.tcl``, at the slow corner
with placement parasitics, ideal clocks, 5% derate and 215 ps setup uncertainty.

==============================  ========================  ========================
figure                          placement 3 (no repair)   placement 4 (repair)
==============================  ========================  ========================
worst setup slack               +0.179 ns                 +0.351 ns
setup TNS                       0                         0
worst hold (ideal clock)        -0.606 ns                 -0.604 ns
standard-cell area              318,801 um2               318,645 um2
instances (4 SRAMs included)    20,408                    20,390
utilization, cells and macros   54%                       54%
global placement overflow       0.0995                    0.0995
==============================  ========================  ========================

Without repair the worst path ran from ``scan_en`` to the scan enable of ``u_lane_a.u_k1.low_q[1]``, a port path
with 60% of the period outside the slice. With repair the worst path is lane A's third multiplier,
``u_lane_a.k3_left_q[3]`` to ``u_lane_a.u_k3.low_q[24]``, 33 cells deep::

    u_lane_a.u_k3.low_q[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                         6.556   data required time
                                        -6.205   data arrival time
                                         0.351   slack (MET)

The SRAM read paths keep about 1.0 ns (``B_DOUT`` at 5.57 ns into ``captured_word_q``). Without the 5% derate the
worst slack reads +0.647 ns, which confirms that the derate is applied. We keep the repair: it costs no area and
leaves margin for the clock tree.

The hold misses of -0.60 ns are at the SRAM data and address inputs (``A_DIN``), as the plan expects. They are for
the clock-tree stage, which this run does not reach.

Utilization rises from 52% to 54% during placement because the flow first gives each flop's unused reset pin a tie
cell of its own (2,445 tie-high and 534 tie-low cells), and the buffering step merges only 1,891 of them again, and
because timing-driven placement adds 3.9% of cell area.
