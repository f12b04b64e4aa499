vpu_top placement 2: the south channel is short of tracks
=========================================================

The placement of run top-02 met timing, so we tried a global route on it in a separate session, before the clock
tree, to see whether the floorplan can be wired. It cannot yet. Almost all of the overflow lies in the south
channel, which carries the AXI4-Lite, fault, scan, clock and reset wires from their pins at its mouth up to the
register file in the middle of the spine. 128 nets cross the channel half way up, each on one vertical track for
the whole 1,075 um.

The channel is 39.84 um wide, so it holds 83 tracks on Metal2, 83 on Metal4 and 17 on TopMetal1. Its rows are fed
by one VDD and VSS pair of TopMetal1 straps, and the via stacks from the Metal1 rails to those straps close a few
Metal2 to Metal5 tracks at every row. The global router also takes a share of every layer away for detailed
routing. The flow's first settings took 65% of Metal2 and 50% of Metal3, as suits a dense block.

::

    [INFO GRT-9010] 1771 gcell edges exceed the adjusted capacity by 7017 tracks; all have free tracks.

=======================================  ==========================  ==================
share taken (Metal2, Metal3, above)      channel supply straps       overflow, tracks
=======================================  ==========================  ==================
0.65, 0.50, 0.15                         kept                        7,017
0.30, 0.30, 0.15                         kept                        3,113
0.20, 0.20, 0.10                         kept                        1,163
0.15, 0.15, 0.10                         kept                        1,014
0.10, 0.10, 0.05                         kept                        88
0.65, 0.50, 0.15                         removed                     4,763
0.30, 0.30, 0.15                         removed                     563
0.15, 0.15, 0.10                         removed                     0
=======================================  ==========================  ==================

Region adjustments over the channels cut the capacity further instead of giving it back, so they are not used.
The spine's rows are under half full, so ``flow/vpu_top/layers.tcl`` now takes 15% of Metal2 and Metal3 and 10% of
the layers above. On the placement of run top-03 that leaves 504 tracks of overflow, all in the south channel.
``flow/vpu_top/pdn.tcl`` then joins each rail to a TopMetal1 strap with two via columns instead of a full array,
which gives back part of the tracks under the channel's straps (run top-04).

==========================================  ==========================
run                                         overflow, tracks
==========================================  ==========================
top-03, full via arrays                     504
top-04, two via columns                     371
==========================================  ==========================

The rest lies in the upper fifth of the south channel, just below its mouth (316 of the 371 tracks lie above
y = 900 um), although the channel's repeaters are spread evenly along it.

This is not solved within the present plan. The channel is at the specification's widest, and the plan keeps the
top's wires off the slices. The removed-straps rows show that a channel without rows, and so without repeaters,
would route. Its 1.1 mm wires would then have to meet the AXI budget of 5.714 ns without repeaters, and the trunks
of both clocks would run unbuffered up the channel. Letting the bus use TopMetal1 above the slices, between their
own supply straps, changes the plan, but a trial route of run top-04 with the TopMetal1 obstructions taken off left
only 13 tracks of overflow.

Not checked: detailed routing, and any route after the clock tree. The trial routes ran on the placed database in a
scratch session and are not part of the flow.
