vpu_slice routing 1: scan port buffers and global-route capacity
=====================================================================

The slice now runs from its placement through the clock tree, global and detailed routing, fill and the GDS merge
with ``make slice-final slice-gds``, in about 45 s on 6 threads. ``flow/vpu_slice/route_ready.py`` judges the
global route before the detailed router starts: it fails on any gcell edge in the router's congestion report, on a
setup slack below -0.1 ns and on any hold miss. Timing below is the flow's own, at one corner a session with the
kit's extraction rules, from ``make slice-routed-timing``.

First route
-----------

The first route (23:43 UTC) kept the 30% reserve on every layer that the placer uses. The global route had no
overflow, the detailed router ended with no violation and check_antennas found none. Setup met by 0.285 ns at the
slow corner, hold by 0.137 ns at the slow and 0.032 ns at the fast corner.

A look at the ports found four scan ports without a buffer, so their chains began or ended on a bare wire to the
port (``scan_in[1]`` went straight to the first flop's SCD, and ``scan_out[0]`` shared the last flop's output with
three gates). The flow buffers the ports before global placement, while the scan ports are still unused, and the
chains are stitched after it. ``scan_stitch.tcl`` now gives each of the eight scan ports a ``sg13g2_buf_2`` at the
port once the chains are stitched.

Overflow after the port buffers
-------------------------------

The next global route (23:44 UTC) ended with three gcell edges one track over, all at the north-west corner of lane
B's scratchpad, where the port wires turn east over its pin edge::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    FAIL overflow on 3 gcell edges (.../reports/ihp-sg13g2/vpu_slice/base/congestion.rpt)

``route_ready.py`` stopped the run there. We tried four capacity settings on the same tree database:

==========================================  =================  =====================  ===============
reserve (Metal2 / Metal3 / Metal4-5)        overflow edges     setup slack at GRT     hold at GRT
==========================================  =================  =====================  ===============
0.3 / 0.3 / 0.3 (as placed)                 3                  not kept               not kept
0.65 / 0.5 / 0.15                           3                  not kept               not kept
0.25 / 0.25 / 0.25                          0                  +0.153 ns              +0.100 ns
0.4 / 0.3 / 0.15                            0                  +0.150 ns              +0.100 ns
0.3 / 0.3 / 0.15                            0                  +0.105 ns              +0.100 ns
==========================================  =================  =====================  ===============

No layer is a quarter full over the die (13 to 22% after the final route), so the overflow is local: the port
wires and the scratchpad's pin wires crowd Metal2 and Metal3 at that corner. We keep the placer's 30% on Metal2
and Metal3 and give the global router more of Metal4 and Metal5, where those wires can climb (``global_route.tcl``,
0.3 and 0.15). The split of 0.65, 0.5 and 0.15 took too much from Metal2 and Metal3 at this corner. The other
two settings without overflow were judged at global route only, and the chosen one went on to the detailed router.

Result
------

==================================  ========================  ========================
figure                              first route (23:43)       final route (23:45)
==================================  ========================  ========================
setup slack, slow                   +0.285 ns                 +0.076 ns
worst register path, slow           not kept                  +0.196 ns
hold slack, slow / fast             +0.137 / +0.032 ns        +0.119 / +0.034 ns
global-route overflow               0                         0
detailed-route violations           0                         0
antenna violations                  0                         0
standard-cell area                  335,212 um2               335,831 um2
standard cells (no fill)            22,023                    22,212
hold buffers, share of cell area    2.89%                     3.00%
scan ports without a buffer         4                         0
==================================  ========================  ========================

The worst setup path of the final route starts at ``scan_en``, whose input delay the flow's constraints set at 60%
of the functional period because they leave the test inputs free, and ends at lane A's MISR through the scan
enable tree. Sign-off holds ``scan_en`` at 0 in the functional mode and times it on the 40 ns scan clock, and reads
+0.399 ns of setup and +0.030 ns of hold over both modes and corners (``runs/vpu_slice_signoff_1.rst``). The
flow's drop report, with its default activity, gives 15.4 mV on VDD and 10.5 mV on VSS, 1.3% and 0.9% of 1.2 V.

``route_ready.py`` was seen to fail on the overflowing route above and on the tree stage's metrics, which hold no
global-route figures (``FAIL cannot read the global-route figures``).
