==================
regen-vpu releases
==================

``vpu_top`` is released as a hard macro for the chip, with its hardened slice ``vpu_slice``. Releases 1.0 to 1.2 run
the core at 140 MHz (``clk`` 7.142 ns). Release 1.0 is the first signed-off layout, release 1.1 an ECO of it at both
levels, and release 1.2 changes only the top's antenna protection. Release 1.3 is the 160 MHz grade (``clk``
6.250 ns) of the same RTL, laid out again from release 1.0's synthesized netlists. Release 1.4 adds per-slice fault injection as a functional ECO
on the routed tops of releases 1.2 and 1.3. Release 1.5 is a compact derivative with release 1.4's function at
140 MHz, laid out afresh at both levels in smaller outlines. Release 1.6 lays release 1.5 out again with spare-cell
clusters at both levels, as a base for metal-only ECOs that a chip places where it placed release 1.5. Release 1.7 is
the first such ECO, two changes of the register file made on release 1.6's routed top in Metal1 to Metal4 and Via1
to Via3 alone. Release 1.8 mends the distributor's count of a block whose first sample meets a failed verdict, and
lays out again, with release 1.7's function, release 1.6's top on its slice, pins and outline and release 1.3's
160 MHz top on its slice, pins and outline. The design
is specified in *regen-vpu specification*, and what the chip must provide in *regen-vpu integration notes*.

Each release's make targets below are those of its own commit. From release 1.8 on, ``make signoff`` lays out and
signs off releases 1.0, 1.3, 1.5, 1.6 and 1.8, and the ECO stages of releases 1.1, 1.2, 1.4 and 1.7 (``flow/eco``,
the antenna stage of ``flow/antenna``, ``flow/inject``, ``flow/metal``) stay in the tree without being run. They
run at commit ``40f507e`` (tag ``v1.7``), where ``make signoff`` rebuilds all fourteen layouts.

Releases that carry the distributor fault
=========================================

Releases 1.0 to 1.7 lose count of a block whose first sample is accepted one or two ``clk`` cycles before an
``sb_replay`` pulse, also after a core reset: the resend is taken as a new block with the operation in force at the
resend, ``STATUS.UNRELEASED`` reads one too few, and with ``RUN`` cleared the block is never taken again while a
``COEF[n]`` write goes through (design review, R29). Every top of those releases has the same distributor.

.. list-table::
   :header-rows: 1

   * - release
     - tops
     - carries the fault
     - handed out from release 1.8 on
   * - 1.0 to 1.2
     - ``vpu_top``, ``vpu_top_eco``, ``vpu_top_eco2`` (140 MHz)
     - yes
     - no
   * - 1.3
     - ``vpu_top_160`` (160 MHz)
     - yes
     - no
   * - 1.4
     - ``vpu_top_inject``, ``vpu_top_160_inject``
     - yes
     - no
   * - 1.5 to 1.7
     - ``vpu_top_compact``, ``vpu_top_spare``, ``vpu_top_metal``
     - yes
     - no
   * - 1.8
     - ``vpu_top_spare2`` (140 MHz), ``vpu_top_160_mended`` (160 MHz)
     - no
     - yes

Chip integration takes release 1.8 alone, at 140 MHz in the compact outline with spare cells or at 160 MHz in the
full outline. The full-size 140 MHz tops of releases 1.0 to 1.2 and 1.4 have no mended successor in their outline,
because release 1.5 took their place with the same function. A chip that keeps an earlier release avoids the fault in
its sample buffer as the integration notes describe, at 271 cycles per block.

Release 1.0
===========

Release 1.0 is commit ``cf16bb7`` (tag ``v1.0``). On a clean clone of it, ``make signoff`` (run ``release_1``) gave
**SIGNOFF PASS** for ``vpu_slice`` and for ``vpu_top`` with every figure within the record of
`runs/signoff.csv <../runs/signoff.csv>`__ and the outline goals of the RTL freeze judged, the scan shift simulation passed
on all nine chains and every own check passed; ``signoff run --release`` then passed at both levels. The table below
gives release 1.0's figures, from ``release_1``, whose record is `Release 1.0 <../runs/release_1.rst>`__; they equal
those of the closure run ``signoff_3`` (`Closure at RTL freeze <../runs/closure_1.rst>`__). The RTL is frozen (see *regen-vpu
specification*, section RTL freeze). ``make handoff`` builds the bundle for chip integration from release 1.2's layout (see
`regen-vpu integration notes <integration.rst>`__).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - slice
     - top
     - from
   * - setup, slow corner, 5% OCV, 215 ps uncertainty
     - 7.142 ns, slack >= 0
     - +0.806 ns
     - +0.925 ns
     - sign-off
   * - hold, fast corner, 50 ps uncertainty
     - slack >= 0
     - +0.070 ns
     - +0.102 ns
     - sign-off
   * - flat timing, top with four slices
     - slack >= 0
     -
     - setup +0.759 ns, hold +0.070 ns; hold into ``op_*`` >= +0.268, ``vd_*`` >= +0.373 ns
     - ``make own-checks``
   * - slice clock pins lead the top's registers by the slice's insertion delay
     - within 0.15 ns
     -
     - -0.090 to +0.003 ns
     - ``make own-checks``
   * - outline (goal at RTL freeze)
     - 1,157,100 µm²; 5,662,500 µm²
     - 1,075.68 µm square
     - 2,232.48 x 2,536.38 µm
     - sign-off ``goals``
   * - block interval, sustained workload
     - <= 263 cycles
     -
     - 263
     - bench ``+test=workload``
   * - port budgets (sample buffer 4.643 ns, result stream 3.2 ns, AXI and faults 5.714 ns)
     - as locked
     - 60% of the period
     - met
     - sign-off ``sdc``, ``slack``
   * - static IR drop per rail, straps fed along their length
     - 1.5% per level, 3% together
     - 0.083%
     - 0.267% (sum 0.342%)
     - sign-off ``ir``, ``make own-checks``
   * - static IR drop, top's straps fed at their ends only
     - 1.5%
     -
     - VDD 0.556%, VSS 0.585%
     - ``make top-ir-ends``
   * - hold buffers
     - < 10% of cell area
     - 4.14%
     - 0.77%
     - ``make own-checks``
   * - each corner's timing view in corner order (fast < typical < slow clock-to-output)
     - every table point
     - pass (run ``signoff_4``)
     -
     - ``make check-views``
   * - instances outside the approved list
     - 0
     - 0
     - 0
     - ``scripts/check_approved.py`` on every netlist and DEF
   * - starting utilization of the slice
     - 52%
     - 52.24%
     -
     - ``make own-checks``
   * - plain channels between slices
     - <= 40 µm
     -
     - 39.84 µm
     - ``make own-checks``
   * - DRC (kit deck with extra rules), LVS
     - clean
     - clean
     - clean
     - sign-off
   * - equivalence of the final netlist
     - proved
     - proved (482 of 7,817 points of the RTL check by random cycles)
     - proved
     - sign-off ``equiv``, ``rtl``
   * - control outputs known after reset, four-state
     - none unknown
     -
     - pass
     - ``make reset-x``
   * - internal rules bound into the RTL
     - no assertion fires
     - 12 of 12 runs pass
     -
     - ``make bench-rules``
   * - scan chains, shift simulation
     - every chain
     - 4 chains, 560 to 561 flops
     - 4 chains of 3,292 to 3,297, 1 of 168
     - ``make slice-scan-shift top-scan-shift``
   * - coverage, mutants
     - 90%; 85% and 70%
     - 100%; 100% and 90%
     - 99.8% lines; 100% and 95%
     - sign-off
   * - size
     - about 18,500 a slice, 11,000 at the top, 85,000 in all
     - 17,730 synthesized, 22,697 placed
     - 9,819 synthesized, 14,997 placed
     - sign-off ``size``, ``placement``
   * - SRAMs
     - 18
     - 4
     - 2
     -
   * - antenna diodes
     - from the checks
     -
     - 1,165
     -
   * - power, sustained workload, typical corner
     -
     - 43.1 mW
     - 206.1 mW with the slices
     - sign-off ``power``

The whole block has 80,739 synthesized instances with 18 SRAMs, and 105,785 placed in release 1.0 and 97,532 in
release 1.1. Synthesis met the estimate of 85,000; the layout adds repair and hold buffers, tie cells, clock trees
and antenna diodes, and section Size of *regen-vpu specification* gives the counts of both releases by level and unit.

``make slice-place`` and ``make top-place`` take a level through placement, and ``make signoff`` takes both to GDS and
judges them by ``signoff/vpu_slice.toml`` and ``signoff/vpu_top.toml``. ``make top-ir-ends`` gives the top's drop fed
at the strap ends, ``make top-crossing-slack`` the slack between its two clocks, and ``make top-sdc-readback`` reads
each corner's standalone SDC back against sign-off.

Release 1.1
===========

Release 1.1 is commit ``92335f4`` (tag ``v1.1``), an ECO of release 1.0's routed layouts at both levels that takes
out hold buffers, repair buffers and tie cells that the layouts' own parasitics show are not needed, makes cells
smaller where setup allows, and rebuilds the repair's fanout trees with fewer cells (see
`ECO of release 1.1 <../runs/eco_1.rst>`__ and `ECO of release 1.1, second form <../runs/eco_2.rst>`__). The RTL, the 1.0 flow and its settings are
unchanged, and make still rebuilds the released DEFs to their checksums (slice sha256 ``247a4538``, top ``56747aab``).
On a clean clone of it (run ``release_3``, record `Release 1.1, with the rebuilt fanout trees <../runs/release_3.rst>`__), ``make signoff`` rebuilt
both releases, gave **SIGNOFF PASS** again for release 1.0 at both levels and **SIGNOFF OPEN** for the ECO at both
levels, with every figure within the record of `runs/signoff.csv <../runs/signoff.csv>`__; the scan shift simulation passed
on every chain of both releases and every own check passed on both. ``signoff run --release`` fails on the ECO
configurations, because four goals are open (run again in ``signoff_4``, below). The figures of
release 1.1 below come from ``release_3``; the earlier candidate, commit ``6482912`` (run ``release_2``), had the ECO
without the rebuilt trees.

.. list-table::
   :header-rows: 1

   * - release 1.1 goal
     - release 1.0
     - goal
     - release 1.1
     - state
   * - slice placed cells
     - 22,697
     - at most 21,000
     - 20,806
     - met
   * - slice cell area
     - 343,863 µm²
     - at most 333,000
     - 328,782 µm²
     - met
   * - slice power, workload, typical
     - 43.11 mW
     - at most 42.4
     - 42.90 mW (best 42.75, ``eco_1``)
     - **open** (pending)
   * - top placed cells
     - 14,997
     - at most 14,000
     - 14,308
     - **open** (pending)
   * - top cell area
     - 382,347 µm²
     - at most 374,000
     - 378,656 µm² (best 377,598, ``eco_1``)
     - **open** (pending)
   * - top power with the four slices
     - 206.08 mW
     - at most 203.0
     - 205.27 mW (best 204.5, ``eco_1``)
     - **open** (pending)
   * - setup, slice and top
     - +0.806, +0.925 ns
     - at least +0.25
     - +0.532, +0.538 ns
     - met
   * - hold, slice and top
     - +0.070, +0.102 ns
     - at least +0.030
     - +0.037, +0.069 ns
     - met
   * - whole block, placed instances (size table)
     - 105,785
     - at most 98,000
     - 97,532
     - met
   * - flat timing, top with four slices
     - setup +0.759, hold +0.070 ns
     - at least +0.25, +0.030
     - setup +0.531, hold +0.038 ns
     - met

The ECO sign-off runs are therefore SIGNOFF OPEN, not signed off: the slice's power and the top's cell count, area
and power goals are pending rows in `signoff/pending <../signoff/pending>`__, with their best figures and causes, and the
top's ``levels`` check stays open while the slice's run is open. Every other check passed at both levels, the
``[frozen]`` check of ports, pins, pin order, outline, logic and clock tree included. The slice's power goal was missed
in four ECO runs and the top's goals in three: the ECO keeps the SRAMs, registers and clock tree, which take 35.9 of
the slice's 42.9 mW; most of the top's remaining trees keep their cells because their rebuilt root nets break the
slew or capacitance shares. The rebuilt trees bring the whole block under 98,000 instances at a cost of 2% more
wire in the slice, 0.15 mW a slice and 1,058 µm² at the top against the ECO without them, so release 1.1 trades the
best power and top area of ``eco_1`` for the instance count.

After the release, commit ``2512b5f`` adds an own check that each corner's timing view carries its own corner's
clock-to-output (``make check-views``, in the own checks of both releases and in CI; a view written with several
corners loaded would give the top hold with slow delays). On a clean clone of it, ``make signoff`` (run ``signoff_4``,
record `Whole sign-off with the timing-view check <../runs/signoff_4.rst>`__) rebuilt the same four DEFs, gave the same verdicts and figures as
``release_3``, and passed every own check, the new one on the slice's views of both releases and on the hand-off
views; ``signoff run --release`` on the ECO configurations then failed on the open goals (and, at the top, ``levels``),
with every other item passed. Later commits change comments and documents only.

``make slice-eco`` and ``make top-eco`` run the ECO of a level on its released routed layout (``flow/eco/``), with its
database, DEF, netlist and GDS in ``build/LEVEL/eco/``, and ``signoff/vpu_slice_eco.toml`` and
``signoff/vpu_top_eco.toml`` judge them.

Release 1.2
===========

Release 1.2 is commit ``d840107`` (tag ``v1.2``). It keeps release 1.1's slice and changes only the top's antenna
protection, on release 1.1's routed top (run record `Antenna stage of release 1.2 <../runs/antenna_1.rst>`__). Every signal pin of
the slice's abstract and of the hand-off LEF carries antenna figures worked out from the routed layout by
``scripts/lef_antenna.py``, equal on every pin to those that the layout tool's abstract writer already gave. The 1,164
diodes that release 1.0 put beside the slices' pins are gone, and 23 diodes stand where the stricter antenna deck on
the merged GDS or sign-off's own check found a net over the limit once they were out. Sign-off's antenna check,
with the slices' figures, and the stricter deck (``make check-antenna-deck``) find nothing on the result. On a clean
clone (run ``release_4``, record `Release 1.2 from a clean clone <../runs/release_4.rst>`__) of ``c3c0eeb``, fast-forwarded to the release
commit, which changes only the hand-off rules, ``make signoff`` rebuilt all five released DEFs to their checksums
(release 1.2's top ``898757f9``), gave **SIGNOFF PASS** again for release 1.0 at both levels, and **SIGNOFF OPEN** for
releases 1.1 and 1.2, each on its pending goals alone, with every figure within the record of
`runs/signoff.csv <../runs/signoff.csv>`__. The scan shift simulation passed on every chain and the own checks of all three
releases passed, the stricter deck with them. ``make handoff`` builds the bundle from release 1.2, and its standalone
SDC files read back within 0.4 ps of sign-off. ``signoff run --release`` on release 1.2 fails on ``levels`` and the power
goal and passes every other item, DRC, LVS and antenna included. The figures below come from ``release_4``. The
slice is release 1.1's, so the slice's figures are release 1.1's (setup +0.532 ns, hold +0.037 ns at the 7.142 ns
clock).

.. list-table::
   :header-rows: 1

   * - release 1.2 goal (the top)
     - release 1.1
     - goal
     - release 1.2
     - state
   * - placed cells
     - 14,308
     - at most 14,000
     - 13,167
     - met
   * - cell area
     - 378,656 µm²
     - at most 374,000
     - 372,446 µm²
     - met
   * - power with the four slices, workload, typical
     - 205.27 mW
     - at most 203.0
     - 205.26 mW
     - **open** (pending)
   * - setup, hold
     - +0.538, +0.069 ns
     - at least +0.25, +0.030
     - +0.538, +0.069 ns
     - met
   * - whole block, placed instances (size table)
     - 97,532
     - at most 98,000
     - 96,391
     - met
   * - flat timing, top with four slices
     - setup +0.531, hold +0.038 ns
     - at least +0.25, +0.030
     - setup +0.531, hold +0.038 ns
     - met
   * - antenna diodes at the top
     - 1,165
     - from the checks
     - 24 (23 new, 1 of the router's)
     -
   * - sign-off antenna check with the slices' figures; stricter deck on the merged GDS
     - pass; no marker
     - nothing; ratio up to 220
     - pass; no marker
     - met
   * - outline, port budgets, block interval, static IR drop, hold buffers, DRC (kit deck with extra rules) and LVS
     - met
     - as release 1.0
     - outline equal (frozen check), 263 cycles, the others met
     - met

The top's power goal is missed by 2.3 mW: the diodes saved 0.01 mW, and the ECO of release 1.1 found no more
within its permitted changes. Its ``levels`` item stays open while release 1.1's slice run is open on its own power
goal. Both are pending rows in `signoff/pending <../signoff/pending>`__, so the top of release 1.2 is SIGNOFF OPEN, not
signed off.

``make slice-antenna-views`` writes release 1.1's slice views with the antenna abstract, and ``make top-eco2`` runs
the top's antenna stage (``flow/antenna/``) in ``build/vpu_top/eco2/``, judged by ``signoff/vpu_top_eco2.toml``.
``make check-antenna-deck`` runs the stricter antenna deck on a merged GDS, and ``make antenna-pin-case`` the small
case of what each antenna check reads at a block's pin. ``make handoff`` builds the bundle from release 1.2's layout
and its sign-off run in ``build/vpu_top/handoff/``, with its manifest and checksums. The ``TOP_HANDOFF_*`` variables
point it at another layout and folder (see ``flow/vpu_top/rules.mk``). ``make lef-compare`` compares the abstracts of
releases 1.1 and 1.2 with release 1.0's, shapes and antenna figures apart, and ``make size-table`` counts the
instances of all three.

Release 1.3
===========

Release 1.3 is the 160 MHz grade of the block, with ``clk`` at 6.250 ns and ``axi_clk`` at 12.500 ns. It is laid out
again from release 1.0's synthesized netlists, and it keeps release 1.0's outlines, pins, macro positions and power
grids, so the chip can take it in place of the 140 MHz views (see *regen-vpu specification*, section 160 MHz grade).
Each SRAM of the slice is clocked ahead of the registers that capture its outputs, and every sample-buffer port lands
in or leaves from a flop beside its pin. Its sign-off configurations are ``signoff/vpu_slice_160.toml`` and
``signoff/vpu_top_160.toml``, and its layouts are built in ``build/vpu_slice_160/`` and ``build/vpu_top_160/``, beside
those of releases 1.0 to 1.2.

Release 1.3 is commit ``8a4fb21`` (tag ``v1.3``). The grade was laid out and judged first on the working build (run
``grade_1``, record `Layout of the 160 MHz grade <../runs/grade_1.rst>`__). On a clean clone of the release commit
(run ``release_5``, record `Release 1.3 from a clean clone <../runs/release_5.rst>`__), ``make signoff`` rebuilt the
five released DEFs of releases 1.0 to 1.2 to their checksums with their verdicts, laid out the grade to the same DEFs
as the working build (slice ``c2715528``, top ``3e95d7b3``), and gave **SIGNOFF PASS** for ``vpu_slice_160`` and
``vpu_top_160`` with every figure within the record, and ``signoff run --release`` passed at both levels. The
figures below come from ``release_5`` and equal those of ``grade_1``, except the SRAM lead, which ``make
check-sram-lead`` measured later on the same slice with the parasitics of its sign-off run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0 at 140 MHz
     - release 1.3
     - from
   * - setup, slice and top, slow corner, 5% OCV, 215 ps uncertainty
     - 6.250 ns, slack >= 0
     - +0.806, +0.925 ns at 7.142 ns
     - +0.362, +0.253 ns
     - sign-off
   * - hold, slice and top, fast corner, 50 ps uncertainty
     - slack >= 0
     - +0.070, +0.102 ns
     - +0.084, +0.102 ns
     - sign-off
   * - flat timing, top with four slices
     - slack >= 0
     - setup +0.759 ns, hold +0.070 ns
     - setup +0.296 ns, hold +0.082 ns (+0.305 ns at the slow corner)
     - ``make own-checks-160``
   * - ``scan_en`` in the capture cycle, to the scan flops and to the SRAM enables
     - slack >= 0
     -
     - +0.802 ns, +0.639 ns
     - ``make check-flat-capture``
   * - SRAM clock lead at every SRAM clock pin
     - slow 0.20 to 0.40 ns, fast 0.05 to 0.20 ns
     -
     - 0.293 to 0.351 ns slow, 0.117 to 0.152 ns fast
     - ``make check-sram-lead``, sign-off's parasitics
   * - sample-buffer flops beside their pins, port buffer only between
     - within 50 µm
     -
     - 43.3 µm at most; each output through its port buffer alone
     - ``make check-port-flops``
   * - slice clock pins lead the top's registers by the slice's insertion delay
     - within 0.15 ns
     - -0.090 to +0.003 ns
     - -0.066 to +0.014 ns
     - ``make own-checks-160``
   * - port budgets (sample buffer 4.643 ns, result stream 3.2 ns, AXI and faults 5.714 ns, test and reset 2.5 ns)
     - as locked
     - met
     - met
     - sign-off ``sdc``, ``slack``
   * - outline, ports, pins and pin order of release 1.0
     - equal
     -
     - equal (frozen 0 changes; floorplan comparison equal at both levels); outline goals met
     - sign-off ``frozen``, ``goals``
   * - block interval, sustained workload
     - <= 263 cycles
     - 263
     - 263
     - bench ``+test=workload``
   * - static IR drop per rail, slice and top
     - 1.5% per level, 3% together
     - 0.083%, 0.267%
     - 0.120%, 0.275% (VSS)
     - sign-off ``ir``, ``make own-checks-160``
   * - hold buffers, slice and top
     - < 10% of cell area
     - 4.14%, 0.77%
     - 2.85%, 0.74%
     - ``make own-checks-160``
   * - placed instances, slice, top and whole block
     -
     - 22,697, 14,997, 105,785
     - 23,170, 14,008, 106,688
     - sign-off ``placement``, ``make size-table``
   * - sign-off antenna check with the slices' figures; stricter deck on the merged GDS
     - nothing; ratio up to 220
     -
     - pass; no marker beyond what may stand
     - sign-off ``antenna``, ``make check-antenna-deck``
   * - antenna diodes at the top
     - from the checks
     - 1,165
     - 5, all from the router's repair
     -
   * - DRC (kit deck with extra rules), LVS
     - clean
     - clean
     - clean
     - sign-off
   * - equivalence of the final netlist
     - proved
     - proved
     - proved
     - sign-off ``equiv``, ``rtl``
   * - scan chains, shift simulation
     - every chain
     - 4 chains, 560 to 561 flops; 4 chains of 3,292 to 3,297, 1 of 168
     - every chain passes
     - ``make slice160-scan-shift top160-scan-shift``
   * - power, sustained workload, typical corner
     - no goal
     - 43.1 mW; 206.1 mW with the slices
     - 49.36 mW; 235.86 mW with the slices
     - sign-off ``power``

Nothing of the grade is pending, so release 1.3 is signed off at both levels.

The sample buffer's input flops get three hold buffers each between the port buffer and the flop, as in release
1.0, because an input's minimum delay counts from the mean clock arrival at which those flops also clock. Sign-off
times them, and the check counts them for the inputs. Clocking those flops early would spare the buffers, and was
not tried. The SRAM lead was first measured with the platform's nominal extraction (0.286 to 0.342 ns slow, 0.118 to
0.147 ns fast). It is now timed with the sign-off run's parasitics of each corner, which carry 1.12 and 0.88 of the
nominal capacitance.

``make slice160-<stage>`` and ``make top160-<stage>`` run the grade's layout stage by stage (``floorplan``,
``place``, ``cts``, ``route``, ``final``, ``gds``, and the slice's ``abstract``). ``make own-checks-160`` runs the own
checks of release 1.2 with release 1.0's floorplan (``make check-floorplan-160``), the SRAM clock lead (``make
check-sram-lead``), the sample buffer's port flops (``make check-port-flops``) and ``scan_en`` in the capture cycle
(``make check-flat-capture``). ``make slice160-scan-shift top160-scan-shift`` simulates the scan shift of the routed
netlists, ``make handoff-160`` builds the bundle in ``build/vpu_top_160/handoff/``, and ``make top160-sdc-readback``
reads its standalone SDC back against the grade's sign-off. CI takes the grade's slice through global placement with
its checks and the early sign-off run, routes it for its views, and places the grade's top on them for the early run
of its constraints. The routing of the top, the whole sign-off runs, flat timing, the SRAM lead, the scan shift and
the hand-off are left to ``make signoff``.

Release 1.4
===========

Release 1.4 adds the field ``INJECT.SKIP`` (bits [27:24]), which leaves chosen slices out of the fault injection, so
that the checker can be tested for latent faults (*regen-vpu specification*, section Per-slice injection (functional
ECO)). It comes after the 140 MHz views were handed off, so releases 1.0 to 1.3 stay frozen and rebuild to their
checksums: the RTL, model and testbench change is the patch series in ``eco/``, applied to a copy under ``build/``,
and ``flow/inject`` carries the resynthesized change into release 1.2's routed top (140 MHz, ``vpu_top_inject``) and
release 1.3's (160 MHz, ``vpu_top_160_inject``). The slices are those of each release. The ECO was developed on the
working build (record `Per-slice injection: the ECO on the routed tops <../runs/inject_1.rst>`__) and released from
a clean clone (record `Release 1.4 from a clean clone <../runs/release_6.rst>`__).

Release 1.4 is commit ``4732c6b`` (tag ``v1.4``). On a clean clone (run ``release_6``), ``make signoff`` rebuilt the
seven DEFs of releases 1.0 to 1.3 to their checksums with their verdicts and built both patched tops as on the working
build (``dbe2e601`` at 140 MHz, ``9bb6f3a5`` at 160 MHz). ``vpu_top_160_inject`` gave **SIGNOFF PASS** and passed
``signoff run --release``. ``vpu_top_inject`` passed every item but ``levels`` (see below). Both tops passed their
release's own checks and the scan shift with the 9 new flops.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 140 MHz (release 1.2)
     - 160 MHz (release 1.3)
     - from
   * - existing cells moved
     - 0
     - 0
     - 0
     - sign-off ``frozen`` and ``goals``
   * - cells added
     - at most 200
     - 78
     - 82
     - sign-off ``goals``
   * - nets rerouted
     - at most 500
     - 208
     - 228
     - sign-off ``goals``
   * - cells removed
     - the swept gates only, listed
     - 14
     - 14
     - sign-off ``frozen`` with its exceptions
   * - equivalence with the resynthesized patched netlist, and with the patched RTL
     - proved
     - proved
     - proved
     - sign-off ``equiv`` and ``rtl``
   * - setup, hold at the top
     - slack >= 0
     - +0.538, +0.069 ns (release 1.2: the same)
     - +0.252, +0.102 ns (release 1.3: +0.253, +0.102)
     - sign-off ``slack``
   * - flat timing with the four slices, func: setup; hold fast, slow
     - slack >= 0
     - +0.531; +0.038, +0.166 ns
     - +0.296; +0.081, +0.306 ns
     - ``make own-checks-inject``, ``own-checks-inject-160``
   * - ``scan_en`` in capture: scan flops, SRAM enables
     - slack >= 0
     - +0.670, +0.854 ns
     - +0.800, +0.638 ns
     - ``make check-flat-capture`` in the own checks
   * - scan shift, every chain with the new flops
     - every chain
     - 5 chains pass (3,304 and 169 flops on chains 2 and 4)
     - 5 chains pass (the same lengths)
     - ``make top-scan-shift-inject``, ``top160-scan-shift-inject``
   * - hold buffers, slice and top
     - < 10% of cell area
     - 2.73%, 0.49%
     - 2.85%, 0.74%
     - ``make check-hold-share``
   * - IR drop at the top, VDD and VSS
     - 1.5% per level
     - 0.241%, 0.265%
     - 0.272%, 0.276%
     - sign-off ``ir``
   * - sample-buffer flops beside their pins
     - within 50 µm
     -
     - 43.3 µm
     - ``make check-port-flops``
   * - antenna: sign-off's check, the stricter deck on the merged GDS
     - clean
     - clean, 0 markers
     - clean, 0 markers
     - sign-off ``antenna``, ``make check-antenna-deck``
   * - DRC (kit deck with extra rules), LVS
     - clean
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - power with the slices, workload, typical
     - no goal
     - 205.34 mW (release 1.2: 205.26 mW)
     - 235.96 mW (release 1.3: 235.86 mW)
     - sign-off ``power``

``vpu_top_160_inject`` has nothing pending. ``vpu_top_inject`` is open on its ``levels`` item alone, because it keeps
release 1.2's slices, those of release 1.1, whose run stays open on its power goal (row
``vpu_top_inject:levels:vpu_slice`` in ``signoff/pending``).

``make eco-src`` applies the patch series to a copy in ``build/eco/src``, ``make inject-synth`` synthesizes the
patched top, and ``make inject-gds`` and ``make inject_160-gds`` run the ECO stage (``patch``, ``edit``, ``repair``,
``route``, ``final``, ``gds``, each also as ``inject-<step>``) on release 1.2's and release 1.3's routed tops, in
``build/vpu_top/inject/`` and ``build/vpu_top_160/inject/``. ``signoff/vpu_top_inject.toml`` and
``signoff/vpu_top_160_inject.toml`` judge them. ``make own-checks-inject``, ``make own-checks-inject-160``, ``make
top-scan-shift-inject top160-scan-shift-inject`` and ``make handoff-inject handoff-160-inject`` run the own checks,
the scan shift and the hand-off bundles of both tops. CI runs the patched testbench at both clocks.

Known weaknesses of release 1.4:

- The patch finds the changed registers and the nets it may reuse by simulating both netlists on 1,024 random values
  and by the registers behind each cone. Random values alone missed the ``INJECT`` read behind its full decode, which
  the second rule caught. The equivalence checks prove the result, and nothing else does.
- The clock trees had almost every leaf at the fanout limit of 8, so most new flops hang on two new leaf buffers on
  the register trees. The frozen check lists them among its exceptions with the new flops.
- The sign-off command's mutant draw is its own. On the patched top one drawn mutant fell on a register that the
  patch changes (``u_port2.op_inject_a`` stuck at 1, caught), and none on ``skip_q``, ``block_skip_q`` or the gating
  term itself. The patched testbench's runs of single-slice injection and of ``SKIP`` = 0xF check those directly.

Release 1.5
===========

Release 1.5 is the block in smaller squares, for chips with less room for the vector unit (*regen-vpu
specification*, section Compact derivative). It carries release 1.4's function, per-slice injection included, at
140 MHz, and stands on its own two levels, ``vpu_slice_compact`` and ``vpu_top_compact``, so the 140 MHz line has a
signed-off release with the newest function that inherits no open goal. The slice is laid out from release 1.0's
synthesized netlist and the top from release 1.4's patched netlist, by the released scripts with the outline and
macro arrangement as settings, in ``build/vpu_slice_compact/`` and ``build/vpu_top_compact/``. Releases 1.0 to 1.4
keep their outlines and rebuild to their checksums. The derivative starts at 65.5% utilization by design, against
the specification's 52% that releases 1.0 to 1.4 keep, and its floorplan check holds it to its own figure (design
review, R18). The slice is 20% smaller in area than release 1.0's and the top 16% smaller.

Release 1.5 is commit ``3026996`` (tag ``v1.5``). The layout was developed and judged on the working build (record
`Compact derivative: floorplan and layout <../runs/compact_1.rst>`__) and released from a clean clone of the release
commit itself, where ``make signoff`` rebuilt the nine DEFs of releases 1.0 to 1.4 to their checksums and the
derivative's two to the working build's, slice ``61bb2fff`` and top ``dd57d712`` (run ``release_7``, record `Release
1.5 from a clean clone <../runs/release_7.rst>`__). CI was rehearsed on a clean clone of ``3026996`` (50 passed, 0
failed). The slice keeps release 1.0's stacked macro arrangement: the checkpoint banks side by
side across the middle gave 5% more wire, an overflowing gcell edge and lane A's checkpoint nets 76% longer at
placement. The top needed an antenna stage after routing, where sign-off's check in OpenROAD found two slice inputs
over the ratio that the router's own check passed; it placed 2 diodes. Release 1.4's slices in the table below are
release 1.1's.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - release 1.4, 140 MHz
     - release 1.5
     - from
   * - slice die area
     - at most 925,000 µm²
     - 1,157,088 µm² (1,075.68 µm square)
     - the same as release 1.0
     - 924,367 µm² (961.44 µm square)
     - sign-off ``goals``
   * - top die area
     - at most 4,750,000 µm²
     - 5,662,428 µm² (2,232.48 × 2,536.38 µm)
     - the same as release 1.0
     - 4,726,875 µm² (2,004.00 × 2,358.72 µm)
     - sign-off ``goals``
   * - starting utilization of the slice, planned and at global placement
     - the derivative's own, 64 to 70% at global placement
     - 52%, 55.2%
     - 52%
     - 65.5%, 69.3%
     - ``make slice-compact-checks``
   * - routed utilization of the slice
     - none
     - 56.5%
     - 55.2%
     - 70.6%
     - sign-off ``placement``
   * - channel between the slice columns
     - at most 40 µm
     - 39.84 µm
     - 39.84 µm
     - 39.84 µm
     - ``make check-channels``
   * - setup, slice and top
     - slack >= 0
     - +0.806, +0.925 ns
     - +0.532, +0.538 ns
     - +0.857, +1.132 ns
     - sign-off ``slack``
   * - hold, slice and top
     - slack >= 0
     - +0.070, +0.102 ns
     - +0.037, +0.069 ns
     - +0.096, +0.095 ns
     - sign-off ``slack``
   * - flat timing with the four slices, func: setup; hold fast
     - slack >= 0
     - +0.759; +0.070 ns
     - +0.531; +0.038 ns
     - +0.857; +0.074 ns
     - ``make own-checks-compact``
   * - ``scan_en`` in capture: scan flops, SRAM enables
     - slack >= 0
     -
     - +0.670, +0.854 ns
     - +1.281, +1.163 ns
     - ``make check-flat-capture``
   * - scan shift through every chain
     - every chain
     - passed
     - passed
     - 4 slice chains, 5 top chains (13,359 flops) passed
     - ``make slice-compact-scan-shift top-compact-scan-shift``
   * - hold buffers, slice and top
     - < 10% of cell area
     - 4.14%, 0.77%
     - 2.73%, 0.49%
     - 4.05%, 0.80%
     - ``make check-hold-share``
   * - static IR drop, slice and top (worse rail)
     - 1.5% per level
     - 0.083%, 0.267%
     - 0.083%, 0.265%
     - 0.111%, 0.274%
     - sign-off ``ir``, ``make check-ir-split``
   * - placed instances, whole block
     - none
     - 105,785
     - 96,455
     - 103,688
     - size table
   * - wire length, slice and top
     - none
     - 1,021,900 and 1,286,630 µm
     - 1,033,400 and 1,320,980 µm
     - 943,430 and 1,275,685 µm
     - sign-off ``routing``
   * - power with the four slices, workload, typical
     - no goal
     - 206.08 mW
     - 205.34 mW
     - 203.36 mW
     - sign-off ``power``
   * - block interval, sustained workload
     - at most 263 cycles
     - 263
     - 263
     - 263
     - sign-off ``bench``
   * - antenna: sign-off's check, the stricter deck on the merged GDS
     - clean
     - clean
     - clean, 0 markers
     - clean, 0 markers
     - sign-off ``antenna``, ``make check-antenna-deck``
   * - DRC (kit deck with extra rules), LVS, approved cells
     - clean
     - clean
     - clean
     - clean
     - sign-off ``drc``, ``lvs``; ``make check-approved``

Both configurations passed sign-off and ``signoff run --release``, and nothing is pending. ``make handoff-compact``
builds the bundle in ``build/vpu_top_compact/handoff/``, and its standalone SDC files read back within 0.4 ps of
sign-off (``make top-compact-sdc-readback``). The integration notes give the new outline and pin positions.

``make slice-compact-<stage>`` and ``make top-compact-<stage>`` run the derivative's layout stage by stage
(``floorplan``, ``place``, ``cts``, ``route``, ``final``, ``gds``, the slice's ``abstract``, and the top's ``routed``
before its antenna stage) in ``build/vpu_slice_compact/`` and ``build/vpu_top_compact/``, and
``signoff/vpu_slice_compact.toml`` and ``signoff/vpu_top_compact.toml`` judge them. ``make slice-compact-compare``
gives the figures of a placed slice for the choice of macro arrangement. ``make own-checks-compact`` runs the own
checks of release 1.4 with the derivative's floorplan check (``make check-floorplan-compact``), and ``make
slice-compact-scan-shift top-compact-scan-shift`` the scan shift of both levels. CI runs the derivative as it runs
the grade, with the derivative's floorplan check on the placed slice and its cases (release 1.0's slice must fail on
utilization), and a check of the compact top's channels, slice orientation and pin edges after placement.

Known weaknesses of release 1.5:

- The placed slice stands at 69.3% against the top of its check's range of 70%, so a change that grows the slice's
  cells by more than about 6,000 µm² before global placement fails the floorplan check until the range is argued
  again.
- The layout tool's antenna check does not see what sign-off's check in OpenROAD sees at a slice input, so the top
  relies on the antenna stage with OpenROAD's check after routing, as release 1.2 did.
- The side-by-side arrangement of the slice was judged at placement and never routed, and the spine height was set
  once at 380 µm, so a denser spine was not tried.
- The pin-edge check allows the south pins within 60 µm of the channel's centre, the window that the top's pin
  script asks for. That window is centred 0.08 µm off the channel's centre, and the outermost pin stands 0.24 µm
  inside the check's limit, so the check passes only because the pins lie on the 0.48 µm tracks.
- DRC density is unchecked, as for every release, and the stricter antenna deck is not in CI.

The derivative counted beside release 1.0, written by ``make size-table``:

.. include:: size_1_5.rst

Open and known weaknesses of releases 1.0 to 1.2
================================================

- Two mutants survive in the slice's draw, inside the bars: the ``~reset_n`` term of lane A's output-word clock-gate
  enable (the word then reloads between valid beats, which no port shows) and the ``~flush`` term of accumulator 0's
  load (slot 0 of the next block overwrites it before any read). The top's survivor, a reset term of slice 0's ready
  flag, is killed by ``make reset-x``, which the sign-off command does not run, so it still counts there. See
  `Closure at RTL freeze <../runs/closure_1.rst>`__.
- The internal rules (copy once per committed block and never before its verdict, restore before replay, one
  signature update per slot, one action per AXI write) run only in ``make bench-rules``, because the sign-off command's
  bench may not reach inside the design. Its coverage and mutants checks do not see them.
- The checkpoint copy still has exactly one cycle of slack against the verdict (E+6 against the first copy write at
  E+7); the bound rule now fails a copy that starts one cycle early.
- DRC did not check density: the block is delivered without metal fill, and density must be checked after the
  chip's fill. The IR figures assume ideal supplies at the top's TopMetal2 straps.
- The slice's hold margin at the fast corner is +37 ps in release 1.1 (lane A scratchpad SRAM inputs), where the
  ECO took hold buffers out down to its margin, and +70 ps in release 1.0. The ECO mends hold on extracted
  parasitics, one buffer before each pin, only where an end falls under +40 ps; in flat timing the worst hold is
  +38 ps.
- The ECO judges each removal on the released parasitics, with the merged net only estimated. The estimate was
  close for hold but missed setup by up to 0.4 ns on the slice, so the power recovery stops 0.45 ns short and the
  apply step repairs setup under +0.28 ns on the extracted layout. Its session reads setup with the kit's slow
  library, which is slower than sign-off's copy on some paths, so the ECO gives away less than sign-off would allow.
  The rebuilt trees are judged with the placement's estimate of their nets, read with the fastest plausible wires
  for hold. See `ECO of release 1.1 <../runs/eco_1.rst>`__ and `ECO of release 1.1, second form <../runs/eco_2.rst>`__.
- Release 1.1 misses four of its goals (slice power, the top's cells, area and power), and release 1.2 still misses
  the slice's and the top's power. The scan enable's trees and the trees at SRAM and slice outputs were not rebuilt.
- Sign-off's antenna check takes a slice pin's gate and driver as joined at the pin, so it marked three slice inputs
  that the stricter deck passed, and they got a diode each. The deck's markers are tied to a net through the marked
  cell's changed inputs, so one flop got a diode on both its data and its scan input. The stricter deck runs in
  ``make signoff`` but not in CI (9 minutes on the top).
- The release 1.0 bundle holds one standalone SDC per mode. It names one reference register for every corner, where
  sign-off picks the nearest in each corner's session, so five of its port items miss the read-back's 5 ps tolerance
  by up to 0.6 ps (see `Release 1.0 <../runs/release_1.rst>`__). The bundle now holds one file per mode and corner,
  written with sign-off's parasitics and cell library. Read back on the release 1.0 layout, ``make top-sdc-readback``
  passes with all 24 items within 0.4 ps of sign-off and every reference register equal to sign-off's
  (`vpu_top hand-off 2 <../runs/vpu_top_handoff_2.rst>`__). On the ECO layout of release 1.1, read back against its sign-off run, every file is within 0.4 ps
  of sign-off as well (``release_2``; for the layout of ``release_3``, on a build with the same DEFs).
- The release runs leave the kit's extra DRC rules out, as the sign-off command does above 10,000 cells; the whole
  runs of ``make signoff`` ran them and passed.
- The protocol models are scaled down (see *regen-vpu specification*, section Protocol models).

Release 1.8
===========

Release 1.8 mends the distributor (*regen-vpu specification*, sections Rollback and Spare base laid out again
(release 1.8)). A first sample that the top sees in the cycle of a failed verdict or in the cycle after it now
counts its block as started, with the operation of its handshake, so the sample buffer's resend is a replay. The RTL
and bench changes are the series in ``eco/distributor/``, applied after those of releases 1.4 and 1.7, so the
function is otherwise release 1.7's (``INFO`` 0x0000_0012). The transaction-level model runs one block at a time and
needs no change. The mend needs a new register and new next-state terms
in front of eight more, beyond a metal-only change of release 1.7, so both grades are laid out again from the mended
netlist: ``vpu_top_spare2`` at 140 MHz on release 1.6's spare slice, pins, outline and cluster regions, and
``vpu_top_160_mended`` at 160 MHz on release 1.3's slice, pins and outline. Each is judged against the final DEF of
the top that it replaces (ports, pins, pin order, outline).

Release 1.8 is commit ``d15c5d9`` (tag ``v1.8``), whose build files are those of ``6443223`` with the sign-off rows
of both tops recorded in ``runs/signoff.csv``. Both tops were laid out and judged on the working build (record
`Release 1.8: the mended distributor laid out again in both grades <../runs/mended_1.rst>`__), where each gave SIGNOFF
PASS and ``signoff run --release`` PASS with nothing pending, and their own checks passed. Scan shift, SDC read-back
and LEF comparison passed there for the compact top and in the clean clone of ``310d750`` for the 160 MHz top. No whole ``make signoff`` from a clean checkout of release 1.8 has run to its end (record `Release
1.8 from clean clones <../runs/release_11.rst>`__). A clean clone of ``310d750`` rebuilt releases 1.0, 1.3 and 1.5
and the 160 MHz top to the same DEFs (``fd50ab2b`` for the new top) with SIGNOFF PASS, and failed only the grade's
own checks, on a slice abstract that the ECO stage of release 1.2 used to build; ``6443223`` mends that. A clean
clone of ``6443223`` was stopped at releases 1.3 and 1.5 to leave the machine to the release bars. CI was rehearsed
on a clean clone of ``310d750`` (67 passed, 0 failed, 23 min 20 s beside a release run) and, with release 1.8's
bench, mutants and rules moved into the background, on a clean clone of ``d59682b`` alone (67 passed, 0 failed,
14 min 25 s).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - ``vpu_top_spare2`` (140 MHz)
     - ``vpu_top_160_mended`` (160 MHz)
     - from
   * - new test ``discarded_start``, spacings 1 to 7
     - passes; fails on release 1.7's RTL
     - passes; fails at spacings 1 and 2 on release 1.7 (6 of 19 cases)
     - passes
     - sign-off ``bench``, ``make spare2-bench-base``
   * - mutants of the mended lines
     - every one killed
     - 16 of 16
     - same RTL
     - ``make spare2-mutants``
   * - sign-off mutants, all and control
     - at least 85% and 70%
     - 100% (30 of 30), 100% (20 of 20)
     - 100% (30 of 30), 100% (20 of 20)
     - sign-off ``mutants``
   * - pins, pin order, outline
     - those of the top replaced
     - release 1.6's
     - release 1.3's
     - sign-off ``frozen``, ``make lef-compare-spare2 lef-compare-160-mended``
   * - setup, hold (sign-off)
     - slack >= 0
     - +0.568, +0.090 ns
     - +0.168, +0.090 ns
     - sign-off ``slack``
   * - flat timing with the four slices: setup slow; hold fast; hold slow
     - slack >= 0
     - +0.613; +0.083; +0.281 ns
     - +0.196; +0.067; +0.303 ns
     - own checks
   * - hold buffers, slice and top
     - < 10% of cell area
     - 3.88%, 0.79%
     - 2.85%, 1.20%
     - ``make check-hold-share``
   * - static IR drop, worse rail of the top
     - 1.5%
     - 0.280%
     - 0.285%
     - sign-off ``ir``
   * - scan chains of the top
     - every chain shifts
     - 3,340 (three chains), 3,341 and 171: 13,532 flops
     - 3,294, 3,299 (three chains) and 169: 13,360 flops
     - ``make top-spare2-scan-shift top160-mended-scan-shift``
   * - power with the four slices, workload, typical
     - no goal
     - 205.38 mW
     - 236.18 mW
     - sign-off ``power``
   * - antenna (sign-off, stricter deck), DRC, LVS, approved cells
     - clean
     - clean
     - clean
     - sign-off; own checks

The figures are those of the working build's runs. The 160 MHz top's sign-off figures equal those of the clean clone of
``310d750``, and its flat timing and scan shift are that clone's.

``make spare2-src`` applies the three series and ``make spare2-synth`` synthesizes the mended RTL. ``make
top-spare2-gds`` and ``make top160-mended-gds`` lay the two tops out, and ``signoff/vpu_top_spare2.toml`` and
``signoff/vpu_top_160_mended.toml`` judge them. ``make own-checks-spare2 own-checks-160-mended``, ``top-spare2-scan-shift
top160-mended-scan-shift``, ``spare2-bench-base``, ``spare2-mutants`` and ``bench-rules-spare2`` run the release's own
checks and tests, and ``make handoff-spare2 handoff-160-mended``, ``top-spare2-sdc-readback
top160-mended-sdc-readback`` and ``lef-compare-spare2 lef-compare-160-mended`` the hand-off. ``make spare2-map``
and ``top-spare2-port-table top160-mended-port-table`` write the generated tables of the integration notes. CI
applies the series, runs the patched bench, the new test on release 1.7's RTL, the mutants and the rules on the
mended sources, and places both tops with their early sign-off runs, the spare check and the port-flop check.

Known weaknesses of release 1.8:

- Two one-line changes of the mended lines are left out of ``make spare2-mutants`` as equivalent at the pins: the
  pending flag reset to 1 (the input flops' ready copy is 0 in the first cycle after reset, so the flag is
  overwritten before it is read) and the flag set without the rollback term. Both were argued by hand, not proved.
- The new test tells the resent block's operation by its number of result beats, which separates CMAC from CMUL and
  MAGSQ; CMUL and MAGSQ are told apart only by the bench's data check.
- The grade's slice clock pins need one delay buffer each on this layout, because the tree builder balances them by
  the view's arcs from the early-clocked SRAMs. The tree script adds them only where a pin leads by more than the
  tolerance.
- The 140 MHz full-size line has no mended top in its own outline.
- DRC density is unchecked, and the stricter deck is not in CI, as in release 1.6.

Release 1.7
===========

Release 1.7 is release 1.6's top changed in the metal layers alone (*regen-vpu specification*, section Metal-only
ECO on the spare base). ``FATAL`` raises ``fault_irq`` whatever ``IRQ_EN`` holds, and ``INFO[7:4]``
(``METAL_REV``) reads 1, so ``INFO`` reads 0x0000_0012. The slice is release 1.6's spare slice. The change takes one
spare mux and one high tie of the register file's cluster ``spare_regfile_c06``, and moves five pins. No cell is
added, removed, moved or resized, and every base layer, the clock tree and Metal5, TopMetal1, TopMetal2, Via4,
TopVia1 and TopVia2 equal release 1.6's. ``vpu_top_metal`` judges it against release 1.6's final DEF.

Release 1.7 is commit ``588b745`` (tag ``v1.7``). The ECO was developed and judged on the working build (record
`Metal-only ECO on the spare base <../runs/metal_1.rst>`__), where ``vpu_top_metal`` gave SIGNOFF PASS and
``signoff run --release`` PASS with nothing pending, and released from a clean clone of the release commit itself
(run ``release_9``), where ``make signoff`` rebuilt the thirteen DEFs of releases 1.0 to 1.6 to their checksums and
the ECO's DEF to the working build's (``c272c39f``), with the same verdicts (record `Release 1.7 from a clean clone
<../runs/release_9.rst>`__). CI was rehearsed on clean clones of ``588b745`` (64 passed, 0 failed, 18 min 14 s)
and of ``5959a4a`` (64 passed, 0 failed, 16 min 58 s), both under the load of the release run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.6
     - release 1.7
     - from
   * - cells added, removed, moved, resized
     - 0 each
     - 
     - 0, 0, 0, 0
     - sign-off ``frozen``, ``goals``
   * - nets rerouted
     - at most 60
     - 
     - 6
     - sign-off ``frozen``
   * - base layers, clock tree, held layers
     - unchanged
     - 
     - 0 changes
     - sign-off ``frozen``
   * - spares used
     - the register file's three clusters; a buffer and an inverter left free
     - 
     - 1 mux, 1 high tie (``spare_regfile_c06``)
     - ``make check-spares-metal``
   * - masks changed
     - none of the held or base layers
     - 
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
     - ``make changed-masks``
   * - setup, hold (sign-off)
     - slack >= 0
     - +1.096, +0.080 ns
     - +1.096, +0.080 ns
     - sign-off ``slack``
   * - flat timing with the four slices: setup slow; hold fast; hold slow
     - slack >= 0
     - +0.811; +0.073; +0.286 ns
     - +0.811; +0.073; +0.286 ns
     - ``make own-checks-metal``
   * - ``fault_irq`` and ``axi_rdata[4]``: setup slow; hold fast
     - setup > 1 ns, hold >= 0
     - +5.285, +4.410; +0.313, +0.315 ns
     - +5.283, +4.376; +0.314, +0.316 ns
     - ``make metal-routed-timing``
   * - power with the four slices, workload, typical
     - no goal
     - 205.37 mW
     - 205.37 mW
     - sign-off ``power``
   * - static IR drop, worse rail; hold buffers
     - 1.5%; < 10%
     - 0.274%; 1.04%
     - 0.274%; 1.04%
     - sign-off ``ir``; ``make check-hold-share``
   * - scan chains
     - release 1.6's
     - 13,531 flops
     - 13,531 flops, description equal
     - ``make metal-scan-shift chains-compare-metal``
   * - antenna (sign-off, stricter deck), DRC, LVS, approved cells
     - clean
     - clean
     - clean
     - sign-off; ``make own-checks-metal``

The figures are those of ``release_9``, equal to run ``metal_1`` on the working build. The new tests and their failing run on release 1.6's RTL are in the record `Tests of the metal
revision <../runs/metal_tests.rst>`__.

``make metal-src`` applies the series of ``eco/metal/`` after release 1.4's, and ``make metal-synth`` synthesizes
the patched RTL. ``make metal-plan``, ``metal-edit``, ``metal-judge``, ``metal-route``, ``metal-final`` and
``metal-gds`` run the ECO from release 1.6's routed top into ``build/vpu_top_metal/``, with its settings in
``flow/metal/settings.mk``. ``signoff/vpu_top_metal.toml`` judges it. ``make own-checks-metal``,
``metal-routed-timing``, ``check-spares-metal``, ``metal-scan-shift``, ``metal-bench-base`` and ``metal-mutants``
run the release's own checks and tests, ``make handoff-metal`` (bundle in ``build/vpu_top_metal/handoff/``),
``top-metal-sdc-readback``, ``lef-compare-metal``, ``chains-compare-metal`` and ``changed-masks`` the hand-off,
and ``make metal-docs`` writes the generated tables of the integration notes. CI applies the series, runs the
patched bench through the sign-off command, runs ``make metal-bench-base``, and runs the spare check's edit-log
cases, the changed-mask cases and the edit log table's case. It leaves the ECO's layout, its sign-off run, the
own checks, the scan shift, the hand-off and ``make metal-mutants`` to ``make signoff``.

Known weaknesses of release 1.7:

- The spare base ties no spare input high, so the high tie that the ``fault_irq`` change takes goes from 1 to 2
  loads instead of falling, unlike the rule for ties in the specification. It stays far under the limit of 8.
- A branch that would need a held layer stops the ECO flow at the cut or the splice. The plan does not then look
  for another tap.
- The plan screens candidates on random patterns and checks the one it takes over every value of its cone's
  inputs, which it can do for cones of up to 26 inputs. A larger cone would stop the plan.
- The scratch routing session fixes the other wiring within 20 µm of the new pins only, and leaves a touched net's
  own old wiring out, so a branch may run over its own net.
- DRC density is unchecked, and the stricter deck is not in CI, as in release 1.6.

Release 1.6
===========

Release 1.6 is the compact derivative with spare cells, so that a fix of a few gates found after the masks are made
can be made in the metal and via layers alone (*regen-vpu specification*, section Spare cells). Its levels,
``vpu_slice_spare`` and ``vpu_top_spare``, take release 1.5's netlists, benches, outlines, pins, macro places and
grid, and the compact flow with its spare setting on lays them out in ``build/vpu_slice_spare/`` and
``build/vpu_top_spare/``. Each slice has 37 clusters and the top 24, one for every 600 placed cells of release 1.5,
shared out among the regions by their cells, and each cluster sits beside its region's registers. With the setting
off, the compact flow rebuilds release 1.5's DEFs (``61bb2fff`` and ``dd57d712``). A cluster holds 15 cells.

Release 1.6 is commit ``1d80751`` (tag ``v1.6``). The layout was developed and judged on the working build (record `Spare base <../runs/spare_1.rst>`__), where both levels gave SIGNOFF PASS and ``signoff run --release`` PASS with nothing pending, and released from a
clean clone of the release commit itself (run ``release_8``), where ``make signoff`` rebuilt the eleven DEFs of
releases 1.0 to 1.5 to their checksums and the spare base's two to the working build's (slice ``3dd55a7f``, top
``3c984a99``), with the same verdicts (record `Release 1.6 from a
clean clone <../runs/release_8.rst>`__). Sign-off's
frozen comparison against release 1.5's final DEFs passed on the ports, pins, pin order and outline at both levels,
and ``make lef-compare-spare`` found both abstracts equal in their shapes to release 1.5's. The scan chains are
longer by 172 spare flops, so the chip's scan patterns must be generated again. CI was rehearsed on a clean clone of
``1d80751`` (59 passed, 0 failed).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.5
     - release 1.6
     - from
   * - spare clusters, slice and top (cells)
     - one for every 600 placed cells
     - none
     - 37 (555 cells), 24 (360 cells)
     - ``make check-spares``
   * - placed cells, slice and top (spares among them)
     - none
     - 22,396 and 14,104
     - 22,863 and 14,645
     - size table
   * - standard-cell area, slice and top
     - none
     - 341,363 and 378,776 µm²
     - 348,443 and 385,643 µm²
     - size table
   * - utilization of the slice at global placement, before the spares
     - 64 to 70%
     - 69.3%
     - 69.3% (70.1% with the spares)
     - ``make slice-spare-checks``
   * - routed utilization of the slice
     - none
     - 70.6%
     - 71.4%
     - sign-off ``placement``
   * - setup, slice and top
     - slack >= 0
     - +0.857, +1.132 ns
     - +0.811, +1.096 ns
     - sign-off ``slack``
   * - hold, slice and top
     - slack >= 0
     - +0.096, +0.095 ns
     - +0.095, +0.080 ns
     - sign-off ``slack``
   * - flat timing with the four slices, func: setup; hold fast
     - slack >= 0
     - +0.857; +0.074 ns
     - +0.811; +0.073 ns
     - ``make own-checks-spare``
   * - ``scan_en`` in capture: scan flops, SRAM enables
     - slack >= 0
     - +1.281, +1.163 ns
     - +0.847, +0.718 ns
     - ``make check-flat-capture``
   * - power with the four slices, workload, typical
     - no goal
     - 203.36 mW (slice 42.47 mW)
     - 205.37 mW (slice 42.88 mW)
     - sign-off ``power``
   * - wire length, slice and top
     - none
     - 943,430 and 1,275,685 µm
     - 946,716 and 1,262,600 µm
     - sign-off ``routing``
   * - hold buffers, slice and top
     - < 10% of cell area
     - 4.05%, 0.80%
     - 3.88%, 1.04%
     - ``make check-hold-share``
   * - static IR drop, slice and top (worse rail)
     - 1.5% per level
     - 0.111%, 0.274%
     - 0.120%, 0.274%
     - sign-off ``ir``, ``make check-ir-split``
   * - scan chains: slice; top's four core chains and AXI chain
     - every chain shifts
     - 560 or 561; 3,294 to 3,299 and 169 (13,359 flops)
     - 570; 3,340 and 171 (13,531 flops)
     - ``make slice-spare-scan-shift top-spare-scan-shift``
   * - block interval, sustained workload
     - at most 263 cycles
     - 263
     - 263
     - sign-off ``bench``
   * - antenna (sign-off, stricter deck), DRC, LVS, approved cells
     - clean
     - clean
     - clean
     - sign-off; ``make check-antenna-deck check-approved``

The spare cells count in the cell area, hold share and power like any other. The slice's routed utilization came out
at the 71.4% that the plan expected, and power rose by 1.0% at the top and the slice alike. ``make handoff-spare``
builds the bundle with the new chain description and the spare maps, and its standalone SDC files read back within
0.5 ps of sign-off.

``make slice-spare-<stage>`` and ``make top-spare-<stage>`` run the compact derivative's stages with the spare
setting on (``SLICEC_SPARES=on``, ``TOPC_SPARES=on``) in ``build/vpu_slice_spare/`` and ``build/vpu_top_spare/``.
Global placement runs without stitching, and ``flow/spare/spares.tcl`` then places the clusters and stitches the
chains. ``signoff/vpu_slice_spare.toml`` and ``signoff/vpu_top_spare.toml`` judge the levels. ``make check-spares``
runs the spare check on both routed levels and ``make check-spares-cases`` on its cases, ``make spare-map`` writes
the spare maps (``doc/spare_map_*.rst``), and ``make own-checks-spare``, ``make slice-spare-scan-shift
top-spare-scan-shift``, ``make handoff-spare`` (bundle in ``build/vpu_top_spare/handoff/``) and ``make
top-spare-sdc-readback`` run the release's own checks, scan shift, hand-off and SDC read-back. CI places the spare
slice with its clusters, runs the floorplan check on its global placement from before the spares, the spare check
and the early run, routes it for its views, and places the spare top with its clusters for the spare check and the
early run. The spare check must fail on each of its cases.

.. include:: size_1_6.rst

Known weaknesses of release 1.6:

- The spare check finds clusters by name and holds a flop's clock to its region's clock port, not to a branch of
  the tree, so the register file's own ``axi_clk`` branch is not checked as such.
- The coefficient tables and the slice ports at the top have no cluster of their own, and the slice's port
  registers have one, since the count follows the regions' cells.
- A region is held to the box of its registers grown by 10 µm and to 40 µm from the nearest one, which a cluster in
  a multiplier's array far from any register would fail even though it sits among the region's cells.
- A register whose name matches the patterns of two regions goes to the first in the spare script and may count
  for both in the spare check, and Tcl's pattern match reads a bracket as a character class where the check does
  not. Neither occurs with the regions files as they stand.
- The spare check reads a scan mux or lockup latch in a chain as logic and fails on it, and it does not check the
  polarity of the ties or the inversions along a scan hop.
- The stricter deck is not in CI, and DRC density is unchecked, as in release 1.5.
