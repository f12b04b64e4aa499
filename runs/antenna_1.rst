Antenna stage of release 1.2
============================

Release 1.0 protected the slices' edges with a blanket rule: a diode beside every slice input and beside every top
gate that a slice output drives, placed before global routing (``flow/vpu_top/antennas.tcl``). The run records of
release 1.0 gave the reason that the slice's abstract carried no antenna figures. This run gives the slice's and the
top's abstracts antenna figures from a script of our own, finds out which of them each antenna check reads, and
replaces the blanket diodes on release 1.1's routed top with diodes where a check finds a fault. It was run on the
working build of commit ``e8e8522`` (``make slice-antenna-views top-eco2``, then ``signoff run
signoff/vpu_top_eco2.toml``, ``make check-antenna-deck`` and ``make top-scan-shift-eco2``).

The abstracts' figures
----------------------

The abstracts already carried antenna figures. The layout tool's abstract writer (``write_abstract_lef``) gives
every signal pin partial metal, side and cut areas by layer, a gate area under ``OXIDE1`` with cumulative ratios,
and a diffusion area: 2,089 antenna statements in release 1.1's slice abstract and 2,727 in the top's. The earlier
records said otherwise without having read the file. The blanket rule was therefore never needed for the check to
see the slices' gates.

``scripts/lef_antenna.py`` works out the figures again from the routed DEF and the kit's cell LEFs and writes them
in place of the writer's (``--replace``). On layer L a partial area counts the shapes on L of the part of the net
that the pin reaches through L and the layers below, less the pin's own shape. A gate or driver is given at the
layer at which it joins the pin. A first version counted the whole net on every layer at the pin's own layer. With
it, 18 slice inputs of release 1.1's top broke the layout tool's check although every one of them had its blanket
diode, because the metal inside the slice that the pin reaches only through a higher layer was counted against the
gate at the pin. The flat deck found nothing on the same layout, so that reading was wrong and was dropped.

The script's figures equal the writer's on every signal pin, value and layer, on release 1.1's slice (294 pins) and
on the top (389 pins); ``lef_compare.py --antenna-equal`` finds the two slice abstracts equal. The writer's side
areas and cumulative ratios, which the script does not work out, stay in the abstract. Spot checks against the
layout (slice, release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - pin
     - script (equal to the writer's)
     - against the layout
   * - ``clk``
     - Metal2 0.0559, Metal3 1.0180, Via2 0.0361 um2; gate 1.4508 at Metal3 (``clkbuf_0_clk/A``)
     - the layout tool's check gives ratio 0.70 on Metal3 for the gate of 1.4508, so 1.02 um2 of Metal3
   * - ``op_acc[1]``
     - Metal5 63.546 um2; gate 0.1807 and diff 2.0154 (diode ``ANTENNA_8``), both at Metal5
     - the check's Metal5 ratio 351.67 x 0.1807 = 63.55
   * - ``res_data[0]``
     - Metal2 4.917 um2; diff 0.7086 at Metal2 (``output3101/X``)
     - the net's Metal2 is 5.061 um2, less the pin's own rectangle of 0.144
   * - ``scan_in[0]``
     - Metal2 0.0559, Metal3 1.114 um2; gate 0.2132 at Metal3
     - the gate area of ``scan_in_0_buffer/A`` in the kit's LEF
   * - ``scan_out[0]``
     - Metal4 1.797 um2; diff 0.7068 at Metal4
     - the net's Metal4 is 1.941 um2, less the pin's 0.144

On release 1.2's top the hand-off abstract gives ``clk`` a gate of 1.4508 at TopMetal1 with 154.914 um2 of
TopMetal1, ``sb_data[0]`` 4.413 um2 of Metal3 and a gate of 0.1807, ``rs_data[0]`` 4.781 um2 of Metal3 and a driver
of 0.7086, ``scan_in[0]`` 4.896 um2 of Metal4, 13.186 of Metal5 and a gate of 0.3146 at Metal5, and ``scan_out[4]``
895.112 um2 of TopMetal1 with three gates (0.6474) and a driver. These equal the writer's abstract of release 1.0,
since the ports' nets did not change. The layout figures of the slice came from a session of the layout tool that read the DEF and walked each net's wires, vias and
pin shapes, with the union taken in KLayout, outside the repository. The script failed, as it must, on each bad
case of ``make lef-antenna-cases`` (a cell input without a gate area, an unknown master, a pin without a net, an
unreadable wire, a pin with nothing behind it, a gate that the wiring does not reach, an abstract that already has
figures without ``--replace``).

What each check reads
---------------------

``make antenna-pin-case`` checks and repairs a small block with nine forms of its antenna statements in the layout
tool and in OpenROAD, which sign-off's ``antenna`` check runs. Both read ``ANTENNAGATEAREA`` under ``OXIDE1`` or
with no model, and ``ANTENNADIFFAREA`` at an input or an output. Only the layout tool adds
``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA`` and ``ANTENNAMAXAREACAR`` and places a gate at the layer that
its statement gives. OpenROAD takes every gate and diffusion as joined at the pin. Both tools' repair on global
routes puts a diode on a net whose only gate is a block input.

The stage
---------

``flow/antenna/open.tcl`` reads release 1.1's routed top (DEF ``2a38d12c``) with the script's slice abstract,
removes the 1,164 diodes of the blanket rule from 1,162 nets, routes those nets again and routes in detail with the
router's antenna cure off. The stricter deck then reads that open layout's merged GDS, and OpenROAD's check its DEF.
``flow/antenna/repair.tcl`` places one diode for each pin or gate that either marks, routes them, lets the router
bridge what its own check still finds, and extracts, times and fills. The router's own repair diode of release 1.0
(``ANTENNA_1``) stays.

=========================================  ============  ===============  ===============
check                                      release 1.1   open layout      release 1.2
=========================================  ============  ===============  ===============
layout tool, nets over the limit           0             17               0
OpenROAD (as sign-off), nets               0             15               0
stricter deck, markers (gates)             0             142 (38)         0
diodes at the top                          1,165         1                24
=========================================  ============  ===============  ===============

The open layout is the stricter deck's bad input. It failed there on 38 gates, 32 of them above the ratio of 220
that may stand, the worst 579.0 at ``rebuffer5008/A`` on ``_00497_`` (from ``u_slice1/scan_out[0]``) and 537.3 at
``u_slice2/scan_in_3_buffer`` inside the slice, on ``net5010``.

The layout tool's check with the slices' figures found the same 17 nets as the deck, and on each its worst ratio
equalled the deck's to 0.1 (579.0, 537.3, 508.2, 484.1, 428.5 down to 204.4 on ``net8167``). The deck marked one
more input, ``SCD`` of ``u_port0.op_code[1]``, because its marker lies on a flop whose data and scan inputs both
changed net, so both got a diode. OpenROAD disagreed on eight nets. It missed five: four driven by slice outputs
(``sig_valid`` of ``u_slice0`` and ``u_slice2``, ``res_valid`` and ``res_last`` of ``u_slice0``), whose drivers join
inside the slice on a higher layer, and ``net8167``, whose ratio of 204 includes the slice's own metal. It marked
three slice inputs that the deck and the layout tool passed (``u_slice3/op_sample[24]`` at 421, ``op_sample[22]`` of
``u_slice3`` and ``u_slice1``), whose gates join inside the slice on Metal4. The deck reads the real metal, so it
decides where the layout tool and the deck agree, and the three OpenROAD-only pins got a diode too so that
sign-off's check passes. A first repair without them left exactly those three nets to sign-off's ``antenna`` check.

The 23 diodes (20 from the deck, 3 more from OpenROAD) were placed and routed, after which the layout tool's check
found three other nets over the limit (``_00179_``, ``net5474``, ``u_port3.op_sample[13]``), which its own rerouting
had lengthened. The router's bridges mended them with no cell, and the diode repair was not needed. The session's
slack stayed at setup +0.394 and hold +0.053 ns (release 1.1: +0.390 and +0.053), above the floors, so no timing
repair ran. The stage repeats exactly: before OpenROAD's marks were added, two runs gave DEF ``574515d2`` with the writer's
abstract and with the script's, and the final stage gave DEF ``898757f9`` both on the working build and on a clean
clone of ``c3c0eeb``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off, ``vpu_top_eco2``)
     - release 1.1
     - release 1.2
     - goal
   * - placed cells
     - 14,308
     - 13,167
     - at most 14,000, met
   * - cell area
     - 378,656 um2
     - 372,446 um2
     - at most 374,000, met
   * - power with the four slices
     - 205.27 mW
     - 205.26 mW
     - at most 203.0, open
   * - setup, hold
     - +0.538, +0.069 ns
     - +0.538, +0.069 ns
     - at least +0.25, +0.030, met
   * - wire length
     - 1,319,090 um
     - 1,312,546 um
     -
   * - antenna (sign-off), stricter deck
     - pass, no marker
     - pass, no marker
     - nothing, or ratios up to 220

The flat timing of the top with the four slices gave setup +0.531 ns and hold +0.038 ns in the functional mode and
hold +0.068 ns in shift mode (release 1.1: the same). Every own check of release 1.2 passed (``make
own-checks-eco2``), the stricter deck included, and every sign-off item passed but ``goals`` on ``power_mw`` and ``levels``, which stays open while release 1.1's slice
run is open on its power goal; both are pending rows. The frozen check found ports, pins, pin order, outline,
logic and clock tree equal to release 1.1. The scan shift simulation passed on every chain of the top with release
1.1's slice netlist. The power goal is not within this stage's reach: the diodes saved 0.01 mW, and the top's own
33.7 mW go mostly to its registers (20.0 mW) and clock tree (5.6 mW), which the ECO keeps.

Not checked
-----------

The deck's markers are tied to a cell by position and to a net through the cell's input pins, so a flop with two
changed inputs gets a diode on both. The hand-off LEF's antenna figures were compared with the writer's on release
1.1's top, and spot-checked on release 1.2's top only at the pins above. The partial areas of a pin whose gates join
on several layers follow the writer's output on a hand-made block, and no such pin is in either level.
