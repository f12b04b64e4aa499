Spare base: clusters, layout and sign-off
=========================================

The spare base was laid out on the working build at the six threads of ``tools/tools.mk``, with the compact
derivative's rules and the spare setting on (``make slice-spare-gds slice-spare-abstract`` and ``make
top-spare-gds``). Each level's flow takes under two minutes to the routed database, and the top's antenna stage with
the stricter deck about six more, so each placement was judged at global route and run on to the end.

Where the spares go in
----------------------

Global placement runs without its stitching hook, and its database is kept in ``placed_base/`` for the floorplan
check. The spare stage (``flow/spare/spares.tcl``) reads it, places the clusters, and sources the level's released
stitching script, which takes the spare flops in like any other scan flop. On the slice the base database read 69.3%
(622,546 µm², 43 µm² under release 1.5's, which already held the eight scan port buffers), and the database with the
spares 70.1%, over the check's range, as the plan foresaw.

The region shares came out of the fan-in walk as the regions files give them (14 and 17 clusters in the two lanes'
multiply-accumulate logic, one in each other region, and 3, 1, 3 and 17 at the top).

First placement
---------------

The first run put each cluster at the cell nearest the centroid of its group of the region's cells. Global route
had no overflow at +0.400 / +0.150 ns on the slice and +0.456 / +0.101 ns at the top, and both levels passed
sign-off. The spare check then failed three slice clusters::

    FAIL spare_lane_a_mac_c07 (region): outside its region: centroid (258.14, 597.62) is 59.19 um from the nearest register of lane_a_mac, the limit is 40 um
    FAIL spare_lane_b_mac_c22 (region): outside its region: centroid (203.71, 369.05) is 48.91 um from the nearest register of lane_b_mac, the limit is 40 um
    FAIL spare_verdict_c35 (region): outside its region: centroid (663.33, 246.58) is not in the box (620.16, 204.12) (684.00, 245.70) of verdict's registers

The first two sat in the middle of a multiplier's array, whose gates are the region's but whose registers lie at its
edges, so a fix there would need its new flop's wires to cross the array. The third sat 0.9 µm past the box of the
verdict logic's five registers. We changed the script to put each cluster at the free register of its group nearest
the group's centroid, or of the region where the group has none, and the check to grow the registers' box by half a
cluster's width (10 µm). The check still fails its case of a cluster ten rows out of its region.

Released layout
---------------

With clusters beside registers the slice's global route read +0.130 / +0.150 ns (the worst path being ``scan_en`` into
a scratchpad in the flow's own constraints, which sign-off holds by case analysis; register to register it was +0.85
ns at the end), and the top's +0.466 / +0.100 ns. Both routed without violations.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off (``signoff run``)
     - ``vpu_slice_spare``
     - ``vpu_top_spare``
   * - verdict, and with ``--release``
     - SIGNOFF PASS, PASS
     - SIGNOFF PASS, PASS
   * - setup, hold
     - +0.811, +0.095 ns
     - +1.096, +0.080 ns
   * - frozen against release 1.5 (ports, pins, pin order, outline)
     - 4 of 4 passed
     - 4 of 4 passed
   * - cell area, routed utilization
     - 348,443 µm², 71.4%
     - 385,643 µm²
   * - power, workload, typical
     - 42.88 mW
     - 205.37 mW
   * - IR drop, worse rail
     - 0.120%
     - 0.274%
   * - DEF sha256
     - ``3dd55a7f``
     - ``3c984a99``

``make check-spares`` then passed at both levels (37 clusters in 8 regions, 24 in 4), ``make own-checks-spare`` and
the scan shift of both levels passed (4 slice chains of 570, top chains of 3,340 and 171 against the new chain
description), ``make lef-compare-spare`` found both abstracts equal in shape to release 1.5's, and the standalone SDC
of the bundle read back within 0.5 ps.

Own checks on unconnected outputs
---------------------------------

The first flat timing run failed on 1,720 "loaded nets without parasitics", which were the spare gates' outputs of
the four slices and the top (4 × 370 + 240). They are on no net at all. The flat timing, the ``scan_en`` capture
check and the SDC read-back took a pin with no net for an unannotated loaded net, and the read-back's plain timer
warned on it. The three now skip a driver pin that is on no net and still count a name that they cannot find.

Spares off
----------

With the setting off, the compact rules laid release 1.5 out again in scratch build folders and gave its DEFs
``61bb2fff`` (slice) and ``dd57d712`` (top), the checksums of release 1.5.

Not checked
-----------

The side effects of a real metal-only fix on this base were not tried. The spare check holds a spare flop's clock to
its region's clock port, not to a branch of the tree.
