Release 1.0
===========

Release 1.0 is commit ``cf16bb7``, tagged ``v1.0``. It holds the closure work of ``closure_1.rst`` and the
hand-off bundle, with ``runs/signoff.csv`` from ``signoff_3``. On a clean clone of that commit we ran, in this
order, ``make signoff JOBS=8`` (no record, so the sign-off command compared every figure with ``runs/signoff.csv``),
then ``signoff run ... --release`` at both levels, ``make handoff`` and the project's other checks of the hand-off.

Sign-off
--------

``make signoff`` rebuilt both levels from synthesis to GDS and the views in 26 minutes on 8 cores, and gave the
same DEFs as ``signoff_3`` (slice sha256 ``247a4538``, top ``56747aab``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vpu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vpu_top: 31 passed; not applicable: frozen, rebuilt, faults
    SCAN SHIFT PASS
    SCAN SHIFT PASS
    own checks passed

Every figure equals that of ``signoff_3``: slice setup +0.806 ns and hold +0.070 ns, top setup +0.925 ns and hold
+0.102 ns, 43.1 mW and 206.1 mW, 17,730 and 9,819 synthesized cells, 22,697 and 14,997 placed instances.

Release runs
------------

``signoff run signoff/vpu_slice.toml --release`` and the same for the top, each with its own ``--out`` beside the
whole runs, passed at both levels. Nothing failed, so the release bars leave no new work::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vpu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vpu_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells the command leaves the kit's extra DRC rules out ("the kit's extra rules were not
run: this is a release of over 10,000 cells"); both whole runs above ran them and passed.

Hand-off
--------

==========================================  ====================================================================
command                                     result
==========================================  ====================================================================
``make handoff``                            21 files with ``MANIFEST.txt`` and ``SHA256SUMS``
``make top-crossing-slack``                 setup at least 3.801 ns, hold at least 0.191 ns between the clocks
``make top-ir-ends``                        VDD 0.556%, VSS 0.585% with the straps fed at their ends only
``make handoff-timing-cases``               both bad inputs fail
``make own-checks-cases``                   every own check fails on its bad input
``make bench-rules``, ``make reset-x``      12 of 12 runs pass; RESET-X PASS
``make top-sdc-readback``                   **fails**: five port items differ by 5.0 to 5.6 ps, over 5 ps
==========================================  ====================================================================

The read-back of the standalone SDC in plain OpenSTA, with sign-off's parasitics and cell library, gives every
register-to-register and reset item exactly as sign-off does, but the port items differ by up to 5.6 ps::

    mode   corner check          sign-off read-back  diff ps
    func   slow   setup            0.9254    0.9310      5.6   rs_ready to u_result_fifo.space$_DFF_P_/D
    func   slow   output_setup     0.9499    0.9443     -5.6   u_distributor.ready_q$_DFF_P_/Q to sb_ready
    func   slow   output_hold      0.4431    0.4481      5.0   u_result_fifo.out_data_q[81]$_DFFE_PP_/Q to rs_data[81]
    func   fast   hold             0.1020    0.1020      0.0
    shift  slow   output_setup    21.4130   21.4078     -5.2   u_slice3/scan_out[1] to scan_out[1]
    shift  slow   output_hold      0.4432    0.4482      5.0

The port budgets count from a register's clock arrival (``-reference_pin``). Sign-off picks the register nearest
the mean arrival in each corner's own session, while a single file must name one register for both corners, and the
one nearest at both corners arrives 5.6 ps after sign-off's choice at the slow corner. On the previous layout the
same choice left 2.4 ps. The check stays at its 5 ps and is listed as a miss. An integrator reading the hand-off
netlist, SPEF and the kit's Liberty sees setup +0.760 ns and hold +0.093 ns, both met.

What failed on the way
----------------------

- On the layout before the closure the flow's fast corner used nominal capacitance; see ``closure_1.rst`` for the
  fix and the port buffer that the placer folded away in one trial.
- ``make handoff`` on commit ``4c89e11`` stopped because ``doc/integration_ports.rst`` was not committed yet ("is
  missing, and the hand-off bundle needs it"). The release commit holds it.
- ``make top-sdc-readback`` fails its tolerance, as above.

Left unchecked
--------------

DRC density is not checked, because the block is delivered without metal fill. The IR figures assume ideal supplies
at the straps. The two slice survivors of the mutants check stay, and the bound rules are outside the sign-off
command's checks (see ``closure_1.rst``).
