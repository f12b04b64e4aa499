Metal-only ECO on the spare base: plan, wiring and sign-off
===========================================================

Release 1.7 was made on the working build from release 1.6's routed top (``make metal-synth metal-gds``, each step
a few seconds to a minute) and judged with the sign-off command and the release's own checks. The layout tools ran
at the thread counts of ``tools/tools.mk`` and ``flow/metal/settings.mk``.

Plan
----

The resynthesized patched netlist and release 1.6's routed netlist were simulated side by side on 2^18 random
patterns (``make metal-plan``)::

    registers compared 4387; next state differs at 2: u_regfile.axi_rdata[4]$_DFFE_PP_ u_regfile.fault_irq$_DFF_P_
    u_regfile.axi_rdata[4]$_DFFE_PP_: 380 candidate changes on random patterns
    u_regfile.axi_rdata[4]$_DFFE_PP_: mux in front of _07716_/A (net _01924_), tie 0 when _01929_ is 0: holds over 2^25 input values
    u_regfile.fault_irq$_DFF_P_: _12249_/B from u_regfile.irq_en_q[1] to tie 1: holds over 2^6 input values

A first reading of the candidates by hand took a decode net for the wrong offset (0x02C) from the random screen
alone, which had only ten patterns inside the read qualifier. That is why the script takes no candidate until it
holds over every value of its cone's inputs. The plan and the edit step used one spare mux of
``spare_regfile_c06`` and its high tie, and left every other gate of the three clusters free.

Judged before routing
---------------------

``make metal-judge`` proved the connected netlist equal to the patched RTL with the equivalence checker, read the
changed registers' worst paths and the paths through each moved pin at both corners on placement estimates, and
counted the touched nets' loads (1 to 6). The first try stopped the checker without a verdict on the 24 spare
flops, which have no partner in the RTL. The wrapper now takes them out with their outputs tied low, which is sound
in the functional mode because only scan data inputs read them. A second try took the flow's constraints, in which
``scan_mode`` is a timed input, and the judge failed on hold misses of -0.35 to -0.80 ns that release 1.6 has as
well in those constraints. The judge now reads the functional mode's constraints, as sign-off does.

Wiring
------

``flow/metal/wires.py cut`` removed 4, 4 and 3 wire elements from ``_01924_``, the mux's tie-low net and
``IRQ_EN[1]``'s net, each the branch from the moved pin up to its first junction, all on Metal1 to Metal3. The
router then laid the four branches in a scratch session with the other wiring within 20 µm fixed (3,682 shapes and
3,044 vias) in under a second, with no marker on a branch net: 16.2 µm, 16.1 µm, 96.5 µm (the mux output, from
the cluster to the AND3 at the north end of the read mux) and 43.1 µm (the tie), on Metal2 to Metal4.

The first sign-off run failed one routing item::

    fail rules/Cut_Short/Via1: 3 in .../routing/violations.txt: _01924_ at 929.760 1116.780 um, _01929_ at 918.740 1098.300 um, spare_regfile_c06_high_0 at 918.720 1116.780 um

At each kept pin the router had landed its branch by the same via that the net's old wiring has there, and the
second copy of the cut read as a short. The splice now leaves out an element that the net already has, and the
second run passed every item.

.. image:: ../doc/images/vpu_top_metal_change.png
   :width: 300

The picture (``make metal-pictures``) shows what release 1.7 drew (green) and took away (red) on Metal1 to Metal4
and their vias, over the cells' Metal1 in grey, in the window 880 to 960 µm by 1,060 to 1,210 µm.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.6
     - release 1.7
   * - sign-off verdict, ``--release``
     - PASS, PASS
     - PASS, PASS
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted (target at most 60)
     - 
     - 6
   * - frozen: base layers, clock tree, held layers
     - 
     - 0 changes each
   * - setup, hold (sign-off, all corners)
     - +1.096, +0.080 ns
     - +1.096, +0.080 ns
   * - flat timing: setup slow, hold fast, hold slow
     - +0.811, +0.073, +0.286 ns
     - +0.811, +0.073, +0.286 ns
   * - ``fault_irq`` D, setup slow / hold fast (sign-off parasitics)
     - +5.285 / +0.313 ns
     - +5.283 / +0.314 ns
   * - ``axi_rdata[4]`` D, setup slow / hold fast (sign-off parasitics)
     - +4.410 / +0.315 ns
     - +4.376 / +0.316 ns
   * - through the new mux, setup slow / hold fast
     - 
     - +4.376 / +0.604 ns
   * - power with the four slices, workload, typical
     - 205.37 mW
     - 205.37 mW
   * - static IR drop, worse rail
     - 0.274%
     - 0.274%
   * - wire length
     - 1,262,600 µm
     - 1,262,763 µm
   * - hold buffers
     - 1.04%
     - 1.04%
   * - spares used
     - 
     - 1 mux and 1 high tie of ``spare_regfile_c06``
   * - masks changed (``make changed-masks``)
     - 
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
   * - scan shift through every chain, chain description
     - 13,531 flops
     - 13,531 flops, equal to release 1.6's

The flat timing's worst paths lie elsewhere and equal release 1.6's (its judge run again on release 1.6's working
build for the slow-corner hold). The changed registers' slacks come from ``make metal-routed-timing``, which reads sign-off's
parasitics of each release at each corner. ``make own-checks-metal`` passed every check of the spare base on the
changed top (flat timing, clock tree, channels, hold share, IR split, views, approved cells in every netlist and
database, the stricter antenna deck, ``scan_en`` in capture, the floorplan check), and ``make check-spares-metal``
held the used spares to the edit log, every other spare to the base's rules, the used spares to the register
file's region and a buffer and an inverter free. ``make handoff-metal`` built the bundle, the standalone SDC files
read back with 0.0 ps difference, ``make lef-compare-metal`` found the abstract equal to release 1.6's in shapes and
antenna figures, and ``make chains-compare-metal`` found the chain description equal line for line.

Checks seen to fail on a bad input
----------------------------------

- ``plan.py`` on release 1.6's netlist against itself: ``no register differs``, exit 1.
- ``edit.tcl`` with a fanout limit of 5: ``a touched net has 6 loads, over the limit of 5``.
- ``wires.py cut`` with Metal2 held: no wiring can be cut, exit 1. ``wires.py splice`` with Metal3 held:
  ``a new branch uses a held layer``, exit 1.
- ``judge.py`` on the flow's constraints: four hold faults, exit 1. The equivalence wrapper without
  ``--layout-register``: no verdict, exit 1.
- ``chains-compare-metal``'s comparison on a copy with one digit changed: ``differ``, exit 1.
- The spare check, the changed-mask list and the edit log table on their cases in CI.

Not run or open
---------------

- The tie for ``fault_irq`` is the high tie of the cluster that the change frees, but the spare base ties no spare
  input high, so its load rises from 1 to 2 instead of falling.
- A tap whose branch would need a held layer stops the flow at the cut or splice. The plan does not then look for
  another tap.
- The random screen of the plan can miss a candidate that only the full check would accept. The full check is
  limited to cones of 26 inputs.
- DRC density is unchecked, as in release 1.6.
