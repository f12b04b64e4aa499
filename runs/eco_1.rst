ECO of release 1.1
==================

Release 1.0 carries more cells than its function needs: hold buffers from a repair that aimed 0.15 ns past each
requirement on global-route estimates, one tie cell for many single pins, and repair buffers on paths that keep
most of a nanosecond of setup slack. This ECO takes out what the released layout's own parasitics show is not
needed, on the released routed DEFs of both levels (slice sha256 ``247a4538``, top ``56747aab``), and keeps the
outline, pins, macros, power grid, clock tree, registers, scan order and port buffers. ``make slice-eco
slice-eco-views top-eco`` runs it (``flow/eco/rules.mk``) in about three minutes on six threads.

How a change is judged
----------------------

The analysis (``flow/eco/analysis.tcl``) reads the released DEF with the LEFs that sign-off reads, extracts it with
the kit's pattern rules and sign-off's capacitance scaling (1.12 slow, 0.88 fast), and times the flow's constraints,
in which ``scan_en`` and ``scan_mode`` are free, so the functional and the shift paths are timed together. Hold is
read with sign-off's copy of the fast library. Setup is read with the kit's slow library, which is a later revision
and slower than sign-off's copy on some paths: the slice's timing views are written with it, and a first ECO whose
slice view kept no setup margin in that library (minimum period 7.1429 ns) failed the top's minimum period check
by 0.85 ps. Every removal is tried on its own in a trial of the layout tool and taken back unless the paths through
its driver keep both margins.

Margins
~~~~~~~

We compared the analysis session with sign-off endpoint by endpoint on the released layouts
(``flow/eco/margins.py``, the worse of sign-off's two modes at each endpoint)::

    vpu_slice, hold, fast corner: 4858 endpoints matched of 4858 in sign-off
      endpoints under 0.2 ns in sign-off: 2031, session minus sign-off max +0.0096 ns
      worst: session 0.0692 ns, sign-off 0.0697 ns
    vpu_slice, setup, slow corner: endpoints under 1.0 ns in sign-off: 39, session minus sign-off max -0.2018 ns
    vpu_top, hold, fast corner: endpoints under 0.2 ns in sign-off: 4053, session minus sign-off max +0.0090 ns
    vpu_top, setup, slow corner: endpoints under 1.0 ns in sign-off: 4, session minus sign-off max -0.1268 ns

The session reads hold up to 10 ps more than sign-off near the goal, and setup always less. The hold margin is the
goal of +0.030 ns, plus those 10 ps, plus 10 ps for the estimated wires of the nets that a removal merges, which are
routed and extracted only in the apply step: 0.05 ns. The setup margin is the goal of +0.25 ns plus 0.05 ns for the
same estimates: 0.30 ns. The power recovery may spend setup slack only down to 0.45 ns, because the estimates of
merged nets proved worse for setup than for hold (below). The apply step repairs the extracted layout where an end
falls under +0.28 ns of setup or +0.035 ns of hold.

The prediction against the routed result of the same ECO (``margins.py --routed``) confirms the allowances for hold
and shows why setup needs more::

    vpu_slice, hold: endpoints under 0.2 ns in routed: 2075, session minus routed max +0.0285 ns
    vpu_slice, setup: session minus routed: median +0.0022, 99th percentile +0.1995 ns
    vpu_top, hold: endpoints under 0.2 ns in routed: 4173, session minus routed max +0.0148 ns

What the released reports say can go
------------------------------------

=================  ===========================================  =========  =======
kind               why it can go                                vpu_slice  vpu_top
=================  ===========================================  =========  =======
hold buffers       hold at the driver stays above 0.05 ns at        708        154
                   both corners (or loses nothing), setup
                   above 0.30 ns; tried cheapest first
repair buffers     the merged net keeps fanout 8, half the          425        254
                   driver's capacitance limit (also on the old
                   wires' extracted capacitance), a quarter of
                   the transition limit (60% at an SRAM pin),
                   and both margins
tie cells          another tie of the same value within 60 um       602        185
                   serves the pins, at most 8 per tie
downsized cells    the power recovery of the layout tool, with      631        178
                   setup kept at 0.45 ns and hold at 0.05 ns        (-1,700    (-416
                                                                    um2)       um2)
=================  ===========================================  =========  =======

Of the 1,759 hold buffers that the slice's analysis could try (69 more sit on port nets and stay), 1,051 stay
because taking one more out of their chains drops hold under the margin. Of its 1,215 repair buffers, 599 stay
because the merged net would drive more than 8 pins, 128 for hold, 63 for the driver's kind or the old wires'
capacitance. At the top, 965 of 1,435 repair buffers stay for the fanout limit and 202 drive long wires from
registers across the die. Cells that drive an SRAM input, drive a merged net, or sit within 0.1 ns of the hold
margin keep their size (2,325 in the slice), since the recovery reads hold only after it has chosen a size.

Tie cells
~~~~~~~~~

The kit's ``sg13g2_tiehi`` and ``sg13g2_tielo`` have no limit of their own in Liberty, so the library's defaults
apply: a fanout of 8 and 0.3 pF. A tie holds a static level, so neither delay nor slew matters. Eight pins within
60 um (Manhattan) of their tie need at most about 480 um of wire, under 0.1 pF, a third of the default limit.
Synthesis itself shares ties up to 8 pins (528 of the top's 811 ties already drive 8). The pins that set an SRAM's
mode or enable its ports (``*_BIST_EN``, ``*_DLY``, ``*_BIST_CLK``, ``*_REN``, ``*_WEN``, ``*_MEN``) keep a tie of
their own, so that no shared wire can carry a disturbance to them. All moved pins lie within 59.8 um of their new
tie.

Attempts
--------

=====  ===========================================  =========  ==========  =======  =====  ======
run    change                                       cells      area um2    mW       setup  hold
=====  ===========================================  =========  ==========  =======  =====  ======
1.0    released slice                                 22,697     343,863    43.11  0.806  0.070
ap2    all lists, recovery down to 0.30 ns            20,962     326,770    42.66  0.212  0.039
ap3    recovery down to 0.45 ns                       20,962     327,209    42.68  0.375  0.041
ap4    as ap3, hold margin 0.04 ns                    20,904     326,752    42.67  0.355  0.035
eco_1  as ap3, setup read with the kit's library      20,962     328,982    42.75  0.637  0.039
=====  ===========================================  =========  ==========  =======  =====  ======

The slice figures of ap2 to ap4 come from ``signoff run --only placement,frozen,power,timing`` on each trial's DEF.
In ap2 the recovery spent setup down to its 0.30 ns margin on paths whose merged nets it could only estimate; once
routed, the worst path (``u_lane_b.u_imag_imag.high_q[22]``, through ``_29395_``, whose repair buffer had gone and
which the recovery had made an ``inv_1``) lost 0.2 ns. From then on the drivers of merged nets keep their size, and
the recovery stops at 0.45 ns. ap4 took 58 more hold buffers out and left 35 ps of hold for 12 uW. The first whole
sign-off of the ECO also showed 185 cells of the recovery outside the approved list (``a21oi_1``, ``nor3_1``), found
by the approved-cell check of the own checks: the analysis and apply sessions now set the level's dont-use list.

No attempt reached the slice's power goal of 42.4 mW. Of the slice's 42.7 mW, the four SRAMs take 16.6, the
registers 14.0 and the clock tree 5.3, all kept by this ECO; the logic and buffers that it may change take 6.8 mW,
and the removals and sizes saved 0.43 mW of them, while the registers that now drive the merged nets spent 0.07 mW
more.

The top's cell count cannot reach 14,000 under the same rules. Its ties already drive 8 pins each where synthesis
could share them, 965 of its repair buffers build fanout trees at the Liberty limit of 8, and its 1,165 antenna
diodes guard the slices' pins, which the slice's abstract does not describe. A rebuild of whole fanout trees could
save at most about 500 buffers on paper (the least buffers that 8 pins a buffer allow), most of them one or two per
tree across the die, and was not tried.

Results
-------

``eco_1`` is the ECO as ``make`` runs it, judged by whole sign-off runs of ``signoff/vpu_slice_eco.toml`` and
``signoff/vpu_top_eco.toml`` on this build (recorded with ``--record``)::

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 42.752 (at most 42.4)
    SIGNOFF FAIL vpu_slice_eco (not signed off): 29 passed; failed: goals
    FAIL  levels       0 of 1 items passed, 0 s
            fail vpu_slice: build/vpu_slice/eco/signoff/report.json says FAIL
    FAIL  goals        4 of 7 items passed, 0 s
            fail placed_cells: 14404 (at most 14000)
            fail cell_area_um2: 3.776e+05 (at most 3.74e+05)
            fail power_mw: 204.5 (at most 203)
    SIGNOFF FAIL vpu_top_eco (not signed off): 29 passed; failed: levels, goals

=======================  ===========  ===========  ===========  ===========
figure                   slice 1.0    slice 1.1    top 1.0      top 1.1
=======================  ===========  ===========  ===========  ===========
placed instances         22,697       20,962       14,997       14,404
cell area (um2)          343,863      328,982      382,347      377,598
power, workload (mW)     43.11        42.75        206.08       204.5
setup, slow (ns)         +0.806       +0.637       +0.925       +0.664
hold, fast (ns)          +0.070       +0.039       +0.102       +0.072
=======================  ===========  ===========  ===========  ===========

Every other check passed at both levels: the frozen ports, pins, pin order, outline, logic and clock tree, the
equivalence and RTL proofs, DRC and LVS, antennas, the grid and IR drop, and the bench on the final netlists. The
apply step routed 2,402 nets of the slice and 365 of the top again with no router violation; the slice's repair of
the last misses resized 4 cells and added none. The goals that were missed stand in ``signoff/pending``.

Both ECO layouts were read in the routed pictures ``doc/images/vpu_slice_eco_routed.png`` and
``doc/images/vpu_top_eco_routed.png``, which show the released floorplans unchanged. The slice's worst setup path
after the ECO, in sign-off's functional run at the slow corner, runs from ``u_lane_b.u_imag_real.product[6]`` to
accumulator 0 of lane B (``imag_q[40]``, +0.637 ns), and its worst hold path at the fast corner from
``u_lane_b.u_copy.checkpoint_address_q[3]`` to the address pins of lane B's checkpoint SRAM (+0.039 ns), where the
ECO took out hold buffers down to its margin.

Not done: a rebuild of whole fanout trees at the top, and the stricter antenna deck of the closing notes on the
ECO's GDS (the diodes and the slices' pins are unchanged, and the rerouted nets passed sign-off's antenna check).
