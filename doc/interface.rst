==============================
regen-vpu ports and registers
==============================

In normal operation the sample buffer streams blocks of 256 beats into
``vpu_top`` on ``sb_*``, each beat carrying one sample for each of the four
slices. The block computes the operation set in ``CTRL``, checks both lanes of
each slice against each other, and streams the results out on ``rs_*``. The
last beat of each block says whether the block committed. For each committed
block ``vpu_top`` pulses ``sb_release``, and for each failed one it pulses
``sb_replay`` and takes the block again from its first sample. Software sets
the operation and the coefficients, and reads the fault state, through the
AXI4-Lite register file.

The rules below are what a testbench checks at the ports. The reasons behind
them are in *regen-vpu specification*.

Top ports
=========

Both resets are active low and all other ports are active high. The clock
column gives the clock that a port is timed against at the block boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.142 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``sb_data``
     - in
     - 128
     - clk
     - four samples, channel i (slice i) in bits 32i+31 to 32i, I in the upper
       half of each word
   * - ``sb_valid``
     - in
     - 1
     - clk
     - a beat is offered
   * - ``sb_ready``
     - out
     - 1
     - clk
     - the block accepts a beat, from a flop
   * - ``sb_release``
     - out
     - 1
     - clk
     - one-cycle pulse at each commit, the oldest unreleased block may be freed
   * - ``sb_replay``
     - out
     - 1
     - clk
     - one-cycle pulse at each rollback and once after each core reset,
       resend from the first sample of the oldest unreleased block
   * - ``rs_data``
     - out
     - 128
     - clk
     - four result words, slice i in bits 32i+31 to 32i
   * - ``rs_valid``
     - out
     - 1
     - clk
     - a beat is offered
   * - ``rs_ready``
     - in
     - 1
     - clk
     - the consumer accepts a beat
   * - ``rs_last``
     - out
     - 1
     - clk
     - with ``rs_valid``, the last beat of a block
   * - ``rs_ok``
     - out
     - 1
     - clk
     - with ``rs_last``, 1 if the block committed and 0 if it failed and will be
       resent, 0 on other beats
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, rising edges aligned
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``axi_awaddr``
     - in
     - 12
     - axi_clk
     - write address, a byte address
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - axi_clk
     - write address handshake
   * - ``axi_wdata``
     - in
     - 32
     - axi_clk
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - axi_clk
     - byte strobes
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - axi_clk
     - write data handshake
   * - ``axi_bresp``
     - out
     - 2
     - axi_clk
     - write response, OKAY (0), SLVERR (2) or DECERR (3)
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - axi_clk
     - write response handshake
   * - ``axi_araddr``
     - in
     - 12
     - axi_clk
     - read address, a byte address
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - axi_clk
     - read address handshake
   * - ``axi_rdata``
     - out
     - 32
     - axi_clk
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - axi_clk
     - read response, as ``axi_bresp``
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - axi_clk
     - read data handshake
   * - ``fault_mismatch``
     - out
     - 1
     - axi_clk
     - copy of ``FAULT.MISMATCH``
   * - ``fault_fatal``
     - out
     - 1
     - axi_clk
     - copy of ``FAULT.FATAL``
   * - ``fault_irq``
     - out
     - 1
     - axi_clk
     - interrupt, see `Fault outputs and the interrupt`_
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable, 0 in the functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, holds both synchronized resets inactive, 0 in the functional
       mode
   * - ``scan_in``
     - in
     - 5
     - scan
     - chains 0 to 3 on ``clk``, chain 4 on ``axi_clk``
   * - ``scan_out``
     - out
     - 5
     - scan
     - as ``scan_in``

The block has no ``AWPROT`` or ``ARPROT`` ports, because it would not read
them.

Sample buffer
=============

A beat is accepted in a cycle in which ``sb_valid`` and ``sb_ready`` are both
high. Beats are taken in blocks of 256, and beat n of a block carries slot n of
all four slices. The sample buffer may leave gaps anywhere, and the block may
drop ``sb_ready`` at any beat.

The sample buffer must keep each block that it has sent until ``sb_release``
frees it. At most two blocks are unreleased, because the block starts no third.
``sb_release`` frees the oldest unreleased block. On each ``sb_replay`` the
sample buffer must rewind to the first sample of its oldest unreleased block
(or to its next new block if none is unreleased). ``sb_release`` and
``sb_replay`` do not pulse in the same cycle.

``sb_ready`` is low in the cycle of an ``sb_replay`` pulse and stays low until
all four slices have finished the restore, which takes at least 256 cycles. The
first beat accepted after ``sb_replay`` is slot 0 of the block that the sample
buffer rewound to. Beats of the following block that were accepted before the
pulse are discarded, and the sample buffer sends them again after the resent
block.

``sb_ready`` is also low in the seven cycles after the handshake of each
block's last sample, while ``RUN`` is clear and no block is in progress or
unreleased, while the fatal state is set, during a core reset and its memory
clear, and while the result FIFO lacks space.

Result stream
=============

A beat is transferred in a cycle in which ``rs_valid`` and ``rs_ready`` are
both high. While ``rs_valid`` is high and ``rs_ready`` is low, ``rs_data``,
``rs_last`` and ``rs_ok`` hold.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - operation
     - beats a block
     - beat k carries
   * - CMUL, MAGSQ
     - 256
     - the output words of slot k
   * - CMAC
     - ``NUM_ACC``
     - the output words of slot 256 − NUM_ACC + k

Beats leave in slot order and blocks leave in the order in which they were
computed. A block that fails leaves all its beats, the last with ``rs_ok`` = 0,
and is then computed again and leaves again. The consumer must discard all
beats of a block whose last beat has ``rs_ok`` = 0. Each committed block leaves
exactly once with ``rs_ok`` = 1.

Register file
=============

Registers are 32 bits at 12-bit byte addresses. Bits not listed read 0 and
ignore writes. "Core" registers are reset by ``rst_n`` and "AXI" registers by
``axi_aresetn``.

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 7 9 53

   * - offset
     - name
     - access
     - reset
     - domain
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - AXI
     - [0] ``RUN``, [2:1] ``OP`` (0 CMUL, 1 MAGSQ, 2 CMAC), [3] ``INTEGRATE``
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - core
     - [0] ``READY`` (out of reset, memories initialized or restored, not
       fatal), [1] ``BUSY`` (a block started and not yet released), [2]
       ``FATAL``, [3] ``MISMATCH``, [5:4] ``UNRELEASED`` (0 to 2, blocks
       started and not released, including a partly sent block that a rollback
       discarded and that will be resent)
   * - 0x008
     - ``FAULT``
     - RW1C
     - 0
     - core
     - [0] ``MISMATCH`` (sticky, set at each failed verdict), [1] ``FATAL``
       (set when a block has failed ``RETRY_LIMIT`` times in a row)
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - 0
     - AXI
     - [0] mismatch, [1] fatal. From release 1.7 bit 1 is still written and
       read back but has no effect
   * - 0x010
     - ``RETRY_LIMIT``
     - RW
     - 3
     - AXI
     - [3:0] failures in a row that raise ``FATAL``, 0 acts as 1
   * - 0x014
     - ``INJECT``
     - RW
     - 0
     - core
     - [0] ``LANE`` (0 A, 1 B), [15:8] ``SLOT``, [23:16] ``COUNT`` (attempts to
       be injected whose verdict has not come, started or not), [27:24]
       ``SKIP`` (from release 1.4, a 1 in bit 24 + k leaves slice k out of
       every injected attempt)
   * - 0x018
     - ``MISMATCH_COUNT``
     - RO
     - 0
     - core
     - failed verdicts since core reset, wraps at 2³²
   * - 0x01C
     - ``COMMIT_COUNT``
     - RO
     - 0
     - core
     - committed blocks since core reset, wraps at 2³²
   * - 0x020
     - ``LAST_FAIL``
     - RO
     - 0
     - core
     - [3:0] slices that mismatched at the last failed verdict
   * - 0x024
     - ``INFO``
     - RO
     - 0x12
     - none
     - [3:0] ``NUM_ACC`` (2 in this design), [7:4] ``METAL_REV`` (from
       release 1.7, reads 1, also on release 1.8)
   * - 0x400 to 0x7FC
     - ``COEF[n]``
     - RW
     - none
     - tables
     - coefficient n = (offset − 0x400) / 4, I in [31:16], Q in [15:0]

Any other address, and any address that is not a multiple of 4, answers DECERR
with read data 0, and a write to it has no effect.

``STATUS`` reads 0 during a core reset, and ``READY`` rises once the memory
clear has finished. The coefficient tables are not reset and are not cleared at
power-up, so software must write all 256 coefficients before the first CMUL or
CMAC block.

Writes
------

Byte strobes are honoured on all RW and RW1C registers. A write to an RW
register acts on the value after the strobed bytes are merged. A ``FAULT``
flag in a byte that is not strobed is not cleared. A write is answered as
follows.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - write
     - response
     - effect
   * - to an RO register
     - SLVERR
     - none
   * - to ``CTRL`` with a merged ``OP`` of 3
     - SLVERR
     - none, ``RUN`` and ``INTEGRATE`` included
   * - to ``COEF[n]`` with ``axi_wstrb`` other than 0xF
     - SLVERR
     - none
   * - to ``COEF[n]`` while ``RUN`` is set, a block is in progress or
       unreleased, or the core is in reset
     - SLVERR
     - none
   * - to ``COEF[n]`` otherwise
     - OKAY
     - c[n] into table A and its complement into table B
   * - to ``FAULT`` or ``INJECT`` during a core reset
     - SLVERR
     - none
   * - to ``FAULT``
     - OKAY
     - each bit written 1 clears that flag, and a 1 in bit 1 also clears the
       retry count
   * - to ``INJECT``
     - OKAY
     - replaces ``LANE``, ``SLOT``, ``COUNT`` and ``SKIP`` (each through its own
       byte strobe) and arms the injection
   * - other RW registers
     - OKAY
     - the register takes the value

Each accepted write acts exactly once, and its response is sent only after it
has acted, in the core for ``FAULT``, ``INJECT`` and ``COEF`` and in the AXI
domain for the configuration registers (whose values reach the core one ``clk``
cycle later, before the response can be seen).

The register file serves one transaction at a time. It holds one write
address, one write data and one read address, each from its handshake until its
transaction's response is accepted, and a channel's ready is low while its
register is taken. When a read and a write are both waiting, the read is served
first.

Reads
-----

Reads of the core registers return levels taken from the core domain. A read of
``COEF[n]`` returns the word of table A. It uses the table port only when the
coefficient prefetch does not. It does not delay a sample, and while samples
flow at full rate it can wait until the idle cycles at the end of the block.
During a core reset it answers SLVERR with read data 0.

Injection and retries
---------------------

A write to ``INJECT`` arms the injection. A block attempt (resends count) that
starts after the write has acted, while ``COUNT`` exceeds the injected attempts
still waiting for their verdict, is injected. It flips bit 0 of the MISR input
of lane ``LANE`` at slot ``SLOT`` in every slice whose ``SKIP`` bit is 0. Those
slices then mismatch, ``LAST_FAIL`` reads exactly them, and as for any failed
verdict every slice restores its checkpoint, ``sb_replay`` pulses, the retry
count and ``MISMATCH_COUNT`` count the failure and the block is resent. With
``SKIP`` = 0 (the reset value) all four slices flip and ``LAST_FAIL`` reads 0xF,
as in releases 1.0 to 1.3. ``COUNT`` drops by one at the verdict of each
injected attempt and never below 0. An injected attempt that a rollback of the
block before it discards uses up nothing. So with ``COUNT`` = 3 and the reset
value of ``RETRY_LIMIT``, one block fails three times and sets ``FATAL``.

``LANE``, ``SLOT`` and ``SKIP`` are taken when an attempt starts, so a write
changes only the attempts that start after it has acted. With ``SKIP`` = 0xF
an injected attempt flips nothing and commits, but it still counts as injected
and uses up one ``COUNT`` at its verdict. The next block can then start before
that verdict, and it is injected only while ``COUNT`` exceeds the injected
attempts still waiting. So ``COUNT`` = n gives exactly n injected attempts with
blocks back to back, and ``COUNT`` ends at 0 with ``FATAL`` clear.

Releases 1.0 to 1.3 have no ``SKIP``. Their bits [27:24] read 0 and ignore
writes, so software finds the field by writing 0xF to it and reading it back.
Software that always writes ``SKIP`` as 0 sees the same behaviour on every
release.

The retry count is the number of failed verdicts in a row. It is cleared by a
commit, by writing 1 to ``FAULT.FATAL`` and by a core reset. At each failed
verdict it is incremented, and ``FATAL`` is set if it has then reached
max(``RETRY_LIMIT``, 1). With the reset value of 3, the third failure of one
block sets ``FATAL``. While ``FATAL`` is set no sample is accepted. The failing
block has been restored and ``sb_replay`` has pulsed, so after software clears
``FATAL`` the sample buffer resends the oldest unreleased block.

Fault outputs and the interrupt
-------------------------------

``fault_mismatch`` and ``fault_fatal`` are registered copies of
``FAULT.MISMATCH`` and ``FAULT.FATAL``. A ``fault_*`` output that a write to
``FAULT`` clears falls when the write's response is offered, unless a failed
verdict sets the flag again. From release 1.7 the interrupt is

   ``fault_irq`` = ``FAULT.FATAL`` OR (``FAULT.MISMATCH`` AND ``IRQ_EN[0]``)

so a fatal fault cannot be masked. ``IRQ_EN[1]`` keeps its reset value of 0
and reads back what was written, but it no longer affects ``fault_irq``. With
``FATAL`` clear and ``MISMATCH`` set, for example, ``IRQ_EN`` = 0b10 gives
``fault_irq`` = 0 and 0b01 gives 1. While ``FATAL`` is set the line can only
be dropped by clearing ``FATAL``, which also lets samples in again. With
``RUN`` clear, clearing ``FATAL`` still resends the unreleased blocks, which
can fail again, and starts no new block. A core reset with ``RUN`` clear stops
the block.

Releases 1.0 to 1.6 give ``fault_irq`` = (``FAULT.MISMATCH`` AND
``IRQ_EN[0]``) OR (``FAULT.FATAL`` AND ``IRQ_EN[1]``). Software tells the
releases apart by ``INFO[7:4]``, which reads 0 on releases 1.0 to 1.6 and 1 on
releases 1.7 and 1.8. ``INFO`` then reads 0x0000_0002 and 0x0000_0012. Release
1.8 differs from release 1.7 only where the sample buffer's first sample of a
block meets a failed verdict (*regen-vpu specification*, section Rollback),
which software needs no register to tell.

Latencies
=========

These are the bounds that a testbench may rely on. Cycles are ``clk`` cycles
unless marked. Where a figure was measured in simulation of the RTL, it is
given as well, but only the bound is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event
     - bound
   * - first samples of consecutive blocks, with ``sb_valid`` and
       ``rs_ready`` high and no rollback
     - 263 cycles apart
   * - ``sb_release`` or ``sb_replay`` after the handshake of the block's
       last sample
     - 15 cycles measured, at most 24
   * - last beat of a block offered, with ``rs_ready`` high and no earlier
       beat waiting
     - in the cycle of its ``sb_release`` or ``sb_replay`` or at most 4
       cycles later, never before
   * - ``sb_ready`` low after ``sb_replay`` (restore)
     - at least 256 and at most 300 cycles, with no fatal state and the
       result stream flowing
   * - ``sb_replay`` after ``rst_n`` rises
     - high after the 3rd edge, so first sampled high at the 4th (measured),
       at most 8 edges
   * - ``sb_ready`` first high after ``rst_n`` rises, with ``RUN`` set
     - high after the 264th edge, so first sampled high at the 265th
       (measured), at least 256 and at most 320 edges
   * - ``axi_bvalid`` after the later of the AW and W handshakes
     - at most 8 ``axi_clk`` cycles
   * - ``axi_rvalid`` after the AR handshake, registers
     - at most 4 ``axi_clk`` cycles
   * - ``axi_rvalid`` after the AR handshake, ``COEF[n]`` while samples flow
     - at most 140 ``axi_clk`` cycles (one block)
   * - ``axi_rvalid`` after the AR handshake, ``COEF[n]`` while the
       distributor is stalled or idle
     - at most 8 ``axi_clk`` cycles
   * - ``fault_*`` after the ``sb_replay`` pulse of the failed verdict
     - at most 4 ``axi_clk`` cycles

For a transaction that waits behind another, the bound counts from the
handshake of the other's response. After ``rst_n`` rises, cycles are counted
in ``clk`` rising edges, the first edge after ``rst_n`` rises being the first.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``COEF[n]`` write while blocks run
     - SLVERR, both tables unchanged, and a replay under injection commits the
       same words as a fault-free run
   * - ``COEF[n]`` write while the engine is stopped
     - OKAY, applies to the next block
   * - ``COEF[n]`` read while blocks run or while the result stream stalls
       mid-block
     - does not delay a block and does not wait on ``rs_ready``. The response
       bounds are in `Latencies`_
   * - read and write of one register, handshaken in the same cycle
     - both complete, the read first, so it returns the old value. This holds
       for ``COEF[n]`` too. A read handshaken while the write is being served
       waits for it and returns the new value
   * - back-to-back writes at the maximum rate (a write offered in every
       ``axi_clk`` cycle)
     - each acts exactly once and in order, each response after its action
   * - ``CTRL.OP`` or ``CTRL.INTEGRATE`` written during a block
     - applies from the first sample of the next new block. A resent block
       keeps the operation that it started with
   * - ``CTRL.RUN`` cleared during a block
     - the block and each resend of an unreleased block complete, then no new
       block starts
   * - ``RETRY_LIMIT`` written while a block is retrying
     - the next failed verdict compares the retry count with the new limit. A
       limit below the count raises nothing by itself
   * - ``INJECT`` written during a block
     - takes effect from the next block attempt that starts, and the attempt
       in progress is unchanged. Fields whose byte is not strobed keep their
       values
   * - ``INJECT.SKIP`` written during a block (release 1.4)
     - the attempt in progress keeps the ``SKIP`` that it started with, and
       the new value applies from the next attempt that starts, a resend of
       the same block included
   * - ``INJECT`` written with byte strobe 3 alone (release 1.4)
     - replaces ``SKIP`` only. ``LANE``, ``SLOT`` and ``COUNT`` keep their
       values, and the write arms nothing that ``COUNT`` does not already
       allow
   * - ``FAULT`` clear in the same cycle as a failed verdict
     - the verdict wins and the clear has no effect in that cycle. ``MISMATCH``
       stays set and the failure is counted, and a ``FATAL`` clear does not
       reset the retry count, which counts the failure on top of its old
       value
   * - rollback while the result stream is stalled
     - the verdict does not wait. The failed block's last beat waits with
       ``rs_ok`` = 0, the resent block's beats queue behind it as space
       allows, and nothing is lost or reordered. Note that with ``rs_ready``
       low the FIFO stops the samples within 14 beats, so a CMUL or MAGSQ
       block reaches its verdict under a stall only if its last sample was
       accepted before the FIFO filled
   * - ``sb_replay`` and sample handshakes
     - no handshake in the pulse cycle or until all slices are restored
   * - a third block offered while two are unreleased
     - not accepted until ``sb_release`` frees one

Resets
======

Minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk`` cycles for
``axi_aresetn``, with both clocks running. A core reset takes effect at most 3
``clk`` edges after ``rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - core reset, during it
     - ``sb_ready``, ``rs_valid``, ``sb_release`` and ``sb_replay`` low. Core
       registers read their reset values. A read taken while the reset takes
       effect can return each field from before or after it. Configuration
       registers work normally
   * - core reset, register access
     - a read of ``COEF[n]``, or a write to ``COEF[n]``, ``FAULT`` or
       ``INJECT``, is judged when its request reaches the core, one
       ``axi_clk`` cycle and one ``clk`` cycle after its last handshake if no
       other transaction is waiting. With the register file otherwise idle,
       one handshaken from the first ``axi_clk`` edge after ``rst_n`` falls
       until one ``axi_clk`` cycle before it rises answers SLVERR with no
       effect
   * - core reset in mid-traffic
     - the result FIFO is emptied, so the consumer must drop the beats received
       since the last ``rs_last``. Blocks whose last beat had not left are lost,
       even if they committed. A block whose commit is in the global verdict
       register when the reset takes effect is not released and is resent. The
       coefficient tables and configuration are kept
   * - first cycle after ``rst_n`` rises
     - ``sb_ready`` and ``rs_valid`` low. A register access handshaken in that
       ``axi_clk`` cycle, with no other transaction waiting, reaches the core
       after its synchronizer has released it and is served normally
   * - after a core reset
     - memories are cleared, ``sb_replay`` pulses once in a cycle with
       ``sb_ready`` low, and ``sb_ready`` rises only later. The sample buffer
       rewinds
   * - AXI reset, during it
     - all AXI ready and valid outputs low. The AXI registers reset at the
       third ``axi_clk`` edge after ``axi_aresetn`` falls, and the
       ``fault_*`` outputs are low from that edge, ``fault_irq`` whatever
       ``FAULT`` holds. The core uses the reset ``CTRL`` and ``RETRY_LIMIT``
       from the ``clk`` edge after the AXI registers reset, so a block whose
       first sample is accepted up to two ``clk`` edges after that reset still
       starts, with the operation set before the reset. The engine finishes
       the blocks that it has started and stops
   * - AXI reset in mid-traffic
     - a transfer that the reset cut gets no response. Its write has acted
       once or not at all, and does not act after the reset
   * - first cycle after ``axi_aresetn`` rises
     - no handshake is accepted in that cycle or the next. The first access
       after that completes normally and reads reset values of ``CTRL``,
       ``IRQ_EN`` and ``RETRY_LIMIT``. The ``fault_*`` outputs show the core's
       state again from the third ``axi_clk`` rising edge after
       ``axi_aresetn`` rises. From release 1.7 ``fault_irq`` rises at that
       edge when ``FATAL`` is still set in the core. Releases 1.0 to 1.6 keep
       it low until ``IRQ_EN[1]`` is written
   * - either reset in any cycle of a write between the clocks
     - the write acts once or not at all, and not after the reset that cut it.
       A response, where one is sent, tells which: OKAY means the write acted
       and SLVERR that it had no effect. Both coefficient tables always agree,
       so the next block commits
   * - both resets together
     - as a core reset and an AXI reset, with the engine stopped afterwards
       because ``RUN`` is clear

Slice ports
===========

All slice ports are synchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer through one
       stage at the top, registered once more in the slice
   * - ``op_valid``
     - in
     - 1
     - a slot is presented
   * - ``op_first``, ``op_last``
     - in
     - 1, 1
     - slot 0, slot 255
   * - ``op_slot``
     - in
     - 8
     - slot index n, the scratchpad address
   * - ``op_code``
     - in
     - 2
     - operation, constant over a block
   * - ``op_integrate``
     - in
     - 1
     - ``INTEGRATE``, constant over a block
   * - ``op_acc``
     - in
     - 3
     - n mod NUM_ACC
   * - ``op_dump``
     - in
     - 1
     - n ≥ 256 − NUM_ACC
   * - ``op_inject_a``, ``op_inject_b``
     - in
     - 1, 1
     - flip bit 0 of that lane's MISR input in this slot
   * - ``op_sample``
     - in
     - 32
     - x[n] for this slice
   * - ``op_coef_a``
     - in
     - 32
     - c[n]
   * - ``op_coef_b``
     - in
     - 32
     - complement of c[n], from the inverted table
   * - ``res_valid``
     - out
     - 1
     - lane A's output word of a slot is presented, one cycle
   * - ``res_last``
     - out
     - 1
     - with ``res_valid``, the output of slot 255
   * - ``res_data``
     - out
     - 32
     - lane A's output word
   * - ``sig_valid``
     - out
     - 1
     - one-cycle pulse at E+1 with both final signatures
   * - ``sig_a``, ``sig_b``
     - out
     - 64, 64
     - final signatures, ``sig_b`` true (not complemented)
   * - ``vd_valid``
     - in
     - 1
     - one-cycle verdict pulse
   * - ``vd_commit``
     - in
     - 1
     - with ``vd_valid``, 1 commit, 0 rollback
   * - ``st_ready``
     - out
     - 1
     - level, memories initialized or restored and the slice ready for a block
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains, stitched in the layout (unused and tied 0 in the RTL)

The top presents at most one slot a cycle, slots 0 to 255 of a block in order,
with gaps allowed anywhere. ``res_valid`` follows the slot's ``op_valid`` by 7
cycles, and ``sig_valid`` follows ``op_valid`` of slot 255 by 8 cycles. A
fault-free block ends with ``sig_b`` = ``sig_a`` xor K.

The slice registers ``vd_valid`` and acts on it in the next cycle. After
``vd_valid`` with ``vd_commit`` = 0, the slice discards all slots in flight,
including a slot presented in the same cycle as ``vd_valid``, restarts both
MISRs, clears the accumulators, drops ``st_ready`` two cycles after
``vd_valid``, restores the checkpoint into the scratchpad and raises
``st_ready`` again about 260 cycles later. The top presents no slot while
``st_ready`` is low or between a rollback verdict and the next rise of
``st_ready``. After reset, ``st_ready`` stays low until both memories of both
lanes are cleared, lane A's to zero and lane B's to all ones.
