vpu_top clock tree 1: two related clocks and the slices' clock pins
====================================================================

The top builds one tree for clk, which reaches 4,210 scan flops (directly or behind 15 clock gates), both
coefficient tables and the four slices, and one for axi_clk, which reaches the register file's 168 flops. Both ports
sit at the mouth of the south channel, so both trunks run up the channel to the spine. The trees use the approved
buffers only (``sg13g2_buf_1`` to ``sg13g2_buf_16``, taken from ``build/vpu_top/cells/approved.mk``) and at most 8
sinks a leaf, because the kit's fanout limit of 8 holds on clock nets too. In the final run (top-15) clk has 666
buffers and axi_clk 26, with 8 more for its delay. The final figures rest on the slice views of 23:46, written from the
routed slice with its own tree (LEF sha256 097e7e31, slow 13924c7c, typical 65972e10, fast 17c25317). Runs top-06
to top-11 used the views of 23:12, from a slice without a tree.

Two related clocks
------------------

axi_clk is divided from clk outside the block and the constraints time both together, but the tree builder
balances each clock on its own. The axi_clk tree came out at 0.82 ns and the clk tree at about 1.9 ns, so every
crossing between the register file and the core would have seen over a nanosecond of skew, as lost setup one way
and as hold buffers the other. ``flow/vpu_top/cts.tcl`` adds buffers where the axi_clk trunk ends and its tree
begins, one at a time, until the two mean arrivals agree to within half a stage::

    axi_clk: 8 delay buffers behind its trunk, mean arrival 1.907 ns against 1.877 ns for clk

Sign-off puts the two means 25 ps apart at the slow corner and 36 to 38 ps apart at the typical and fast ones.

Slice clock pins
----------------

Each slice's clock pin must lead the top's registers by the slice's own insertion delay (design review R9). The
slice's views give the earliest and latest clock arrival at its registers as the min_clock_tree_path and
max_clock_tree_path arcs of pin ``clk``, tabled by the slew at the pin. The tree builder reads them and advances each
slice pin. ``cts.tcl`` reads the same two arcs from the view of each corner at the slew that the top's tree
delivers, takes their middle as the slice's insertion delay (the top's own registers are counted midway between
early and late too), and stops the flow when a slice's registers lie more than 0.15 ns from the mean of the top's.
At zero slew the middle is 1.079 ns (slow) and 0.466 ns (fast), as the slice flow measured. The maximum of the
whole table, at a 2.5 ns slew, would have advanced the pins by about 0.5 ns too much.

=========  ======================================  ======================================
slice      slow: pin + insertion = registers/top   fast: pin + insertion = registers/top
=========  ======================================  ======================================
u_slice0   0.777 + 1.112 = 1.889 / 1.877           0.422 + 0.478 = 0.900 / 0.888
u_slice1   0.750 + 1.128 = 1.879 / 1.877           0.380 + 0.483 = 0.862 / 0.888
u_slice2   0.778 + 1.112 = 1.890 / 1.877           0.422 + 0.478 = 0.901 / 0.888
u_slice3   0.750 + 1.128 = 1.879 / 1.877           0.380 + 0.483 = 0.862 / 0.888
=========  ======================================  ======================================

To see the mechanism follow a different delay, a copy of the views of 23:12 with both arcs set to 0.40 ns (slow)
and 0.25 ns (fast) went through the flow to the tree (top-11). The pins then led the top's registers by 0.42 to
0.46 ns at the slow corner. The check was seen to fail on a tree that does not match the view it is judged
against, here the tree for the views of 23:46 judged against that copy::

    [ERROR FLW-0149] u_slice0 clocks -0.774 ns away from the top's registers at the slow corner

What the views of 23:12 taught
------------------------------

Those views lumped the clock load of a slice without a tree into its clock pin, 4.26 pF. A ``sg13g2_buf_16`` leaf
drove each slice pin with a slew of 1.7 to 2.1 ns at the slow corner, far over the pin's 0.595 ns limit, and the tree
builder made the rest of the tree as slow to match. Left free, the builder also spent skew on timing, so that the
registers of clk spread over 1,059 ps and the slice pin check stopped the run (top-07). Runs top-08 to top-13
therefore bounded its skew at 0.1 ns with an option of the tree builder's own, passed on the make command line.
Even so, the sign-off timer put the overloaded leaf 0.5 ns later at the fast corner than the flow's timer did, and
257 slice inputs missed hold at sign-off (top-10).

With the routed slice views the pin carries 11 fF, and the free tree is sound. Against the bounded tree of top-13,
the free tree of top-14 gave a sign-off clock skew of 0.147 ns (0.155 ns bounded), a port skew of 0.064 ns
(0.082 ns) and 898 hold buffers (1,264). The flow therefore builds the tree with OpenROAD's own options alone, and
the slice pin check guards against a repeat of top-07. The final run has a clock skew of 0.133 ns and a port skew
of 0.057 ns at sign-off.

The project's shared tree options bound the skew at a level's ``CLOCK_SKEW_LIMIT``. We tried them on the final
placement (top-16 and top-17). Both bounds cost hold buffers and fast-corner hold margin, so the top keeps its
free tree:

=====================  ============  ===========  ==============  =====================
tree                   hold buffers  cell area    hold fast, ns   sign-off clock skew
=====================  ============  ===========  ==============  =====================
free (top-15)          661           1.30%        +0.079          0.133 ns
bound 0.15 ns          1,331         2.68%        +0.035          not run
bound 0.10 ns          1,737         3.57%        +0.001          not run
=====================  ============  ===========  ==============  =====================

Hold repair
-----------

Hold is repaired at the slow and fast corners together, with a margin of 0.1 ns for the SRAMs' input hold, using
the approved buffers only. After the tree, repair added 400 hold buffers (about 3,000 um2, 0.8% of the cell area),
and the repair after global routing 261 more. The routed top holds 661 hold buffers, 4,977 um2 of 383,404 um2 of
standard cells (1.30%), against the limit of 10%.
