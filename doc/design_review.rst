==========================
regen-vpu design review
==========================

Before any design work the plan was reviewed in three independent passes, each
given only the requirements, the plan and the kit's data. The passes worked
concrete cases through the plan and reported only faults that they could show,
and findings reported by more than one pass are merged. A second review of the
corrected plan added the last three rows. The plan's section on the spare base
was reviewed in one further pass, given only the requirements and the plan,
which added rows R21 to R24, and its section on the metal-only ECO in one more
pass of the same kind, which added rows R25 to R28. Each fix below is part of *regen-vpu
specification*, and each row names the testbench run, model or layout run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A coefficient written while block 41 streams lands in the idle cycles
       before block 41's verdict. If block 41 rolls back, its replay uses the
       new coefficient and commits a result that no fault-free run gives, and
       both tables change together, so no signature sees it.
     - serious
     - Coefficient writes are accepted only while the engine is stopped and
       no block is unreleased, and otherwise answer SLVERR with no effect.
     - axi, rollback
   * - R2
     - A one-cycle mismatch in ``clk`` is missed by every second ``axi_clk``
       sample, because blocks are 263 cycles apart, and a one-cycle AXI
       strobe lasts two ``clk`` cycles and acts twice.
     - serious
     - Flags, counters, the injection count and the fatal state live in the
       core domain and are read as levels. AXI writes reach the core as single
       events.
     - rollback (injected blocks of both parities), axi (one clear acts once)
   * - R3
     - After a failed verdict the top drops ``sb_ready``, but the captured
       ``st_ready`` is still high for a few cycles, so the first samples of
       the resent block go into slices that are starting the restore and are
       lost.
     - serious
     - The top clears a ready flag per slice at the rollback and sets it only
       on a rising ``st_ready``.
     - Murphi message model, rollback
   * - R4
     - ``rst_n`` falling late in a cycle that writes a coefficient clears the
       SRAM enable and address registers inside the macro's setup window and
       can corrupt a word that the tables keep. An AXI reset can likewise
       change a configuration field just before the core samples it.
     - serious
     - Registers that drive SRAM pins or feed the other domain reset
       synchronously from their own domain's synchronized reset, with both
       clocks running. The tables keep their contents over a core reset.
     - reset_core, reset_axi, reset_sweep
   * - R5
     - A complemented MISR seed makes the lanes differ by something other than
       K, and lane B memories cleared to zero make the first INTEGRATE block
       after reset fail on all attempts.
     - minor
     - Lane B's MISR holds a true signature from the same seed, and lane B's
       memories clear to all ones.
     - ops (first block after reset integrates), the reference model's K
   * - R6
     - The MISRs sit inside the slice, which had no port to carry an
       injection, so the rollback tests could not run from the ports.
     - minor
     - Slice inputs ``op_inject_a`` and ``op_inject_b``, asserted with one slot
       of each injected block.
     - rollback, fatal
   * - R7
     - With ``rs_ready`` low the distributor stops mid-block, and a coefficient
       read that waited for an idle engine never completes, which deadlocks a
       CPU that also drains the result stream.
     - minor
     - Coefficient reads are served in any cycle without a sample handshake.
     - backpressure
   * - R8
     - With the fatal state in the AXI domain, an AXI reset alone clears
       ``fault_fatal`` while the core still refuses samples, and a core reset
       alone resumes under a high ``fault_fatal``.
     - minor
     - The fatal state lives in the core domain, cleared by a core reset or
       software, and the AXI output copies it.
     - reset_core, reset_axi (each after a fatal fault)
   * - R9
     - If the top's tree reaches a slice clock pin with the top's own
       registers, the slice registers clock late by the slice's insertion
       delay, and the 119 top-to-slice inputs of each slice fail hold. The
       plan had named the opposite paths.
     - minor
     - The top's tree advances each slice clock pin by the slice's insertion
       delay.
     - flat timing at the fast corner (first full pass)
   * - R10
     - 7.142 and 14.285 ns expand to a common period in which a ``clk`` launch
       at 14.284 ns is captured by ``axi_clk`` at 14.285 ns, a 1 ps window.
     - minor
     - The AXI period is derived from the core period, 14.284 ns, in the SDC
       and the locked limits.
     - the sign-off sdc check in CI's early run
   * - R11
     - About 2,400 scan flops at 63.5 µm² already take 152,000 µm², so the
       slice's cells need 320,000 to 350,000 µm², and a 1,060 µm slice would
       start at 54% to 57% instead of 52%.
     - minor
     - The slice side (about 1,100 µm) and the top outline (about 2,280 ×
       2,580 µm) are fixed from the first synthesis.
     - first synthesis area report
   * - (a)
     - A core reset in mid-block clears the slices, but the sample buffer
       carries on from where it was, and all later blocks are shifted by the
       lost samples and wrong results commit.
     - serious
     - ``sb_replay`` pulses once after each core reset, before ``sb_ready``
       first rises, and the sample buffer rewinds to its oldest unreleased
       block.
     - reset_core, reset_sweep
   * - (b)
     - An asynchronously asserted reset reaches the registers that drive the
       SRAMs in mid-cycle and can corrupt a kept coefficient.
     - serious
     - Assertion is synchronized as well as release (two flops without
       asynchronous clear), and all registers reset synchronously from that
       output.
     - reset_sweep
   * - (c)
     - Two back-to-back AXI writes hold a level-based strobe high across both,
       so the core's edge detector sees one edge and the second write is lost
       with an OKAY response.
     - serious
     - One request and acknowledge toggle per write, with the B response after
       the acknowledge.
     - axi (writes at the maximum rate)

The section on the 160 MHz grade of *regen-vpu specification* was reviewed
later in one pass, given only the requirements, that section and the kit's
Liberty views, and looking for faults in the budgets. The pass recomputed the
SRAM read, write and hold arithmetic with the planned lead, the reuse of the
outline and layers, the scaling of the IR drop and the shift mode, and found
them right. Its three findings follow, and each fix is part of that section and
of the grade's locked limits.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - The requirements give the sample buffer 4.64 ns because its ECC decode
       and ready logic finish late in its cycle, and that delay does not shrink
       with our clock. Scaled to 65% of 6.25 ns (4.0625 ns), a west-edge input
       path using 1.9 ns would sign off, but in the chip the bit arrives at
       4.64 ns and misses the capture edge by about 0.5 ns. The same holds for
       ``sb_ready``, ``sb_release`` and ``sb_replay``.
     - serious
     - ``sb_*`` keeps 4.643 ns in the grade, which leaves 1.392 ns inside
       after uncertainty. Every ``sb_*`` input lands in a flop beside its pin,
       and every ``sb_*`` output leaves from a flop beside its pin, with only
       the port buffer between.
     - sign-off's port budget (``sdc``) and ``slack`` items on
       ``vpu_top_160``, ``make check-port-flops`` on the grade's routed top,
       and the grade's flat timing
   * - R13
     - The requirements fix the AXI4-Lite and fault budget at 40% of the
       70 MHz period, 5.714 ns. At 40% of 12.5 ns (5.0 ns) an AXI input path
       using 7.0 ns inside would sign off and miss the stated budget by
       0.43 ns.
     - minor
     - ``axi_*`` and ``fault_*`` keep 5.714 ns in the grade (6.571 ns
       inside).
     - sign-off's port budget (``sdc``) and ``slack`` items on
       ``vpu_top_160``, with ``axi_*`` and ``fault_*`` at 5.714 ns
   * - R14
     - With its 2.5 ns input delay ``scan_en`` has 3.535 ns to the scan
       flops, not the 2.285 ns that the section first gave. The branch that
       forces the SRAM enables off also loses the 0.3 ns lead and up to
       1.13 ns of enable setup, which leaves about 2.1 ns from the south pin to lane A's
       scratchpads at the north edge of the upper slices, about 2.7 mm away
       (2.94 ns at 140 MHz).
     - minor
     - The specification gives both budgets, and flat timing reports the
       SRAM-enable branch of ``scan_en`` on its own.
     - the grade's flat timing in the functional mode, with the two branches
       of ``scan_en`` reported apart (``make check-flat-capture``)

The section on per-slice injection of *regen-vpu specification* was reviewed in
one pass, given only the requirements and that section, looking for faults in
ordinary operation, at limits and mode changes, and against the budgets. Its
three findings follow, and the section was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - With ``SKIP`` = 0xF an injected attempt commits, which no earlier
       release reaches. With ``COUNT`` = 1 and blocks back to back, block N+1
       starts before N's verdict. Taken as injected while ``COUNT`` still reads
       1, it would give two injected attempts for one count, and ``COUNT``
       could wrap, after which every attempt is injected.
     - serious
     - The released rule decides: an attempt is injected only while ``COUNT``
       exceeds the injected attempts still waiting for their verdict, and
       ``COUNT`` never drops below 0. So ``COUNT`` = n gives exactly n
       injected attempts.
     - the patched testbench's runs with ``SKIP`` = 0xF and ``COUNT`` = 1 and
       2 on back-to-back blocks
   * - R16
     - A new flop clocked from the nearest leaf by distance alone ignores its
       clock gate: a flop that synthesis puts behind a gate would load every
       cycle, and a nearest leaf can be an SRAM's clock net or, in the grade,
       a lead chain 0.3 ns early.
     - serious
     - Each new flop takes a leaf of the tree that synthesis gives it, never
       an SRAM's clock net, a lead chain or a slice's clock pin net.
     - the ECO configurations' ``equiv`` and ``frozen`` (``clock_tree``)
       items, and the patched testbench's run writing ``SKIP`` during a block
   * - R17
     - The section first claimed that per-slice injection also covers the
       rollback of each slice. Every slice acts on the one global verdict, so
       injection into slice 0 alone sends slices 1 to 3 the same rollback as
       all-slice injection.
     - minor
     - The claim is removed. The restore stays covered by the replayed
       results of integrating blocks.
     - the released testbench runs of rollback under injection with
       ``INTEGRATE`` set
   * - R18
     - The compact derivative cannot start at the specification's 52%. Its
       SRAMs and synthesized cells, 586,365 µm² with the scan flops, need a
       1,062 µm core at 52%, which is release 1.0's outline, 25% over the
       derivative's goal. The plan's list of what does not change said
       nothing, so a floorplan check held to 52% would fail, and one quietly
       moved to 65% would hide the change.
     - serious
     - The plan states the departure and its reason. The derivative starts
       at 65.5% by design, releases 1.0 to 1.4 keep 52%, and every other
       limit stands. The floorplan check holds the derivative to its own
       planned starting utilization, and the figure is stated wherever the
       derivative's figures are given.
     - ``make slice-compact-checks`` in CI, ``make
       check-floorplan-compact-cases`` (release 1.0's placed slice fails the
       derivative's utilization range), and the derivative's row in the
       README's targets table
   * - R19
     - The top's outline goal was first sized on release 1.2's cell area,
       which came from an ECO, and left 0.13% of margin. A fresh top routes
       to about 378,700 µm², and at release 1.0's spine density of 66% that
       needs a 369 µm spine and a 4.70 mm² die, over a goal of 4,700,000 µm²
       before the rows are rounded.
     - minor
     - The spine is sized on a fresh layout's area at 66%, and the goal is
       4,750,000 µm² (16% under release 1.0), which leaves about 25 µm of
       spine height for whole rows and the spine's keep-outs.
     - the ``die_area_um2`` goal of ``vpu_top_compact`` (4,726,875 µm²)
   * - R20
     - The top's width was computed with a 40.00 µm channel, which is not a
       whole number of 0.48 µm sites. Rounded up it is 40.32 µm, over the
       limit of 40 µm.
     - minor
     - The plan takes release 1.0's 39.84 µm (83 sites), and the top's
       macro placement keeps the columns whole track pitches apart.
     - ``make check-channels`` in ``make own-checks-compact``, and the
       84-site case of ``make check-floorplan-compact-cases``
   * - R21
     - Spares counted at global placement break the floorplan check, and the
       outline cannot absorb them. Release 1.5's slice measured 69.3% there
       against the check's range of 64 to 70%. The clusters add about 0.8
       points, so a database that holds them reads over 70% on every build,
       and the die is already at its limit of 925,000 µm². Spares that the
       placer moves with only their tie, clock and chain nets drift out of
       their regions.
     - serious
     - The plan gives the measured 69.3%. The spares are placed by script
       after the global-placement database that the check reads and before
       detailed placement, the clock tree and scan stitching, and the routed
       figure is given as about 71.4%.
     - the floorplan check on ``placed_base/`` in ``make slice-spare-checks``
       (CI) and ``make own-checks-spare``, and ``make check-spares`` holding
       each cluster to its region after routing
   * - R22
     - The spare flop's output drives the chain, but the plan required every
       spare output unloaded. A spare check written to that rule fails on
       every spare flop, and a stitcher that obeys it leaves the flops out of
       the chains.
     - serious
     - Spare gates have tied inputs and unloaded outputs. The spare flop has
       its data input and reset tied, its clock from the tree, its scan pins
       from the chain, and its output drives only the next scan input. The
       spare check holds exactly this.
     - ``make check-spares``, and ``make check-spares-cases`` (a flop whose
       output drives logic, a gate with a floating input)
   * - R23
     - The plan called the base a drop-in, but its chains are longer. About
       170 spare flops join the top's five chains of 13,359 flops, so a chip
       that keeps release 1.5's patterns loads every bit dozens of places
       from its flop, and the flush test fails.
     - serious
     - The drop-in covers the outline, pins, pin order, abstract and grid.
       The hand-off's chain description is new, and the integration notes
       say that the chip's scan patterns must be generated again.
     - ``make slice-spare-scan-shift`` and ``make top-spare-scan-shift``
       through every chain, the latter against the hand-off's chain
       description
   * - R24
     - The register file's clusters were sent to the south edge, where there
       is only the channel. Clusters there would sit in the channel or in the
       die margin about a millimetre from the register file, and its
       ``axi_clk`` spare flops would need a tree branch down the channel.
     - serious
     - The register file's clusters sit among its cells at the spine's
       centre, and their flops take ``axi_clk`` beside its AXI-domain
       registers.
     - the region rule of ``make check-spares`` and the spare map
   * - R25
     - Rerouting a whole touched net would change the held layers. The
       ``IRQ_EN[1]`` net, the read-mux term and the decode nets stay loaded by
       other cells, and at the spine's centre the top routes signals up to
       TopMetal1, so a net rerouted whole would lose its Metal5 or TopMetal1
       shapes, and the mask list would gain Metal5. A branch rerouted wholly
       in Metal2 to Metal4 onto a spare's small gate could also break the
       antenna rule, and a diode would be a new cell.
     - serious
     - A touched net keeps its release 1.6 wiring, only the segments to moved
       pins are cut, and only new branches are routed, on Metal2 to Metal4 with
       every other wire fixed. A cut or branch that needs a held layer stops
       the flow. Branches are kept short, and both antenna checks run on the
       result.
     - sign-off's frozen comparison with the held layers and its antenna
       check, the stricter deck in ``make own-checks-metal``, and the
       changed-mask list of ``make changed-masks``
   * - R26
     - The spare ties drive up to 8 inputs, so moving the pin that read
       ``IRQ_EN[1]`` onto a full tie net gives 9 loads, and a tap on a decode
       net or a repair-tree leaf that already carries 8 loads fails the same
       way. No buffer can be added.
     - serious
     - A tap only on a net with at most 7 loads in release 1.6, or one that
       the change relieves. A pin moved to a tie takes a tie of the cluster
       whose inputs the change frees. Spare buffers stay free for a split.
       The edit step stops on a touched net over 8 loads.
     - sign-off's fanout check, and the spare check with the edit log, seen
       to fail on a case with a ninth load (``make check-spares-cases``)
   * - R27
     - A full decode of the ``INFO`` offset qualified as the existing read is
       an AND of about 13 literals, 12 two-input gates and the OR, which would
       use every gate of the region's three clusters and leave nothing for a
       hold fix. The mix has no OR2.
     - serious
     - The change reuses the partial decodes already on nets. The decode that
       serves ``INFO``'s bit 1 goes onto a spare mux's select, with a tie-low
       on one data input, so the change takes one mux.
     - ``make metal-plan`` (each change checked over all its cone's inputs),
       the edit log against the spare map, and sign-off's equivalence with
       the resynthesized patched netlist
   * - R28
     - Two of the five new tests cannot fail on release 1.6: ``IRQ_EN[1]``
       already reads back, and ``MISMATCH`` masked by ``IRQ_EN[0]`` is
       unchanged. A masking test that writes ``IRQ_EN`` = 0 with ``FATAL`` set
       sees no masking, so a mutant that swaps the enable bits survives it.
     - serious
     - The three tests of what changes must fail on release 1.6's RTL, the
       other two are regression tests, and the masking test runs with
       ``FATAL`` clear and ``MISMATCH`` set, ``IRQ_EN`` = 0b10 giving 0 and
       0b01 giving 1.
     - ``make metal-bench-base`` (the three fail on release 1.6's RTL, run
       record metal_tests), ``make metal-mutants`` and sign-off's bench on
       ``vpu_top_metal``
   * - R29
     - Block N fails, and block N+1's first sample is accepted one or two
       cycles before the ``sb_replay`` pulse. The top sees that handshake in
       the cycle of the verdict or in the cycle after it and drops it, and
       nothing counts N+1 as started. ``STATUS.UNRELEASED`` reads 1, the
       resend of N+1 is taken as a new block with the operation in force at
       the resend, and with ``RUN`` cleared meanwhile it is never taken, so a
       ``COEF[n]`` write goes through while the buffer holds N+1.
     - serious
     - A first sample dropped in those two cycles counts its block as
       unreleased and stores the operation of its handshake, so the resend is
       a replay. The distributor keeps one flag for the cycle after the
       verdict.
     - test ``discarded_start`` in the bench of ``vpu_top_spare2`` and
       ``vpu_top_160_mended``, at each spacing from 1 to 7 cycles before the
       pulse, failing on release 1.7's RTL at 1 and 2 (``make
       spare2-bench-base``), and ``make spare2-mutants``
