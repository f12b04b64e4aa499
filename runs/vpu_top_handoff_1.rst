vpu_top hand-off 1: GDS, views and equivalence of the routed top
=================================================================

The routed top now goes on through the flow's final stage to a merged GDS, and ``make top-views`` writes the views
that chip integration takes. All of it comes from one database, run top-18, made by::

    make top-gds NUM_CORES=6 SYNTH_THREADS=6
    make top-views
    make top-equiv

The change to ``flow/vpu_top/config.mk`` (the slice's GDS among ``ADDITIONAL_GDS``) made the stamps redo every
stage, so top-18 was rebuilt from synthesis. The netlist with the antenna diodes was written afterwards from the
same ``6_final.odb``, which sign-off does not read (it writes its own netlist from the DEF). That took 31 s on 6 cores, and the routed layout came out as in run
top-15: 15,115 cells, 383,404 um2, 0 router violations, setup +0.560 ns at the slow corner and hold +0.079 ns at the
fast one (``make top-final-timing``, flow constraints). The views took 12 s and the equivalence check 4 s.

GDS
---

``make top-final`` runs the flow's final stage (fill, final report and ``6_final.def``) and writes the netlist
with ``flow/vpu_top/export.tcl``, which keeps the antenna diodes that the flow's own ``6_final.v`` drops. Then
``make top-gds`` runs the flow's own merge, which reads the kit's cells, the coefficient tables' GDS from the kit and the slice's
GDS (``build/vpu_slice/final/vpu_slice.gds``)::

    [INFO] No orphan cells in the final layout

Only the SRAMs' empty bit-cell abstracts were passed over, by the platform's ``GDS_ALLOW_EMPTY``. The merged GDS has
one top cell, ``vpu_top``, with four instances of ``vpu_slice``. The platform's layer map writes each pin shape on
the drawing datatype as well as the pin datatype (Metal2 10/0 and 10/2, labels on 10/25), so no copy between
datatypes is needed on this kit, and both drc and lvs passed on this GDS (run record vpu_top sign-off 1).

Views
-----

Each view lies in ``build/vpu_top/handoff/``, whose ``MANIFEST.txt`` gives the checksum of every file and of each
file that it was made from.

=======================  =====================================================================================
file                     made from
=======================  =====================================================================================
vpu_top.gds              the merged GDS of ``make top-gds``
vpu_top.lef              ``6_final.odb``, abstract with every used layer blocked over the outline (391 pins,
                         TopMetal2 supply straps as pins, antenna areas included)
vpu_top_slow.lib         ``6_final.odb`` with slow libraries alone, propagated clocks, ``vpu_top_slow.spef``
vpu_top_typ.lib          the same at the typical corner
vpu_top_fast.lib         the same at the fast corner
vpu_top_slow.spef        extraction with the platform's rules, capacitance unit 1.12 pF (maximum RC)
vpu_top_typ.spef         the same extraction, capacitance unit 1 pF
vpu_top_fast.spef        the same extraction, capacitance unit 0.88 pF (minimum RC)
vpu_top.v                ``6_final.odb``, the final netlist without filler cells (15,121 instances, with the
                         1,165 antenna diodes that the GDS has)
vpu_top_func.sdc         ``constraints/vpu_top_func.sdc`` with ``constraints/vpu_top.sdc`` read in place
vpu_top_shift.sdc        ``constraints/vpu_top_shift.sdc``
approved.txt             ``scripts/approved_cells.py`` on the kit's Liberty, with the top's macros
dont_use.txt             the cells that the same run left out, each with its reason
approved_cells.py        the cell-list script
=======================  =====================================================================================

Each Liberty view is written in a session that loads one corner's libraries (cells, coefficient table and the
slice's view of that corner), from the flow's constraints without the ``set_driving_cell`` lines, so that neither
the slow clock-to-output nor the port's driver enters a faster view. The clock-to-output of ``sb_ready`` at the
smallest load shows the corners apart: 2.888 ns slow, 1.744 ns typical and 1.113 ns fast. The Liberty views have
all 389 signal pins of the LEF.

The platform's extraction rules are nominal only. We write the slow and fast SPEF with the nominal capacitance
scaled by 1.12 and 0.88 through the SPEF's capacitance unit, which is the spread that sign-off's timing applies to
these rules, so that the views and the SPEF match the corners that sign-off timed.

Equivalence
-----------

``make top-equiv`` proves the routed netlist equal to the RTL with the equivalence checker, in the functional mode (``scan_en`` at
0), register by register, with the 1,165 antenna diodes let off as cells that only load a net. The layout feeds the slices' ``scan_in`` from the ends of the top's own chains, which the
RTL joins to ``scan_in`` directly, so ``tools/equivalence.py`` now takes ``--layout-pin u_slice*/scan_in`` and ties
those pins low in both netlists. With ``u_slice1/scan_in`` alone left out, the check fails on ``u_slice0.scan_in``
as it should. The earlier failing job also named ``u_regfile.req_wstrb[3]`` as a register without a partner, since
synthesis removes it because nothing reads it. It does not stop the proof, and it has gone to the RTL owner as an
RTL note.

Not checked
-----------

The hand-off constraints source ``/opt/signoff/sdc.tcl``, which sets the port budgets against the mean clock arrival
at the registers, so an integrator without that file must give those delays against the clocks in another way. The Liberty
views time the slices by their own views, so paths inside a slice are not in them. No flat timing of the top with
the slices' netlists and SPEF has run.
