vpu_top route 2: the routed top
================================

Run top-15 took the top from synthesis through scan, the clock trees, repair, global and detailed routing,
antenna repair and filler cells, with the repeater islands of run record vpu_top route 1 and the trees of run
record vpu_top clock tree 1. It rests on the slice views of 23:46, written from the routed slice with its own
clock tree (LEF sha256 097e7e31, slow 13924c7c, typical 65972e10, fast 17c25317).

::

    make top-place top-cts top-route top-final-timing top-final top-routed-picture \
         TOP_SLICE_VIEWS=<copy of the views> NUM_CORES=4 SYNTH_THREADS=4

On 4 threads the flow takes about 35 s of wall time from synthesis to the timing reports of the routed top:
placement 5 s, tree and repair 7.5 s, global route with repair 3 s, detailed route 2.6 s.

Scan chains
-----------

Every flop of the top is a scan flop, swapped after the floorplan and stitched by place after global placement
(``flow/vpu_top/scan_stitch.tcl``). Each core chain enters at ``scan_in[c]``, runs through its quarter of the
spine's flops, walked in 20 um columns from east to west, and then enters ``u_slice0`` at chain c, as the RTL
threads the slices on to ``scan_out[c]``. The AXI chain holds the axi_clk flops alone. Each reset synchronizer's
first stage stands right before its second, so no chain ends on it. The slice chains are those of the slice's
placement of 23:45, from which its views were made.

=======  ==========  ==============  =================  ===========
chain    clock       top's flops     slice chain, x 4   total flops
=======  ==========  ==============  =================  ===========
0        clk         1,052           560                3,292
1        clk         1,053           561                3,297
2        clk         1,052           561                3,296
3        clk         1,053           561                3,297
4        axi_clk     168             none               168
=======  ==========  ==============  =================  ===========

A trace of the routed database from each ``scan_in`` port through the scan data pins reached ``u_slice0`` (chains
0 to 3) and ``scan_out[4]`` with the counts above. Every scan input has a buffer right behind its pin, and
``scan_en`` reaches its loads through a buffer tree. No net of the top drives more than 8 pins.

Figures by stage
----------------

Timing uses the flow's constraints (``constraints/vpu_top.sdc``, test inputs free), 5% derate and 215 ps of setup
uncertainty. Hold is after repair, except at placement.

===========================  =============  ========  ========  =========  =========  ========  =====
stage                        parasitics     WNS slow  TNS slow  hold slow  hold fast  overflow  DRC
===========================  =============  ========  ========  =========  =========  ========  =====
placement                    placement      +0.488    0         -0.555     not run    0         none
tree and repair              placement      +0.300    0         +0.292     +0.063     none      none
global route and repair      global route   +0.57     0         not kept   not kept   0         none
detailed route               extracted      +0.560    0         +0.250     +0.079     none      0
===========================  =============  ========  ========  =========  =========  ========  =====

The placement's overflow comes from a trial global route, and TNS is 0 at every stage.

==================================  ==========================================
figure                              routed top
==================================  ==========================================
standard cells (fillers aside)      15,115
standard-cell area                  383,404 um2
hold buffers                        661 cells, 4,977 um2 (1.30%)
antenna diodes at the slices        500 inputs, 664 gates behind outputs
router violations after repair      0
cells outside the approved list     0 (DEF and netlist)
==================================  ==========================================

The slice's abstract has no antenna areas, so ``flow/vpu_top/antennas.tcl`` puts a diode beside every slice input
and beside every top gate that a slice output drives, before global routing. Antenna repair after global routing
then added its own diodes, and the check after detailed routing found no violation. One of those diodes stands in
a channel island, beside the repeater whose input it protects.

Sign-off subset
---------------

We ran ``signoff run --only routing,antenna,placement,slack,clocks,electrical`` on the routed DEF with a scratch
copy of the top's configuration that names the copied slice views and the DEF::

    PASS  placement    3 of 3 items passed, 3 s
    PASS  antenna      1 of 1 items passed, 10 s
    PASS  electrical   19 of 19 items passed, 59 s
    PASS  slack        36 of 36 items passed, 60 s
            note: timed by the project's Liberty views as given, not flat: vpu_slice
    PASS  routing      6 of 6 items passed, 71 s
    PASS  clocks       16 of 16 items passed, 100 s

===========  ============  ============  ============  ============
mode         setup slow    setup fast    hold slow     hold fast
===========  ============  ============  ============  ============
func         +1.029 ns     +1.827 ns     +0.307 ns     +0.100 ns
shift        +5.512 ns     +6.587 ns     +0.307 ns     +0.100 ns
===========  ============  ============  ============  ============

At the typical corner setup is +1.543 ns and hold +0.176 ns in the functional mode. Clock skew is 0.133 ns, port
skew 0.057 ns and clock slew 58 ps. Run top-12 failed ``port_buffers`` on ``scan_in[2]``, whose only buffer had
been a repeater that setup repair took out, so the stitch script now gives every scan input its own buffer.
Runs top-12 and top-13 bounded the tree's skew, which the routed slice views no longer need (run record vpu_top
clock tree 1), and top-14 still joined each rail to its strap with a single via column (run record vpu_top route 1).
The whole subset took 100 s with 4 jobs.

Failed or unchecked
-------------------

- The equivalence check of the routed netlist with the RTL, in the functional mode, reports a difference. It
  compares ``u_slice0.scan_in`` as macro inputs, and those now carry the top's chains by design. It also finds no
  partner for ``u_regfile.req_wstrb[3]``, which synthesis removed because nothing reads it.
- No flat timing through the slices, IR drop, power, GDS, DRC deck or LVS has run on the routed top.
- The sign-off subset ran on a scratch configuration, not on ``signoff/vpu_top.toml``, and the rest of the checks
  were not run.
