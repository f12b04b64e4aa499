vpu_top route 1: repeater islands in the channels
==================================================

The south channel carries the AXI4-Lite, fault and test bus, both clocks and both resets from their pins at the
south edge up to the register file in the middle of the spine. A trial global route of the top-04 placement left
371 tracks of overflow there (run record vpu_top placement 2). Every figure below rests on the slice views of 23:12
(LEF sha256 964c1a6c, slow Liberty 9813a60f, fast Liberty 3458246c), the same views as runs top-02 to top-04, so
they are estimates that will move with the slice.

Diagnosis
---------

Every overflowing gcell edge lay in the south channel and ran vertically, 316 of the 371 tracks above y = 900 um.
The router's gcells are 7.2 um wide, so the 39.84 um channel spans six columns of them. The congestion report gives
each column's capacity, summed over Metal2, Metal4 and TopMetal1 after the router's reserve.

=====================  ========  ===================================================
column (x, um)         tracks    what lies in or over it
=====================  ========  ===================================================
1094.4 to 1101.6       17        1.44 um of u_slice2
1101.6 to 1108.8       20        the channel's VDD strap and its via stacks
1108.8 to 1116.0       26        rows
1116.0 to 1123.2       20        the channel's VSS strap and its via stacks
1123.2 to 1130.4       27        rows
1130.4 to 1137.6       17        16.32 um of u_slice3
=====================  ========  ===================================================

That is 127 tracks in each row of gcells. The routing guides cross y = 500 um with 125 nets and y = 1030 um with
146 nets. The extra nets near the top are the repeaters' own short nets and the reset synchronizers' wires, which
turn into the spine just above.

The channel holds 82 tracks on Metal2 and 82 on Metal4 at 0.48 um, and 18 on TopMetal1 at the platform's 2.28 um.
Three things took that supply away:

1. The rows. The channel had 284 rows over its whole length, 19.68 um wide, holding 116 repeaters. Each rail met
   the two TopMetal1 straps through via stacks from Metal1 to TopMetal1, one every 3.78 um, which closed 6 tracks on
   each of Metal2 to Metal5 along the whole channel. This is what drops the strap columns from 26 to 20 tracks.
2. The router's reserve of 15% on Metal2 and 10% on Metal4 and TopMetal1, about 20 tracks in each row of gcells.
3. TopMetal1 carried almost nothing (3 nets at y = 1000 um). Six of its 18 tracks lie under the straps, and its
   platform pitch of 2.28 um is below its 1.64 um width plus 1.64 um spacing, so only about 12 tracks can be used
   side by side in the channel anyway.

Fix
---

``flow/vpu_top/rows.tcl`` now keeps the channels' rows only in six repeater islands a channel, each 45 um (12 rows)
tall and evenly spaced, and removes the rest. The rails and their via stacks exist only in the islands, so between
them all 82 Metal2 and 82 Metal4 tracks run clear from the south edge to the spine. The channel's TopMetal1 straps
stay, as the plan asks, and feed the islands. ``layers.tcl`` keeps 5% of Metal2, Metal4 and TopMetal1 in reserve,
since the bus runs straight between the islands, and 15% of Metal3. On the way we also joined each rail to its
strap with one via column instead of two, which halves what the stacks close inside the islands. Once the islands
had 12 rows it was no longer needed, so ``pdn.tcl`` keeps the two columns, with twice the via area for the rails'
current (top-15).

Once the clock tree was built, the delay buffers that align axi_clk with clk (run record vpu_top clock tree 1) had
to leave the islands too. Ten buffers with their short nets overflowed whichever island they stood in, so they now
stand where the axi_clk trunk reaches the spine.

=======================================================  =========================  ================
change                                                   stage of the global route  overflow, tracks
=======================================================  =========================  ================
top-04: full rows, two via columns, reserve 15/15/10%    trial on the placement     371
four islands of 8 rows                                   trial on the placement     17
and one via column                                       trial on the placement     0
and scan flops with stitched chains                      trial on the placement     4
six islands, reserve 10% on Metal2, 5% above Metal3      trial on the placement     0
tree built, axi_clk delay buffers in the third island    flow, after repair         9
delay buffers beside the pin, in the first island        flow, after repair         3
islands of 12 rows                                       flow, after repair         1
reserve 5% on Metal2                                     flow, after repair         2
delay buffers behind the trunk, in the spine             flow, after repair         0
slice antenna diodes, scan_in[4] buffer (top-10)         flow, after repair         0
routed slice views, every scan input buffered (top-14)   flow, after repair         0
two via columns again (top-15)                           flow, after repair         0
=======================================================  =========================  ================

The global route of run top-10 reported no overflow on any layer, with the tightest place in the fourth island of
the south channel::

    Total          1018673        192089           18.86%             0 /  0 /  0
    Tightest area (1080.0, 648.0) (1108.8, 676.8) um: 112% of what detailed routing can fill

The final run (top-15, on the routed slice views of 23:46, with two via columns) also routes without overflow,
with its tightest place in the spine beside u_slice2's pins::

    Total          1014921        187288           18.45%             0 /  0 /  0
    Tightest area (403.2, 1080.0) (432.0, 1108.8) um: 119% of what detailed routing can fill

The south channel now has 1,417 um of rows against 5,589 um before, and the two channels together hold 100 to 145
repeaters, depending on the run. Placement timing did not suffer: the first island trial met setup by
+0.758 ns at the slow corner against +0.639 ns for top-04.

Not done or unchecked
---------------------

The pin order at the south edge is as the pin placer left it. The margin is thin: one to three tracks came and went
with small changes of placement before the last step, so any later growth of the bus or the trees needs a new
trial. The north channel carries almost nothing but has the same islands. Detailed routing of the final run left
no violation (run record vpu_top route 2).
