vpu_slice CI 1: the CI subset from a clean build
==================================================

``make slice-ci`` ran from an empty ``build/vpu_slice`` with 6 threads, on the RTL with NUM_ACC = 2. It
synthesizes, places through global placement (where the scan chains are stitched), checks the placed slice, proves
the placed netlist equal to the RTL and runs the sign-off command's early checks on the placed DEF.

=========================  ========  =====================================================================
step                       time      result
=========================  ========  =====================================================================
``slice-synth``            3.7 s     17,734 cells, 2,243 registers, all on the approved list
``slice-global-place``     7.0 s     floorplan, macros, ports, grid, scan swap, global placement, 4 chains
``slice-checks``           2.1 s     constraints, macros, supplies, floorplan targets, approved cells: pass
``slice-equiv``            7.0 s     placed netlist equivalent to the RTL with scan_en held at 0
``slice-early``            21.6 s    SIGNOFF FAIL on ``sdc``
=========================  ========  =====================================================================

The whole subset takes under 45 s, well inside its 10 minutes.

Early sign-off
--------------

The sign-off configuration of the slice names neither the two modes nor the slice's own port budget, so the ``sdc``
check finds no limits for the port delays, drivers and loads::

    FAIL  sdc          8 of 12 items passed, 10 s
            fail input_delay/func: op_acc[0], op_acc[1], op_acc[2] and 120 more: no [[timing.port]] gives input_ns
            fail driver/func: clk, op_acc[0], op_acc[1] and 121 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver

A trial configuration with a ``func`` and a ``shift`` mode (``constraints/vpu_slice_func.sdc`` and
``constraints/vpu_slice_shift.sdc``) and one ``[[timing.port]]`` entry (input and output at 0 to 60% of the
period, driver ``sg13g2_buf_4``, 10 fF, against the mean clock arrival) gave::

    PASS  exceptions   3 of 3 items passed, 12 s
    PASS  constrained  19 of 19 items passed, 12 s
    PASS  sdc          22 of 22 items passed, 12 s
    SIGNOFF PARTIAL vpu_slice_try (not signed off): 4 passed; not applicable: placement

The configuration in ``signoff/`` needs those entries before ``slice-early`` can pass.

Equivalence
-----------

The first proof of the placed netlist ended without an answer. The reader that it flagged is the scan data pin of
the next flop in a chain, which sits behind another clock gate: the check's guard against new pulses on clocks and
crossings looks at the structure, although the proof holds ``scan_en`` at 0 and that pin is never selected. With
the guard off the proof passes, register by register, with the four SRAMs compared at their pins. Glitches on
clocks and resets are then not looked for. Both verdicts are in ``tools/logs/vpu_slice_equiv.txt``. The netlist
after detailed placement and its setup repair was proved the same way.

Checks seen to fail
-------------------

Each check of the subset was run once on a bad input from ``tests/cases``.

``scripts/check_approved.py`` on ``unapproved_cells.v`` and ``unreadable_netlist.v`` (exit 1)::

    FAIL tests/cases/unapproved_cells.v: 3 of 4 instances outside the approved list
      sg13g2_dlhq_1: 1 (u_latch)
      sg13g2_dlygate4sd3_1: 1 (u_delay)
      sg13g2_nand3_1: 1 (u_nand)
    FAIL tests/cases/unreadable_netlist.v: module unreadable_netlist: cannot read 'sg13g2_inv_1 u_inv (.A(a) .Y(y) sg13g2_buf_1 u_buf .A(a)'

``flow/vpu_slice/checks.tcl`` on a placed slice that ``vpu_slice_bad_layout.tcl`` turned, moved and cut off its
supply, with ``vpu_slice_unmatched.sdc``::

    FAIL constraint queries: 1 match nothing get_ports op_sampel
    FAIL constrained endpoints: check_setup reports the gaps above
    FAIL macros: 4 macros u_lane_a.u_copy.u_checkpoint.u_macro is not fixed; u_lane_a.u_copy.u_checkpoint.u_macro is turned (R90); u_lane_a.u_copy.u_checkpoint.u_macro overlaps u_lane_a.u_copy.u_scratchpad.u_macro; ...
    FAIL supply pins: 1 not on a supply net u_lane_a.u_copy.u_checkpoint.u_macro/VDDARRAY!

``scripts/check_floorplan.py`` on ``vpu_slice_bad_floorplan.def`` and ``vpu_slice_bad_config.mk`` (exit 1)::

    FAIL settings: signal routing runs Metal2 to TopMetal1, not within Metal1 to Metal5 up to Metal5
    FAIL utilization: utilization 25.9% lies outside 51% to 56%
    FAIL keep-outs: a row at y = 460.00 um reaches into the 10 um keep-out of u_lane_b.u_copy.u_checkpoint.u_macro
    FAIL macro orientation: u_lane_a.u_copy.u_checkpoint.u_macro is placed N, expected FS
    FAIL pin sides: 4 pins out of place: supply pin VDD on ['Metal5']; scan_out[0] at (600.00, 1075.32) lies outside the south segment; ...
    FAIL scan chains: flop_b (sg13g2_dfrbpq_1) is not a scan flop

Not checked in the subset: the grid check at global placement treats the grid as a floorplan, because the cells
are not yet on their rows. The full ``check_power_grid`` on the detailed placement (``3_place.odb``) was run by hand
and found both nets in one piece, every cell included.
