vpu_top hand-off 2: standalone SDC per mode and corner
======================================================

Release 1.0 handed off one standalone SDC per mode, and ``make top-sdc-readback`` failed on it by up to 0.6 ps
over its 5 ps tolerance (see the record of release 1.0). The bundle now holds one file per mode and corner, each
written with sign-off's parasitics and cell library of its corner, and the read-back passes on the release 1.0
layout. The hand-off rules take the ECO layout by default, and variables on the command line point them at
another layout and a bundle folder of its own.

Every figure below was made on the present build machine from checkout ``467e315``, with the hand-off changes of
this record not yet committed. Except in the section on the ECO layout, the layout is that of release 1.0 (top DEF
sha256 ``56747aab``, slice DEF ``247a4538``), timed against the passing sign-off run of that layout in
``build/vpu_top/signoff``, which read the slice views in ``build/vpu_slice/views`` (``report.json`` sha256
``776355c1``). The release sources were given to make as follows, and each run below names its target::

    make TARGET TOP_HANDOFF=build/vpu_top/handoff_1_0 TOP_HANDOFF_LAYOUT=build/vpu_top/final \
        TOP_HANDOFF_DB=build/vpu_top/orfs/results/ihp-sg13g2/vpu_top/base/6_final.odb \
        TOP_HANDOFF_SLICE_VIEWS=build/vpu_slice/views TOP_HANDOFF_SLICE_LAYOUT=build/vpu_slice/final \
        TOP_HANDOFF_SLICE_DB=build/vpu_slice/orfs/results/ihp-sg13g2/vpu_slice/base/6_final.odb \
        TOP_HANDOFF_SIGNOFF=build/vpu_top/signoff

Cause
-----

Each port budget counts from the clock arrival at the register named by ``-reference_pin``. The mode SDC picks the
register nearest the mean arrival, and sign-off times each corner in a run of its own, so it names a register for
each corner. The release generator timed both corners at once, with the hand-off SPEF and the kit's Liberty, and
wrote one register for all of them. Run again here from scratch copies of the generator and read-back script of
commit ``467e315``, it named ``u_result_fifo.g_beat[0].beat_q[16]$_DFF_P_`` for ``clk`` and
``u_regfile.state_q[0]$_DFFE_PP_`` for ``axi_clk`` and failed as in release 1.0::

    FAIL func setup at the slow corner: 0.9310 ns against sign-off's 0.9254 ns
    FAIL func output_setup at the slow corner: 0.9443 ns against sign-off's 0.9499 ns
    FAIL func output_hold at the slow corner: 0.4481 ns against sign-off's 0.4431 ns
    FAIL shift output_setup at the slow corner: 21.4078 ns against sign-off's 21.4130 ns
    FAIL shift output_hold at the slow corner: 0.4482 ns against sign-off's 0.4432 ns

Sign-off names these registers on the same layout:

=======  ======  ================================================
clock    corner  sign-off's reference register
=======  ======  ================================================
clk      slow    ``u_result_fifo.g_beat[9].beat_q[118]$_DFF_P_``
clk      typ     ``u_port0.op_acc[2]$_DFF_P_``
clk      fast    ``u_port2.sig_a_q[16]$_DFF_P_``
axi_clk  slow    ``u_regfile.wdata_q[30]$_DFFE_PP_``
axi_clk  typ     ``u_regfile.araddr_q[10]$_DFFE_PP_``
axi_clk  fast    ``u_regfile.axi_rdata[10]$_DFFE_PP_``
=======  ======  ================================================

One file per corner is not enough on its own. We wrote the six files three more times from scratch copies of the
new generator, with other inputs, and read each set back with sign-off's parasitics and cell library. Every set
named other registers than sign-off at every corner, apart from ``axi_clk`` at the typical and fast corners with
the kit's Liberty alone:

==============================================  ==========================================
generator's parasitics and cell library         worst difference of a functional port item
==============================================  ==========================================
hand-off SPEF and the kit's Liberty             11.2 ps slow, 1.6 ps typical, 8.9 ps fast
sign-off's SPEF and the kit's Liberty           0.3 ps
hand-off SPEF and sign-off's Liberty            4.5 ps
sign-off's SPEF and Liberty (this fix)          0.1 ps
==============================================  ==========================================

Fix
---

- ``flow/vpu_top/handoff_sdc.tcl`` loads one corner with sign-off's SPEF and the flow platform's Liberty, which
  sign-off reads, sets ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` as sign-off does, and gives
  sign-off's mean arrival of that corner in the file. It stops unless the sign-off run was made on the present DEF.
- The bundle holds ``vpu_top_MODE_CORNER.sdc`` for both modes at the slow, typical and fast corners, and no longer
  a file per mode. The typical files go with the typical Liberty and SPEF of the bundle.
- ``flow/vpu_top/sdc_readback.py`` reads each file at its own corner, for every mode and corner of sign-off's
  report. It also fails where a budget counts from another register than in sign-off's constraints
  (``timing/MODE/CORNER/effective.sdc`` of the run), or where the run was made with other slice views, and each
  failure says why.
- The hand-off rules take their sources from ``TOP_HANDOFF_LAYOUT``, ``TOP_HANDOFF_DB``,
  ``TOP_HANDOFF_SLICE_VIEWS``, ``TOP_HANDOFF_SLICE_LAYOUT``, ``TOP_HANDOFF_SLICE_DB`` and ``TOP_HANDOFF_SIGNOFF``,
  which name the ECO layout and its sign-off run by default. Work files go beside the bundle folder
  (``_views`` and ``_sdc``), so two bundles never share them.

Results on release 1.0
----------------------

``make -j4 handoff``, run on four cores, wrote the 25 views with ``MANIFEST.txt`` and ``SHA256SUMS`` in 24 s and
started no layout step. ``make top-sdc-readback`` passed, with every reference register equal to sign-off's::

    mode   corner file read                    worst diff ps
    func   slow   vpu_top_func_slow.sdc                  0.0
    func   typ    vpu_top_func_typ.sdc                   0.0
    func   fast   vpu_top_func_fast.sdc                  0.1
    shift  slow   vpu_top_shift_slow.sdc                 0.4
    shift  typ    vpu_top_shift_typ.sdc                  0.2
    shift  fast   vpu_top_shift_fast.sdc                 0.3
    PASS each corner's standalone SDC times as sign-off does

=========================  =================================  =================================
worst difference           one file per mode (release 1.0)    one file per mode and corner
=========================  =================================  =================================
func, slow                 5.6 ps (fails)                     0.0 ps
func, typical              not read back                      0.0 ps
func, fast                 3.4 ps                             0.1 ps
shift, slow                5.2 ps (fails)                     0.4 ps
shift, typical             not read back                      0.2 ps
shift, fast                3.1 ps                             0.3 ps
=========================  =================================  =================================

What is left is the rounding of sign-off's report (``21.413 ns`` against ``21.4134 ns``). With the hand-off SPEF
and the kit's Liberty the same files give functional setup +0.760 ns at the slow corner and hold +0.092 ns at the
fast one, against sign-off's +0.925 ns and +0.102 ns. Most of the setup gap is the library, because the kit's slow
Liberty on sign-off's parasitics already gives +0.778 ns. ``make top-crossing-slack`` gave at least 3.801 ns of
setup and 0.191 ns of hold between the two clocks.

In ``make handoff-timing-cases`` every check failed on its bad input, as it must, and the port table stopped on the
view without ``sb_ready``. The uncertainty case of ``tests/cases`` moved the setup and output setup items by 50 ps
(15 faults). A second case reads the slow corner's files at the fast corner and the
fast corner's at the slow one. Its slacks stayed within 3.1 ps of sign-off, so only the reference registers and the
held constraints failed it (12 faults), for example::

    FAIL func at the slow corner: the budgets of clk count from u_port2.sig_a_q[16]$_DFF_P_/CLK, sign-off's from u_result_fifo.g_beat[9].beat_q[118]$_DFF_P_/CLK

The generator was also pointed at the slice's sign-off run (``TOP_HANDOFF_SIGNOFF=build/vpu_slice/signoff``, into a
scratch bundle folder) and stopped with ``build/vpu_slice/signoff/report.json was not made on the present
build/vpu_top/final/vpu_top.def``.

ECO layout
----------

A first ECO sign-off run of the top (ECO top DEF sha256 ``14d9e1b5``) failed the top's minimum period check at the
slices' clock pins by 0.85 ps, and the rules were then only tried against it. The ECO was mended (see the run record
*ECO of release 1.1*), and on the clean clone of release 1.1 (``release_2``, ECO top DEF sha256 ``eb410146``) the ECO
sign-off run of the top was SIGNOFF OPEN with every timing item passed. There ``make handoff`` built the bundle from
the ECO layout with its default sources, and ``make top-sdc-readback`` read each file back against that run::

    func   slow   vpu_top_func_slow.sdc                  0.0
    func   typ    vpu_top_func_typ.sdc                   0.0
    func   fast   vpu_top_func_fast.sdc                  0.1
    shift  slow   vpu_top_shift_slow.sdc                 0.4
    shift  typ    vpu_top_shift_typ.sdc                  0.3
    shift  fast   vpu_top_shift_fast.sdc                 0.4
    tolerance 5 ps against build/vpu_top/eco/signoff/report.json
    PASS each corner's standalone SDC times as sign-off does

Every reference register equals sign-off's, for example ``u_result_fifo.g_beat[12].beat_q[111]$_DFF_P_/CLK`` for
``clk`` at the slow corner and ``u_result_fifo.g_beat[11].beat_q[24]$_DFF_P_/CLK`` at the fast one. With the
hand-off SPEF and the kit's Liberty the functional setup at the slow corner reads +0.519 ns and the hold at the fast
corner +0.036 ns, against sign-off's +0.664 and +0.072 ns.
