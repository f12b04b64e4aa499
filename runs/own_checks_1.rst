Own checks 1: the targets that sign-off does not measure
=========================================================

The sign-off command judges each level on its own and times the top by the slice's Liberty views. The project's
own checks cover the rest of the specification's targets: flat timing across the hierarchy, the slices' clock pins
against the top's registers (design review R9), the channel width, the slice's starting utilization, the hold-buffer
share at both levels and the IR-drop budget shared between the levels. We ran them on the routed databases of
00:25 UTC with ``make own-checks`` (rules in ``scripts/checks.mk``), three jobs, in 11 s of wall time.

=============  ==========================================  ===============================================
level          database                                    sign-off run that gave the parasitics and drop
=============  ==========================================  ===============================================
vpu_slice      ``final/vpu_slice.def`` (sha256 3a804437)   whole run of 23:48 UTC on that DEF
vpu_top        ``final/vpu_top.def`` (sha256 f88097d5)     whole run of 00:28 UTC on that DEF
=============  ==========================================  ===============================================

Results
-------

=====================================  ==============================================  ===============  ======
target                                 figure                                          limit            result
=====================================  ==============================================  ===============  ======
flat setup, slow corner                +0.398 ns (func), +5.512 ns (shift), TNS 0      0 ns             pass
flat hold, fast corner                 +0.030 ns (func), +0.091 ns (shift), TNS 0      0 ns             pass
hold into ``op_*``, fast corner        +0.220 ns (u_slice2) to +0.243 ns               0 ns             pass
hold into ``vd_*``, fast corner        +0.362 ns (u_slice0) to +0.376 ns               0 ns             pass
slice registers against the top's      -0.012 to +0.015 ns                             0.15 ns          pass
channels between the slice columns     39.84 um, both                                  40 um            pass
starting utilization of the slice      52.24%                                          52% +/- 0.5      pass
slice utilization after placement      55.2%                                           51% to 56%       pass
hold buffers, slice                    3.00% (1,318 cells)                             10%              pass
hold buffers, top                      1.30% (661 cells)                               10%              pass
IR drop, slice / top / both            0.084% / 0.242% / 0.322% (VSS, the worse rail)  1.5 / 1.5 / 3%   pass
=====================================  ==============================================  ===============  ======

Flat timing
-----------

``scripts/flat_timing.py`` links the top's final netlist with the slice's, reads the top's SPEF and the slice's
SPEF once for each copy under its instance path (``read_spef -path u_slice0`` and so on), and reads the committed
constraints of the top, ``vpu_top_func.sdc`` (``scan_en`` and ``scan_mode`` held at 0) and ``vpu_top_shift.sdc``.
Each mode and corner runs in a session of its own in the layout tool's timer (``$(LAYOUT_CMD)``), 4 to 6 s each.
The netlists are those that the two sign-off runs wrote from their DEFs, because the flow's own final netlist of
the slice lacks the 13 antenna diodes that its DEF holds. The cell Liberty is the platform's copy, which sign-off
uses, so that the figures compare with sign-off's.

================  ==============  ==============  =============  =============
mode              setup WNS slow  setup TNS slow  hold WNS fast  hold TNS fast
================  ==============  ==============  =============  =============
func              +0.398          0.000           +0.030         0.000
shift             +5.512          0.000           +0.091         0.000
================  ==============  ==============  =============  =============

The worst paths lie inside the slices and equal the slice's own sign-off figures (+0.399 ns setup at
``u_lane_b.u_imag_imag.low_q[23]``, +0.030 ns hold at ``A_DIN[8]`` of lane A's scratchpad), so linking the slices
into the top costs them nothing. Hold into the slices, with the worst path into each endpoint counted once::

    mode   slice     pins   hold WNS fast  hold TNS fast  endpoints
    func   u_slice0  op_*           0.231          0.000        148
    func   u_slice0  vd_*           0.362          0.000          2
    func   u_slice2  op_*           0.220          0.000        148
    func   u_slice3  vd_*           0.376          0.000          2

A query of our own on the same sessions found the boundary's worst setup at +3.859 ns into the slices and
+3.635 ns out of them (``u_lane_a.output_valid`` to ``u_port0.result_last``), and its worst hold out of the slices
at +0.181 ns (``u_misr.signature[58]`` to ``u_port3.sig_a_q[58]``). That query is not part of the check.

Before the top's sign-off run ended we timed the same DEF with parasitics that the check extracts itself with the
platform's rules, which hold one nominal set for both corners. The sign-off parasitics cost the inputs about 25 ps
of hold at the fast corner:

==================================  =========================  =========================
figure                              own extraction (nominal)   sign-off parasitics
==================================  =========================  =========================
setup WNS, func, slow               +0.398 ns                  +0.398 ns
setup WNS, shift, slow              +5.656 ns                  +5.512 ns
hold ``op_*``, fast                 +0.245 to +0.265 ns        +0.220 to +0.243 ns
hold ``vd_*``, fast                 +0.388 to +0.403 ns        +0.362 to +0.376 ns
top's registers, slow / fast        1.861 / 0.849 ns           1.889 / 0.807 ns
==================================  =========================  =========================

The shift figure now equals the top's sign-off (+5.512 ns), and the top's mean clock arrival equals sign-off's
``clock_arrival_clk`` at both corners. As a cross-check, OpenSTA (``sta``) ran the same script on the func sessions
of the first inputs in 31 s each. Setup at the slow corner, every hold figure and all 13,380 clock arrivals agreed
within 1 ps. Setup at the fast corner, which the check does not judge, read +1.783 ns there against +1.722 ns.

Note that ``at_mean_arrival`` counts the slices' registers too in a flat session, so the port delays hang on a mean
over all 13,182 registers of ``clk`` rather than the top's 4,210. The two means lie within 15 ps of each other here.

Clock trees
-----------

``scripts/check_clock_tree.py`` reads every register's clock arrival from the functional sessions, midway between
early and late, leaving out SRAMs and clock gates. A slice's insertion delay is its registers' mean arrival less
its clock pin's, and the lead is the top's mean less the pin's. R9 holds when the two agree, so the offset is the
slice registers' mean against the top's.

=========  ======  ====================  =========================  =================  =================
corner     level   insertion (ns)        skew (ns)                  lead of the pin    offset (ns)
=========  ======  ====================  =========================  =================  =================
slow       top     1.889 (clk), 1.864    0.133 (clk), 0.010
slow       slices  1.169 to 1.183        0.152                      1.180 to 1.193     -0.012 to -0.010
fast       top     0.807 (clk), 0.769    0.068 (clk), 0.005
fast       slices  0.502 to 0.505        0.067                      0.487 to 0.511     -0.006 to +0.015
=========  ======  ====================  =========================  =================  =================

The second figure of the top is ``axi_clk``. The skews equal the levels' own sign-off figures (0.152 ns and
0.133 ns at the slow corner).

Channels, utilization and hold buffers
--------------------------------------

``scripts/check_channels.py`` takes the slice boxes from the top's DEF and the slice's abstract, and measures each
gap between two slices side by side in a row. The spine between the rows holds the top's logic and is not held to
the limit::

    PASS channel u_slice0 | u_slice1: 39.84 um (at most 40 um)
    PASS channel u_slice2 | u_slice3: 39.84 um (at most 40 um)

``scripts/check_utilization.py`` repeats the floorplan's arithmetic on the present synthesized netlist, with every
flop at the size of its scan twin, over the core side in ``flow/vpu_slice/floorplan.tcl``. The netlist has grown by
3,064 um2 since the side was fixed, so the start is 52.24% against the planned 52%. For the placed slice it calls
the utilization check of ``scripts/check_floorplan.py``, which covers that part already::

    PASS starting utilization: 52.24% (target 52% within 0.5 points), 17734 instances: cells 265,361 um2 + scan flops 32,558 um2 + macros 291,510 um2 = 589,429 um2 over a 1062.24 um square core (1,128,354 um2)
    PASS placed utilization: 55.2% of a 1062.24 um square core (622,901 um2 of cells and macros)

``flow/vpu_slice/hold_share.py`` serves both levels as it stands, given the slice's abstract for the top, so
``check-hold-share`` calls it twice. Both standard-cell areas equal sign-off's ``cell_area_um2``::

    vpu_slice:
    PASS hold buffers: 1318 cells, 10086 um2 of 335831 um2 standard-cell area (3.00%, limit 10%)
    vpu_top:
    PASS hold buffers: 661 cells, 4977 um2 of 383404 um2 standard-cell area (1.30%, limit 10%)

IR drop
-------

``scripts/check_ir_split.py`` reads each rail's drop from the ``ir`` items of both sign-off reports, once it has
seen that each report read the level's present DEF. The slice's own run feeds its 14 TopMetal1 straps a net along
their whole length, while the top feeds them only where its TopMetal2 straps cross, every 75.6 um.
``make slice-ir-fed`` writes a scratch copy of the slice's configuration with those crossings as
``[power] sources`` (196 points a net, the TopVia2 vias over ``u_slice0`` in the top's DEF, turned into the slice's
frame) and runs ``signoff run --only power,ir`` on it. It took 3 min 4 s by hand and 2 min 56 s through make, with
the same figures. Where that report exists, the check takes the larger of the two slice figures.

=====  ====================  =====================  ==========  ===========
net    slice, whole straps   slice, fed by the top  top         slice + top
=====  ====================  =====================  ==========  ===========
VDD    0.070%                0.071%                 0.242%      0.313%
VSS    0.082%                0.084%                 0.238%      0.322%
=====  ====================  =====================  ==========  ===========

The feed points raise the slice's drop by about 2% of its value, which shows that little of it arises along the
TopMetal1 straps.

Checks seen to fail
-------------------

``make own-checks-cases`` runs each check on its bad input from ``tests/cases`` and passes only if every one fails
(10 s). Excerpts:

``vpu_top_func_late_slice.sdc`` reads the functional constraints and derates the tree buffers of ``u_slice0`` to
twice their delay, so that the slice clocks late as R9 describes::

    FAIL flat timing: func: hold WNS -0.186 ns at the fast corner
    FAIL flat timing: func: hold -0.186 ns at the fast corner on u_slice0/op_*
    FAIL flat timing: func: hold -0.030 ns at the fast corner on u_slice0/vd_*
    FAIL clock tree: slow: u_slice0's registers clock +1.008 ns from the top's, beyond 0.15 ns
    FAIL clock tree: fast: u_slice0's registers clock +0.416 ns from the top's, beyond 0.15 ns

``clock_arrivals_late_slice.tsv``, a short table of arrivals with the slice pin level with the top's registers::

    FAIL clock tree: slow: u_slice0's registers clock +1.195 ns from the top's, beyond 0.15 ns

``vpu_top_wide_channel.def``, ``vpu_slice_loose_floorplan.tcl`` and the older ``vpu_slice_bad_floorplan.def``,
``hold_heavy.def`` and ``ir_report_high.json`` (given as both levels)::

    FAIL channel u_slice0 | u_slice1: 64.32 um (wider than 40 um)
    FAIL starting utilization: 40.93% (target 52% within 0.5 points), ...
    FAIL placed utilization: utilization 25.9% lies outside 51% to 56%
    FAIL hold buffers: 2 cells, 15 um2 of 73 um2 standard-cell area (20.00%, limit 10%)
    FAIL IR drop: VDD drops 1.820% in the slice, over 1.5%
    FAIL IR drop: VDD drops 3.640% through both levels, over 3%

Each script was also run once on a missing input (a DEF, a netlist, a session's figures, an arrival table cut
short) and failed with the file named. The IR check failed on the report of an earlier top run
(``build/vpu_top/signoff_2351``), which was made on another DEF. The flat timing stopped in the same way when given a
slice DEF that the slice's sign-off run had not read (the placed one), and failed on a session whose top nets had
no parasitics (6,525 loaded nets, with the slice's SPEF standing in for the top's). Where the top's sign-off run
did not read the present DEF, it extracts the top itself, as it did before that run ended.

Not checked
-----------

- The total of 3% can only be missed where one level misses its 1.5%, so that part of the IR check adds nothing
  today. Both levels' drops are fed over ideal supplies: the top over its 33 TopMetal2 pins a net, since the chip's
  bumps are not known here.
- The typical corner is not timed flat. Hold on ``rst_n`` into the slices is judged only within the whole
  design's hold figure.
- Flat timing reads the netlists that sign-off wrote, not the flow's. 256 nets without loads (the two-port SRAMs'
  port-A outputs) carry no parasitics and are left out of the annotation check.
- The placed utilization is that of the slice's global placement of 23:44, which the floorplan check reads.
- The rules were run through a scratch makefile that includes the top Makefile and ``scripts/checks.mk``, because
  the Makefile does not include the checks yet.
