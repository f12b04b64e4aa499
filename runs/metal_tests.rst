Tests of the metal revision (release 1.7)
=========================================

Release 1.7 changes two things in the register file: ``FATAL`` raises ``fault_irq`` whatever ``IRQ_EN`` holds,
and ``INFO[7:4]`` (``METAL_REV``) reads 1. The bench patch of the metal series adds five tests. Three check what
the revision changes and must fail on release 1.6's RTL, and two check what it keeps and must pass on both.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - test
     - checks
     - bench run that carries it
   * - ``fatal_irq``
     - ``FATAL`` with ``IRQ_EN`` = 0 gives ``fault_irq`` = 1, and clearing ``FATAL`` with ``MISMATCH`` masked
       drops it
     - ``+test=fatal +then=inject_count,fatal_irq``
   * - ``info_revision``
     - ``INFO`` reads 0x0000_0012
     - ``+test=axi +then=inject_fields,info_revision,irq_enable_readback,irq_mask``
   * - ``reset_axi_irq``
     - an AXI reset alone of 4 ``axi_clk`` cycles with ``FATAL`` set and ``IRQ_EN`` = 0b11 before it: the fault
       outputs are 0 from the third edge of the reset, 0 at the first two edges after ``axi_aresetn`` rises and
       111 from the third on, and ``IRQ_EN`` reads 0 after it
     - ``+test=reset_axi +then=inject_reset_axi,reset_axi_irq``
   * - ``irq_enable_readback``
     - ``IRQ_EN`` reads back 0b10, 0b01, 0b11, 0b10 (from 0xFFFF_FFFE) and 0
     - the ``axi`` run
   * - ``irq_mask``
     - ``FATAL`` clear and ``MISMATCH`` set: ``IRQ_EN`` = 0b10 gives ``fault_irq`` = 0, 0b01 gives 1, 0 gives 0
     - the ``axi`` run

The bench keeps its twelve runs. Existing expectations follow release 1.7: the fault monitor, which compares the
three fault outputs with the bench's model in every cycle, now expects ``FATAL`` OR (``MISMATCH`` AND
``IRQ_EN[0]``), the register model expects ``INFO`` = ``{METAL_REV, NUM_ACC}``, and the ``INFO`` read at the
start of every run takes ``NUM_ACC`` from bits [3:0] and accepts any ``METAL_REV``. The register model is checked
in every run, so a wrong ``INFO`` fails all twelve. The Python model has no patch, because it models neither
``fault_irq`` nor ``INFO``.

Runs
----

::

    make metal-bench-base
    make metal-bench
    make metal-mutants

Release 1.7's bench on release 1.6's RTL
----------------------------------------

``metal-bench-base`` runs each new test alone with the simulator on release 1.6's RTL and release 1.7's bench, in
``build/metal/bench_base``. It passes only if each changed-behaviour test ends in ``BENCH FAIL`` with a failing line
of its own and the two regression tests end in ``BENCH PASS``. The failing lines:

::

    fails as expected  fatal_irq
        ERROR at cycle 2700 (19283000): fatal_irq: fault_irq, fault_fatal, fault_mismatch = 011, expected 111 with IRQ_EN 00
    fails as expected  info_revision
        ERROR at cycle 2391 (17077000): info_revision: INFO reads 00000002 (0), expected 00000012 with METAL_REV 1
    fails as expected  reset_axi_irq
        ERROR at cycle 2716 (19398000): reset_axi_irq: fault outputs 011 at axi_clk edge 3 after axi_aresetn rose, expected 111 from edge 3
        ERROR at cycle 2718 (19412000): reset_axi_irq: fault outputs 011 at axi_clk edge 4 after axi_aresetn rose, expected 111 from edge 3
        ERROR at cycle 2720 (19426000): reset_axi_irq: fault outputs 011 at axi_clk edge 5 after axi_aresetn rose, expected 111 from edge 3
    passes  irq_enable_readback
    passes  irq_mask
    release 1.7 bench on the RTL under build/eco/src/: 0 unexpected results

The target was seen to fail on a bad input. Pointed at release 1.7's RTL (``METAL_BASE_RTL=build/metal/src/``),
it reported ``NOT FAILED`` for ``fatal_irq``, ``info_revision`` and ``reset_axi_irq`` (each ``BENCH PASS``),
``3 unexpected results``, and make stopped with an error.

The three runs that carry the new tests also fail on release 1.6's RTL as whole runs, first on ``read of 024
returned 00000002, expected 00000012``.

Whole bench on release 1.7's RTL
--------------------------------

``metal-bench`` runs ``signoff run signoff/vpu_top_metal.toml --only lock,design,bench --out
build/metal/signoff_bench`` on the patched sources in ``build/metal/src``:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 80 s
    figures: bench_block_cycles=263 bench_cycles=6105
    SIGNOFF PARTIAL vpu_top_metal (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

All twelve runs end in ``BENCH PASS``. The bench took 80 s with its own build (90 s in a first run of the same
target), against 81 s for release 1.4's patched bench (``vpu_top_160_inject``). The largest run is still 69,745
cycles. The twelve runs also passed one by one with the simulator, called as the make rules call it.

The ``reset_axi_irq`` test prints the edge that it measured:

::

    reset_axi_irq: fault_irq rose at axi_clk edge 3 after axi_aresetn rose

That is the AXI reset synchronizer's two stages and the fault output register. The bench releases
``axi_aresetn`` half a ``clk`` period before an ``axi_clk`` edge, so the count has no setup ambiguity in
simulation.

Mutants of the changed lines
----------------------------

``metal-mutants`` copies the patched RTL into ``build/metal/mutants/NAME`` once for each mutant, changes exactly
one line of the register file by a sed expression, and runs the three bench runs that carry the new tests with
the simulator. A mutant is killed when one of them ends in ``BENCH FAIL``. The unchanged copy (``none``) must pass
all three. The target took 47 s on 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - mutant
     - change
     - killed by
   * - ``enable_swapped``
     - ``fatal | (mismatch & irq_en_q[1])``
     - the fault monitor in all three runs
   * - ``enable_inverted``
     - ``fatal | (mismatch & ~irq_en_q[0])``
     - the fault monitor in all three runs
   * - ``fatal_dropped``
     - ``mismatch & irq_en_q[0]``
     - ``fatal`` run, ``reset_axi_irq``
   * - ``fatal_still_masked``
     - ``(fatal & irq_en_q[1]) | (mismatch & irq_en_q[0])``, release 1.6's term
     - ``fatal`` run, ``reset_axi_irq``
   * - ``fatal_late``
     - ``fault_fatal | (mismatch & irq_en_q[0])``, one edge late
     - ``reset_axi_irq`` alone (edge 3)
   * - ``or_to_and``
     - ``fatal & (mismatch & irq_en_q[0])``
     - all three runs
   * - ``or_to_xor``
     - ``fatal ^ (mismatch & irq_en_q[0])``
     - ``fatal`` and ``reset_axi`` runs
   * - ``mismatch_unmasked``
     - ``fatal | mismatch``
     - all three runs
   * - ``mismatch_dropped``
     - ``fatal``
     - all three runs
   * - ``irq_reset_high``
     - ``fault_irq`` reset value 1
     - all three runs (AXI reset monitor)
   * - ``revision_0``, ``revision_2``
     - ``METAL_REV`` 0 and 2
     - all three runs (register model)
   * - ``info_fields_swapped``
     - ``INFO`` = ``{NUM_ACC, METAL_REV}``, reads 0x21
     - all three runs (``INFO`` read at the start)
   * - ``info_field_moved``
     - ``METAL_REV`` in [11:8], reads 0x102
     - all three runs (``INFO`` read at the start)

::

    passes    none: 3 runs
    killed    fatal_late | +test=reset_axi +then=inject_reset_axi,reset_axi_irq: ERROR at cycle 12832 (91646000): reset_axi_irq: fault outputs 011 at axi_clk edge 3 after axi_aresetn rose, expected 111 from edge 3
    14 of 14 mutants killed

Every mutant was killed, so no test had to be improved. ``fatal_late`` shows that the fault monitor's settling
window hides a one-edge delay, and only the exact edge count of ``reset_axi_irq`` finds it.

Not checked
-----------

Sign-off's own mutants, coverage and gate-level runs of ``vpu_top_metal`` were not run here. The bench with the
internal rules bound was not run on the patched bench. The edge count holds for a release of ``axi_aresetn`` away
from an ``axi_clk`` edge. In silicon a release inside the first synchronizer stage's setup window can add one edge.
