Closure at RTL freeze
=====================

This record covers the work between the first sign-off of both levels (``signoff_2``, commit ``d4eac8b``) and the
closure run ``signoff_3``: the outline goals, the surviving mutants, the bench assertions, the measured size, and
the two thin figures of ``signoff_2``, one of which led to a change of the flow. The RTL did not change.

Outline goals
-------------

The locked limits now bound ``die_area_um2`` at both levels: 1,157,100 um2 for the slice (1,075.68 um square,
1,157,087.5 um2) and 5,662,500 um2 for the top (2,232.48 x 2,536.38 um, 5,662,417.6 um2). Both are the outlines
that the specification derives, so no goal was listed as pending. Neither outline moved in this work.

Slice hold at the scratchpad inputs
-----------------------------------

``signoff_2`` left the slice 30 ps of hold at the fast corner, on lane A's scratchpad input ``A_DIN[8]``, although
hold repair aimed at 100 ps. We timed the same netlist in OpenSTA, one session per set of parasitics::

     3   91.7866    0.1987    0.2570    0.7658 v u_lane_a.u_copy.write_word[8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    3.0245    0.0200    0.0820    0.8478 v rebuffer3953/X (sg13g2_buf_1)
     1    2.6198    0.0127    0.0384    0.8862 v hold7279/X (sg13g2_buf_1)
     1    6.5916    0.0199    0.0424    0.9286 v hold7280/X (sg13g2_buf_1)
                    0.0266    0.0001    0.9287 v u_lane_a.u_copy.u_scratchpad.u_macro/A_DIN[8]
                              0.3533    0.8984   library hold time
                                        0.0303   slack (MET)

The launching register also drives lane A's signature register, which is placed about 520 um to the south, and
repair buffered the short branch to the SRAM. The last hold repair ran at global route, where the estimate put
122 fF on that wire and extraction found 91 fF. The flow also timed its fast corner at the platform's nominal
capacitance, where sign-off extracts 0.88 times nominal, so the register switched sooner at sign-off than repair
had assumed, and the SRAM's clock branch came out 12 ps later.

=========================================  =====  ====  =========  =====
parasitics of the same netlist (ps)        clk-Q  skew  SRAM hold  slack
=========================================  =====  ====  =========  =====
global-route estimate, nominal (repair)    316.6  -1.3      350.3  119.4
global-route estimate, capacitance x 0.88  296.2  -1.5      351.0   92.4
sign-off extraction, nominal capacitance   272.0  13.1      352.9   49.0
sign-off extraction, fast corner (x 0.88)  257.0  11.5      353.3   30.3
=========================================  =====  ====  =========  =====

Over the 186 timed SRAM inputs the step from the estimate to sign-off cost 25 ps on average (5th percentile 53 ps,
worst 89 ps), 13 ps of it from the missing 0.88 scale, against 9 ps at other endpoints. Two faults of the flow lie
behind this, and both were mended:

- Every stage now sets the wire capacitance at each corner as sign-off extracts it, 1.12 times nominal at the slow
  corner and 0.88 at the fast one (``flow/corner_rc.tcl``), and the slice's timing views scale their extraction in
  the same way, as the top's views already did.
- Slice hold repair aims 0.15 ns past each requirement, which covers the worst step seen from the estimate to
  extraction.

The first change alone, tried on a scratch build, gave the slice +21.8 ps of hold at ``A_DIN[29]`` (the same kind
of write-bus path), so the margin was raised as well. With both, the top's synthesis saw new slice views, and the
timing-driven placer then folded ``rs_ready``'s port buffer into the logic behind it, which sign-off's
``port_buffers`` item failed. The top now buffers any such port again after global placement and keeps every signal
port's net from there on (``flow/vpu_top/scan_stitch.tcl``), which gave three ports their buffers back.

``make signoff RECORD=--record JOBS=8`` then ran on a clean clone of commit ``4c89e11`` (run ``signoff_3``, 28
minutes): both levels SIGNOFF PASS, the scan shift simulation passed on all nine chains, and every own check
passed. Its figures are recorded in ``runs/signoff.csv``.

======================================  ===============  ===============
figure                                  ``signoff_2``    ``signoff_3``
======================================  ===============  ===============
slice setup, slow corner                +0.399 ns        +0.806 ns
slice hold, fast corner                 +0.030 ns        +0.070 ns
slice hold buffers                      1,318 (3.00%)    1,828 (4.14%)
slice placed instances                  22,212           22,697
slice power, workload, typical          42.6 mW          43.1 mW
top setup, slow corner                  +1.029 ns        +0.925 ns
top hold, fast corner                   +0.100 ns        +0.102 ns
top hold buffers                        661 (1.30%)      406 (0.77%)
top synthesized cells, placed           9,721, 15,115    9,819, 14,997
top power with the slices               204.0 mW         206.1 mW
flat setup, slow / hold, fast           +0.398 / +0.030  +0.759 / +0.070
flat hold into ``op_*`` / ``vd_*``      +0.220 / +0.362  +0.268 / +0.373
IR drop, slice + top (worse rail)       0.322%           0.342%
======================================  ===============  ===============

The slice's worst hold is now lane A's scratchpad input ``A_DIN[1]``, +70 ps, and its worst setup runs from lane B's
scratchpad word to its output word. The top's synthesis changed with the slice views (9,819 cells), and the top's
own hold buffers fell from 661 to 406, because the slice views' clock-to-output now carries the fast corner's
smaller capacitance.

Points of the RTL check left to random cycles
---------------------------------------------

The sign-off command's ``rtl`` check of the slice in ``signoff_2`` proved 7,322 of its 7,817 compare points and
left 495 to 20,000 random cycles, all of them next-state points of registers, which passed (a fresh run of the check
on the same netlist gave the same count)::

    1748 of 2243 registers' next states proved
    not a full proof: 495 of 7817 compare points rest on 20000 random cycles

==============================  ======  ================================================================
group                           points  undecided bits
==============================  ======  ================================================================
lane A multipliers (3)             129  ``high_q[25:4]`` and ``low_q[24:4]`` of each partial product
lane B multipliers (4)             160  ``high_q[23:4]`` and ``low_q[23:4]`` of each partial product
lane A accumulators                125  bits 10 to 41 of the real and imaginary sums of both accumulators
lane B accumulators                 81  scattered bits 7 to 41
==============================  ======  ================================================================

The check gives each point a budget of 3,000 conflicts. The upper bits of each partial product are true
multiplications, which synthesis maps to a structure unlike the RTL's, and a miter of two multipliers grows far
beyond that budget with the width. Each accumulator is a 42-bit sum of three operands, which synthesis merges into
a carry-save stage and one fast adder, so nothing inside matches the RTL's chained adders. It is not sequential
depth: every point is a one-cycle cone between paired registers, all 128 signature bits and all 924 macro inputs
are proved. The same bits are covered by the ``equiv`` check of the final netlist against the synthesized one,
which leaves no point undecided, and by the layout flow's own equivalence proof of the placed netlist against the
RTL. On the layout of ``signoff_3`` the check leaves 482 points to random cycles, the first of them lane A's
accumulator bits, and finds no difference in 64 random runs of 20,000 cycles.

Surviving mutants
-----------------

The mutants check drew the same mutants before and after this work. Three survived inside the bars in
``signoff_2``, and a real attempt was made on each:

=======  =====  ===========================================================================================
level    no.    place and change
=======  =====  ===========================================================================================
slice    102    ``rtl/slice/vpu_lane_a.sv:272``, ``~reset_n`` stuck at 1 in ``valid_q[5] | ~reset_n``: the
                output word's clock gate is always enabled
slice    105    ``rtl/slice/vpu_lane_a.sv:207``, ``~flush`` stuck at 1 in the load of ``g_acc[0]``
top      109    ``rtl/slice/vpu_slice_control.sv:33``, ``reset_n`` stuck at 1 in ``!reset_n`` of
                ``u_slice0.u_control.ready``
=======  =====  ===========================================================================================

109 leaves slice 0's ready flag unknown after power-up. The testbench cannot see it, because the top ANDs the
ready flags of all four slices for both ``sb_ready`` and ``STATUS.READY``, and the other three still clear in the
same cycle. The four-state reset test (``make reset-x``) now reads ``STATUS`` after the memory clear, which must
be READY alone with OKAY, then sets ``RUN`` and waits for ``sb_ready``. With the mutant applied by hand to slice 0
in a scratch copy it fails::

    STATUS after the memory clear reads 0000000X (response 00), expected 00000001
    sb_ready is x with RUN set after the memory clear
    RESET-X FAIL: control outputs unknown in 80 cycles, 2 wrong values

The unchanged design passes. The sign-off command runs only its Verilator bench, so 109 still counts as a survivor
there.

No port shows 102 or 105, in two states or four. 102 reloads the output word in every cycle, where the design holds
it while no slot is valid, so only the slice's ``res_data`` changes, and only in cycles without a valid beat. The
top's result FIFO writes a beat only when ``res_valid`` is high, and the signature takes the word only on a valid
slot. ``res_data`` is unknown after reset in the design too, so the four-state test sees nothing new, and the
specification does not say that ``res_data`` holds between beats. 105 lets accumulator 0 take a product at a
rollback instead of clearing. Accumulators are read only by the dump slots of a CMAC block, and slot 0 of every
block restarts accumulator 0 before any dump, replays included. Probes in scratch copies of the RTL showed both
situations in the present runs (102 in 14 to 2,395 cycles of each run; 105 three to five times in the rollback,
reset_both and random runs), and every run still passed. A bound assertion would see either, but the sign-off
command simulates each mutant as one flattened module, in which no bind attaches, and its bench may not reach
inside the design at all (see the next section). Both stay listed in the README.

============  ======================  ========================
level         all, caught             control, caught
============  ======================  ========================
slice         30 of 30 (100%)           18 of 20 (90%)
top           30 of 30 (100%)             19 of 20 (95%)
============  ======================  ========================

Bench assertions
----------------

The rules that the RTL's assertions held before they were taken out are now checkers in ``tb/``, bound into the
RTL modules and armed once their own synchronized reset has acted:

========================================  ====================================================================
bound into                                rule
========================================  ====================================================================
``vpu_copy_engine`` (8 copies)            each checkpoint address is written exactly once for each committed
                                          block, and never before that block's commit verdict; the copy window
                                          opens the cycle after the verdict at the slice's input register
                                          (E+7); after a rollback or reset all 256 scratchpad addresses are
                                          rewritten, and after a reset all 256 checkpoint addresses cleared,
                                          before the first slot is accepted
``vpu_lane_a``, ``vpu_lane_b`` (8)        the signature absorbs exactly the word pair of each written slot
                                          (seed on the first, inject flip included) and holds otherwise
``vpu_reg_bridge``                        each accepted AXI write acts at most once in the core domain, none
                                          during the AXI reset, and an OKAY answer means it acted
``vpu_distributor``                       no coefficient write lands while a block is unreleased or starting,
                                          or while ``RUN`` is set
========================================  ====================================================================

With the three files in the sign-off bench, the bench passed at both levels but the design check refused it::

    fail bench/inside: 5 places where the bench reaches inside the design:
    tb/vpu_rules_slice.sv:187 bind vpu_copy_engine, ...

That is a stated rule of the command, so the rules run instead in ``make bench-rules``: the twelve runs of the
bench on the RTL of both levels in the simulator, with the rules bound (19 s, all 12 pass), on every landing.
Netlist runs are unchanged, because no netlist run includes the rules. Each rule fired on a broken copy of the RTL
in a scratch folder (not committed), with the bench run of the sign-off command:

==============================================================  ===============  ===========================================================
broken copy                                                     first failure    message
==============================================================  ===============  ===========================================================
copy starts one cycle early (lane A copy from stage 3)          workload 2870    copy of a committed block ended without checkpoint address 0
the same, committed flag not cleared at the block's end         workload 2613    checkpoint address 0 written before a commit verdict allowed it
copy valid for two stages                                       workload 2607    checkpoint address 0 copied twice for one committed block
restore skips scratchpad address 17                             rollback 3175    first slot after the rollback accepted before scratchpad address 17 was rewritten
memory clear skips checkpoint address 9                         workload 2346    first slot after the reset accepted before checkpoint address 9 was cleared
lane A signature absorbs in stage 5 too                         workload 2352    signature changed in a cycle with no slot written
lane B signature without the inject flip                        rollback 4147    signature did not absorb exactly the word pair of the slot written
bridge acts on a request for two cycles                         axi 534          an AXI write acted more than once in the core
bridge acts while the AXI reset is held                         reset_axi 3536   an AXI write acted during the AXI reset
INJECT write never acts                                         axi 534          AXI write answered OKAY without acting in the core
coefficient write ignores the run and unreleased condition      axi 5988         coefficient write landed while RUN was set
==============================================================  ===============  ===========================================================

Two of these, the memory clear that skips an address and the write that acts twice, fail no run of the bench
alone. ``make bench-rules`` itself fails on the second (4 of 12 runs pass, "an AXI write acted more than once in
the core"). The checkers take the verdict and the coefficient table's write pins by upward names
(``u_control``, ``u_coef``), so renaming those instances breaks the bench's compile.

Size
----

``scripts/size_table.py`` counts the synthesized netlists and the routed DEFs by level and by unit and writes the
tables that the specification, section Size, includes (``make size-table``). Its totals equal the sign-off
command's ``size`` figures: synthesized cells count every cell of the netlist but the macros and the slice
instances, and placed instances count every component of the DEF but fill cells and macros. The synthesized
netlists are flat, so a cell without a name of its own goes to the unit of the registers, macros or ports that it
feeds.

===========  ===========  ==========  =====================================================
level        synthesized  placed      largest additions of the layout
===========  ===========  ==========  =====================================================
slice        17,730       22,697      1,971 repair buffers, 1,828 hold, 1,064 ties, 385 clock
top          9,819        14,997      2,216 repair buffers, 1,165 diodes, 811 ties, 704 clock
block        80,739       105,785     with 18 SRAMs; 190,318 fill cells not counted
===========  ===========  ==========  =====================================================

A bad input (``tests/cases/size_table_stray.v`` and ``.def``, a buffer with a name of no category) makes the script
stop with "spare_buffer_1 (sg13g2_buf_1) matches no category", and a missing file stops it too.

What was not run or not checked
-------------------------------

- The two slice survivors (102, 105) have no test that kills them, for the reasons above.
- The bound rules run only in ``make bench-rules``. The sign-off command's coverage and mutants checks do not see
  them, and they were not run on netlists.
- A hold repair on extracted parasitics after routing was not tried. The margin of 0.15 ns covers the estimate's
  error seen here, on this layout only.
- DRC density was not checked, and the IR figures assume ideal supplies at the top's straps.
