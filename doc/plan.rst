=========================
regen-vpu specification
=========================

The design
==========

``vpu_top`` runs the angle and integration math of the radar processor twice,
in unlike hardware, and lets a block of results count only when both copies
agree. It holds four copies of one hardened partition, ``vpu_slice``, one per
receive channel (``u_slice0`` north-west, ``u_slice1`` north-east, ``u_slice2``
south-west, ``u_slice3`` south-east), and a top level with the sample
distributor, two coefficient tables, the signature comparator, the result FIFO
and the AXI4-Lite register file.

Each slice holds two lanes that compute the same operation on the same 16-bit
I/Q samples. Lane A forms the complex product with three multipliers. Lane B
uses four multipliers and stores and carries all its values inverted. Each word
that a lane writes feeds a 64-bit signature register (MISR). At the end of a
block the top compares the two signatures of each slice. If all four slices
match, the block commits and its result stream is marked good. Otherwise all
slices restore their last committed state from a checkpoint and the block is
sent again.

The core runs on ``clk`` at 140 MHz (7.142 ns). The register file runs on
``axi_clk`` at 70 MHz, which the chip divides from ``clk``. Ports and registers
are specified in *regen-vpu ports and registers*, and what the chip must
provide in *regen-vpu integration notes*.

Operation
=========

Blocks and slots
----------------

A block is 256 samples per slice. Sample n of a block is slot n, and it always
uses scratchpad address n and coefficient n. Each slice takes one complex
sample per cycle. The sample buffer delivers four samples a beat, one per
slice, and the four slices work in lockstep on the same slot.

The distributor leaves seven idle cycles after the last sample of each block,
and with no stall and no rollback a block starts every 263 cycles. The reason
for the seven cycles is given under `Verdict`_.

A complex word is 32 bits, with I (real) in bits [31:16] and Q (imaginary) in
bits [15:0], each a signed 16-bit number. Samples x[n] and coefficients c[n]
use this format.

Operations
----------

The operation (``OP``) and the ``INTEGRATE`` flag are taken from the register
file when the first sample of a block is first accepted, and they hold for the
whole block and for each resend of it.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - op_code
     - name
     - scratchpad word of slot n (before integration)
     - output word
   * - 0
     - CMUL
     - rnd(x[n] c[n])
     - the scratchpad word as written, every slot
   * - 1
     - MAGSQ
     - min(xr² + xi², 2³¹ − 1), one 32-bit word
     - the scratchpad word as written, every slot
   * - 2
     - CMAC
     - rnd(x[n] c[n])
     - only in slots n ≥ 256 − NUM_ACC: accround(acc[n mod NUM_ACC]) after
       the product of slot n has been added

The complex product is pr = xr·cr − xi·ci and pi = xr·ci + xi·cr, computed
exactly. Rounding is rnd(p) = sat16((p + 2¹⁴) >>> 15) per part, with an
arithmetic shift and saturation to [−32768, 32767]. MAGSQ ignores the
coefficient. Its sum lies in [0, 2³¹], and only xr = xi = −32768 saturates.

For CMAC each lane has ``NUM_ACC`` complex accumulators of 2 × 42 bits. The RTL
works for any value from 2 to 8, and the first synthesis set it to 2 (see
`Size`_). All are cleared at the first slot of each block and at a rollback,
which is why they need no checkpoint. Slot n adds its exact product into
accumulator n mod NUM_ACC, and accround is the same rounding as rnd. The
distributor decodes ``op_acc`` = n mod NUM_ACC and ``op_dump`` = (n ≥ 256 −
NUM_ACC). Slot 255 is always an output slot.

With ``INTEGRATE`` the new word is added with saturation to the word that the
previous block left at the same address (per 16-bit part for CMUL and CMAC, as
one signed 32-bit word, saturating at 2³¹ − 1 and −2³¹, for MAGSQ). This is
the integration across chirps, and it is the state that the checkpoint
protects. Without ``INTEGRATE`` the old word is still read, because the copy
engine rides on that read.

Lane A and lane B
-----------------

Lane A uses three 17 × 17 multipliers: k1 = cr(xr + xi), k2 = xr(ci − cr), k3 =
xi(cr + ci), then pr = k1 − k3 and pi = k1 + k2. Lane B uses four 16 × 16
multipliers (xr·cr, xi·ci, xr·ci, xi·cr).

Every register, bus and memory word of lane B holds the complement of the value
in lane A. The slice complements the sample at its input register, lane B takes
its coefficient from the inverted table, and lane B complements its operands on
entry to the arithmetic and its results on exit. Lane B's memories therefore
clear to all ones. A common-mode fault, which pushes the same bit the same way
in both lanes, then shows as a difference in the signatures.

Signatures
==========

Each lane has a 64-bit MISR with the polynomial x⁶⁴ + x⁴ + x³ + x + 1 in Galois
form. With state S and input d, the next state is

* bit 0: S[63] xor d[0],
* bit i (1 to 63): S[i − 1] xor d[i], and also xor S[63] for i = 1, 3 and 4.

The input is d = {output word, scratchpad word}, the output word in bits
[63:32]. A slot without an output write absorbs zero as its output word in lane
A, and all ones in lane B, because lane B absorbs its complemented words. Each
MISR advances exactly once per slot, 256 times a block, in the cycle in which
the slot is written. Both start each block, and restart at a rollback, from the
seed 0x0123_4567_89AB_CDEF.

Lane B's MISR is the one register of lane B that holds a true value. Since it
absorbs the complement of each word that lane A absorbs, and the MISR is
linear, its final state differs from lane A's by a constant K, the response to
256 all-ones words from a zero state. For a fault-free block ``sig_b`` =
``sig_a`` xor K, with K = 0x5555_5555_5552_7527. The RTL computes K with a
constant function, and the reference model computes it independently. If lane
B's MISR were seeded with the complement, the difference could not be K and all
blocks would fail.

The injection register can flip bit 0 of one lane's MISR input in a chosen
slot, so that the rollback and fatal paths can be exercised from the ports.

Verdict
=======

E is the cycle in which slot 255 of a block is written. From there the verdict
runs through registers placed next to their wires.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - E
     - both MISRs absorb slot 255
   * - E+1
     - slice output registers ``sig_a``, ``sig_b``, ``sig_valid``
   * - E+2
     - top capture registers beside each slice
   * - E+3
     - per-slice compare, registered
   * - E+4
     - global verdict, registered (commit only if all four slices match)
   * - E+5
     - top output registers ``vd_valid``, ``vd_commit`` beside each slice
   * - E+6
     - slice input register, commit or rollback acts in all slices

The requirement allows eight cycles from the last write to commit or rollback,
and we take six. The next block's first sample is accepted 263 cycles after the
previous block's first sample, so its first write falls at E + 263 − 255 = E+8.
A rollback at E+6 therefore always arrives two cycles before the next block has
written anything.

The copy engine (below) has less room. The next block's first checkpoint write
falls at E+7, one cycle after the verdict acts, and the two cycles that the
requirement would still allow cannot be spent. A seventh verdict stage would
need one more idle cycle (264 cycles a block), or a copy gate that takes the
verdict before the slice's input register. The top pulses ``sb_release`` or
``sb_replay`` from the global verdict register, at E+5.

Checkpoint and rollback
=======================

The copy engine
---------------

Each lane reads scratchpad address n through port B five cycles before it
writes address n through port A (see `Lane pipeline`_). The copy engine rides
on those reads. Each word that port B returns is held for two more cycles and
then written into the checkpoint bank at the same address, but only if the
block that left the word there has committed.

For the block after E, the first read word is registered at the macro at E+5
and written into the checkpoint at E+7, one cycle after the verdict has acted.
That one cycle is the only slack, so the testbench's bound rules
(``make bench-rules``) fail any checkpoint write before the verdict and any
address copied twice or not at all for a committed block. Because each read of address n precedes the write of address n, the copy always
takes the previous block's word before it is overwritten, and it finishes with
address 255 one cycle before the current block's last write. Gaps in the slot
stream delay reads and writes alike, and the argument holds with stalls. Port A
and port B do not touch the same address in one cycle.

By the time a block's verdict arrives, the checkpoint therefore holds the
complete state of the last committed block. When no block follows a committed
block, the checkpoint stays one block behind, which is harmless because it is
only read when the following block fails.

Rollback
--------

At a rollback each slice discards the slots in flight (they belong to the next
block), restarts both MISRs from the seed, clears the accumulators and drops
``st_ready``. The copy engine then reads the checkpoint and writes each word
back into the scratchpad through port A, which takes 256 cycles and the
pipeline, and ``st_ready`` rises again.

At the same verdict the top pulses ``sb_replay``, drops ``sb_ready`` and clears
its ready flag for each slice. It sets each flag again only on a rising
``st_ready`` from that slice, because the captured ``st_ready`` is still high
for a few cycles after the verdict (see the design review, R3). When all four
flags are set, ``sb_ready`` may rise, and the sample buffer resends from the
first sample of the oldest unreleased block. After a restore the scratchpad
holds committed words, and the copy during the replay rewrites the checkpoint
with identical data.

The top sees a handshake one cycle late, in its west-edge flops. A handshake
seen in the cycle of the failed verdict or in the cycle after it is dropped
with the other slots in flight, and the sample buffer sends that sample again
after the blocks that it rewinds to. When the dropped sample is the first of a
new block, the distributor still counts the block as unreleased and stores the
operation with which its handshake was opened, so the resend is a replay. It
runs with that operation, also when ``RUN`` has been cleared since, and a
``COEF[n]`` write waits for its release. For example, with block N failing and
block N+1's first sample accepted one or two cycles before the ``sb_replay``
pulse, ``STATUS.UNRELEASED`` reads 2 during the restore, and N+1 follows N as
a replay with the operation in force at that first acceptance.

A block that fails ``RETRY_LIMIT`` times in a row (reset value 3) raises the
fatal state, and the top then accepts no sample until software clears it or a
core reset occurs. The restore still runs at that last failed verdict, and a
cleared fatal state resumes from committed data.

After each core reset the copy engine clears both memories of both lanes (lane
A to zero, lane B to all ones) before ``st_ready`` rises, and that state counts
as committed. The top then pulses ``sb_replay`` once before ``sb_ready`` first
rises, so that the sample buffer rewinds to its oldest unreleased block (see
the design review, second review case (a)).

Lane pipeline
=============

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - slice input registers (sample, coefficients, decoded slot)
   * - 1
     - scratchpad read issued (address n), lane A pre-adds
   * - 2
     - multipliers, partial products and compression
   * - 3
     - multipliers, final add, scratchpad read word registered at the macro
   * - 4
     - lane A post-add, lane B sum and difference, rounding, accumulator update
   * - 5
     - integration add with the read word, saturation
   * - 6
     - write registers for scratchpad port A, the output word and both MISRs

Each output and MISR update follows its slot's ``op_valid`` by a fixed latency,
and a gap in the slot stream moves through the pipeline as a bubble.

SRAM read budget
----------------

The IHP 256 × 32 macros need 5.13 ns (single-port) and 5.25 ns (two-port) from
clock to data at the slow corner, and about 5.32 ns at a realistic input slew
and output load. Against one period:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - period
     - 7.142
   * - setup uncertainty
     - −0.215
   * - clock to data, 5.32 ns with 5% derate
     - −5.586
   * - left before the capture flop
     - 1.341
   * - setup of the scan flop at the slow corner, up to
     - −0.32
   * - left for the wire to the flop
     - about 1.0

Each SRAM output is therefore captured in a register placed at the macro, with
no logic in between. These figures come from the kit's Liberty views of the
macros, which are characterized, but the 5.32 ns for our slew and load is an
estimate until the first extraction.

SRAM hold budget
----------------

The macros' input hold time is 0.80 to 0.91 ns at the slow corner and 0.34 to
0.40 ns at the fast corner, and the approved cell list has no delay cell. Each
SRAM input is driven from a register, and its hold is met with buffers. A slice
drives 186 such pins (43 on each checkpoint bank, 50 on each scratchpad), and
we budget for 250 to leave room for repair on the enables. The bit-mask pins
are tied to ones and the write pins of the read port are tied off, and these
need no timing.

At the fast corner a pin needs about 0.45 − 0.17 = 0.28 ns of delay after the
hold uncertainty and the launching flop's clock-to-output, and at the slow
corner about 0.96 − 0.45 = 0.51 ns. With the smallest buffer (7.26 µm²) at 0.06
to 0.10 ns (fast) and 0.12 to 0.25 ns (slow), that is three to five buffers a
pin, or 750 to 1,250 buffers and 5,400 to 9,100 µm² for 250 pins. Against the
294,855 µm² of cells from the first synthesis (see `Floorplan`_) this is 1.8%
to 3.1%, and the 10% limit leaves about 20,000 µm² for scan, the top-to-slice
inputs and other hold repair.

If the buffers approach the limit, the SRAM input registers move to a
falling-edge launch, which gives half a period (3.571 ns) of hold margin and
leaves about 2 ns of setup for a register placed at the macro. The library has
no falling-edge flop. Those registers would then take an inverted clock, and
scan stitching must place them ahead of the rising-edge flops of their chain.

Top level
=========

Distributor
-----------

The 128 sample bits and ``sb_valid`` land in flops at the west edge. The
sample-buffer budget (65% of the period outside the block) leaves 7.142 − 4.643
− 0.215 = 2.28 ns for the pin-to-flop path, and nothing else can fit in that
cycle. ``sb_ready`` also comes from a flop, computed one cycle ahead.

From those flops the distributor decodes the slot (slot index, first, last,
accumulator index, dump, injection) and drives the same decoded slot and
coefficients to all four slices, with each slice's 32-bit sample. The
coefficients are always read in slot order, which lets both tables be read
ahead of the samples into a four-entry queue, and a slot does not wait for its
coefficient. The queue is flushed at a rollback and after a coefficient write.

The distributor starts a new block only while ``RUN`` is set, fewer than two
blocks are unreleased, the fatal state is clear and all four slice ready flags
are set. It completes a block that it has started, and resends each unreleased
block, even after ``RUN`` is cleared. It keeps the operation of each unreleased
block, and a resent block runs with the operation that it started with.

The coefficient tables are single-port. An AXI write goes to both, with the
complement into lane B's table. Writes are accepted only while the engine is
stopped (``RUN`` clear as seen by the core, and no block in progress or
unreleased), because a write that landed between a block and its verdict would
change that block's replay (design review, R1). AXI reads take the table port
in any cycle in which the prefetch does not, which is whenever the queue is
full. They do not delay a block and do not wait on a stalled result stream
(R7). While samples flow at full rate a read can wait for the idle cycles at
the end of the block.

The coefficient tables keep their contents over a core reset, and they are not
cleared at power-up. Software must write all 256 coefficients before the first
CMUL or CMAC block, or the two tables disagree and all blocks fail.

Comparator
----------

The top captures ``sig_a`` and ``sig_b`` of each slice beside that slice,
compares ``sig_a`` with ``sig_b`` xor K, and forms the global verdict. It
counts commits and failed verdicts, keeps the mask of failing slices, the
sticky mismatch flag, the retry count and the fatal state, all in the core
domain.

The injection count also lives in the core domain. A write to ``INJECT`` arms
it. A block attempt (resends count) is injected when it starts while the count
exceeds the injected attempts still waiting for their verdict, and the count
drops by one at the verdict of each injected attempt. An injected attempt that
a rollback discards before its verdict therefore uses up nothing. The
distributor asserts ``op_inject_a`` or ``op_inject_b`` with slot ``SLOT`` of an
injected attempt, in all four slices.

Result FIFO
-----------

Each slice returns the output word of lane A. The top registers the four words
beside the slices and writes them as one 128-bit beat into a FIFO at the east
edge. The FIFO holds 16 beats, a clock-gated bank of 15 and the output register
that drives the result stream. The last beat of each block cannot leave the
output register before its verdict, and then leaves with ``rs_last`` and
``rs_ok``. It is written at E+2 and the verdict is registered at E+4, so the
verdict always finds its beat waiting.

The distributor stops accepting samples, at any slot, when the free space in
the FIFO falls below the number of beats that can still arrive after its
decision. Counting from the cycle in which the free space is compared, a sample
passes the ``sb_ready`` flop and the west-edge flop (2 cycles), the
distribution register and the register beside the slice (2), the slice from its
port to ``res_valid`` (7), and the capture beside the slice and the FIFO write
(2 to 3). So about 14 beats can still arrive, and we plan 16 entries, which
leaves two spare. The slices simply see gaps.

Register file and clock crossing
--------------------------------

``axi_clk`` is ``clk`` divided by two with aligned rising edges, and both are
timed together. No data crosses asynchronously. The difficulty is events.
``axi_clk`` samples only every other ``clk`` edge and a block is 263 cycles
long, an odd number. A one-cycle core event is then missed by each second
sample, and a one-cycle AXI strobe lasts two core cycles (design review, R2).
We therefore move levels, and turn each event into a toggle.

* Configuration is held in the AXI domain. ``CTRL`` and ``RETRY_LIMIT`` reach
  the core as levels through one ``clk`` register stage, and ``IRQ_EN`` is used
  only in the AXI domain.
* The sticky flag, the counters, the retry count, the injection count, the
  failing-slice mask and the fatal state live in the core domain, and the AXI
  side reads them as levels.
* Each write is passed by a request toggle. The AXI side holds the address and
  data and flips its request bit. The core acts once when the request differs
  from its acknowledge bit, and flips the acknowledge in the same cycle. The
  AXI side sends the write response only after it sees the acknowledge.

The toggle keeps two back-to-back writes apart. A level-based edge detector
would see one edge for a strobe that stays high over two writes, and the second
write would be lost with an OKAY response (second review case (c)). A
configuration write also updates the AXI register at once, and the core's copy
follows one ``clk`` cycle later, before the response can be seen.

Coefficient reads take the same path, and the acknowledge returns the word. The
AXI side serves one transaction at a time, and when a read and a write are both
waiting it takes the read first.

Both toggles belong to the AXI reset. The request is reset in the AXI domain
and the acknowledge, although clocked by ``clk``, is reset by the synchronized
AXI reset directly, which is possible because the two clocks are timed
together. A core reset leaves the pair alone. During a core reset the core side
still answers each request, with SLVERR for ``FAULT``, ``INJECT`` and the
coefficient window and with OKAY for configuration writes, and an acknowledge
given just before a core reset survives it. So the response always tells
whether the write acted, and no write acts after the reset that cut it.

The fault outputs are registered in the AXI domain from the core-domain levels.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - clock
     - period
     - note
   * - ``clk``
     - 7.142 ns
     - core, closed at the slow corner (1.08 V, 125 °C), hold also at the fast
       corner
   * - ``axi_clk``
     - 14.284 ns
     - ``clk`` divided by two in the chip's clock controller, rising edges on
       every other ``clk`` rising edge
   * - scan
     - 40 ns
     - on both clock ports in shift mode

The SDC sets the AXI period from the core period in one variable, which keeps
the ratio at exactly two. It creates both clocks on their ports and times them
together. With 7.142 and 14.285 ns the common period would leave a 1 ps setup
window on each status path (design review, R10). The AXI4-Lite and fault ports
are timed against ``axi_clk`` at the block boundary.

The top's clock tree must reach each slice's clock pin earlier than the top's
own registers, by the slice's insertion delay. Otherwise the slice's registers
clock late, each top-to-slice input (119 a slice: 116 ``op_*`` bits, two
``vd_*`` bits and ``rst_n``) needs hold buffers for the whole of that delay,
and the slice outputs lose it from setup (design review, R9). Flat hold at the
fast corner on ``op_*`` and ``vd_*`` is the check, and the top's clock-tree
step refuses a slice that clocks more than 0.15 ns away from the top's
registers.

The two clock trees of the top must also reach their registers at the same mean
time, because every crossing between ``clk`` and ``axi_clk`` is an ordinary
timed path. The ``axi_clk`` tree is far smaller and comes out earlier, so it is
delayed with buffers at its root.

Resets
======

Scheme
------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain, both
active low and asynchronous at the pins. Each is synchronized in its domain at
the top by two flops without asynchronous clear. Assertion is thus synchronized
as well as release, and all registers of that domain are reset synchronously
from that output. No register in the design has an asynchronous clear. A reset
asserted asynchronously in mid-cycle could clear the registers that drive an
SRAM's enable, write and address pins inside the macro's setup window, and
corrupt a coefficient that the tables keep over the reset (second review case
(b)). The cost is that a reset takes effect two to three edges after the pin
falls. Both clocks must run during reset.

The slices take the core reset from the top's synchronizer through one register
stage at the top, and each slice registers it once more. All four slices then
leave reset in the same cycle, two cycles after the top's core logic.
``scan_mode`` holds both synchronized resets inactive.

Minimum lengths
---------------

Both synchronizers, and the register stages that carry the core reset to the
slices, have no reset themselves and can hold anything after power-up. A reset
must therefore be long enough to pass through them and then give each register
one edge with reset asserted.

``rst_n`` must stay low for at least 8 ``clk`` cycles.

* One cycle can be lost when the pin falls just after an edge (1).
* The two synchronizer flops must both take the low level (2).
* The stage beside each slice and the stage inside it pass it on (2).
* Every core register then needs one edge with reset asserted, including the
  valid bits of each pipeline, the result FIFO's pointers and the memory clear
  sequencers (1).

That is 6 cycles, and we ask for 8 to keep two in hand. The 8 cycles are also 4
``axi_clk`` cycles, so a core reset always spans at least three ``axi_clk``
edges, and a request to a core-side register that reaches the core in that time
is answered with SLVERR.

``axi_aresetn`` must stay low for at least 4 ``axi_clk`` cycles.

* One cycle can be lost when the pin falls just after an edge (1).
* The two synchronizer flops must both take the low level (2).
* Every AXI register, and the acknowledge registers on the core side, which
  take the AXI reset directly, then need one edge with reset asserted (1).

One domain alone
----------------

A core reset clears the engine, the fatal state, the sticky flags, the
counters, the injection state, the result FIFO and the slices, whose memories
are cleared again. It keeps the coefficient tables and the AXI-domain
registers. With ``RUN`` still set the engine resumes after the memory clear and
the ``sb_replay`` pulse. During a core reset ``sb_ready``, ``rs_valid`` and all
``st_ready`` are low.

An AXI reset alone returns ``CTRL``, ``IRQ_EN`` and ``RETRY_LIMIT`` to their
reset values and holds the AXI ready and valid outputs low. With ``RUN`` clear,
the engine finishes the blocks that it has started, resends included, and
stops. The fatal state, flags and counters are untouched, because they live in
the core domain (design review, R8).

The outcome of each access that can meet a reset is listed in *regen-vpu ports
and registers*.

Scan and clock gating
=====================

Every flop is a scan flop. No chain mixes ``clk`` and ``axi_clk``, because the
approved list has no lockup latch. Each slice has four chains. The top has
five: chains 0 to 3 on ``clk``, each through some of the top's core flops and
chain c of all four slices, and chain 4 on ``axi_clk`` through the register
file. No chain may end on a synchronizer's first flop.

``scan_en`` is the test enable of each clock gate and forces all SRAM enables
off, which keeps shift data from reading or writing a macro. ``scan_mode``
holds the synchronized resets inactive. The macros' built-in test ports are
tied off, and the memories have no test access from this block.

Clock gates are the kit's integrated gate with test enable (the only latch that
the approved list keeps), used through the wrapper in ``rtl/common``. Registers
that load on an enable are gated, such as the output word, the MISRs and the
memory data registers. The registers that capture an SRAM's output take their
enable through a gate as well, because the 1.0 ns left after the macro's
clock-to-output has no room for a multiplexer.

Floorplan
=========

Slice
-----

The slice core is square, and its side comes from the 52% starting utilization,
counted as standard cells plus macros over the core area. The four macros take

2 × 702.83 × 136.97 + 2 × 416.64 × 118.78 = 192,533 + 98,977 = 291,510 µm².

About 2,400 scan flops at 63.5 µm² and seven multipliers built without an adder
cell suggested 320,000 to 350,000 µm² of cells before any synthesis. The side
is then

* √((291,510 + 320,000) / 0.52) = 1,084 µm,
* √((291,510 + 350,000) / 0.52) = 1,111 µm,

so the plan was about 1,100 µm (design review, R11). The first synthesis, with
``NUM_ACC`` = 2, gave 262,100 µm² of cells before scan insertion. Scan flops
added about 14.6 µm² a register in the earlier ``NUM_ACC`` = 4 run, so with its
2,243 registers the slice carries 294,855 µm² of cells, and the side is

* √((291,510 + 294,855) / 0.52) = 1,062.24 µm.

This is the slice's core side, fixed from that synthesis, and the slice outline
is 1,075.68 µm square.

The slice's 294 signal pins lie on the west part of its south edge (between x =
6.72 and 355.76 µm in the first layout). From north to south the slice holds:

* lane A's scratchpad (two-port, 702.83 × 136.97 µm) along the north edge, pins
  facing down,
* lane A's logic band,
* the two checkpoint banks (single-port, 416.64 × 118.78 µm) back to back in
  the middle, lane A's mirrored so that its pins face up, with the slice
  control beside them,
* lane B's logic band,
* lane B's scratchpad along the south edge, mirrored so that its pins face up.

Lane B's scratchpad leaves 1,062 − 702.83 ≈ 359 µm of the south edge for the
294 signal pins and the input registers. The two logic bands share 1,062 − 2 ×
136.97 − 2 × 118.78 ≈ 551 µm of height, about 275 µm each. The copy engines run
across each band. No macro is rotated, because the SRAMs' Metal4 supply pins
must cross the Metal5 straps.

Top
---

The top places the slices in two rows. The north row is placed R0 and the south
row MX, and the pins of all four slices face the spine between the rows. A
plain channel of 40 µm separates the west and east columns, and the spine is
about 330 µm high, set by the top's cells and the two coefficient tables. The
spine's 2,240 × 330 = 739,000 µm² less the tables' 99,000 µm² holds about
330,000 µm² of cells at 52%, which the first synthesis of the top must confirm.

With about 20 µm of margin east and west and 25 µm north and south, the die is

* width 2 × 1,100 + 40 + 2 × 20 = 2,280 µm,
* height 2 × 1,100 + 330 + 2 × 25 = 2,580 µm,

as first planned. The top's outline script now starts from the slice outline of
1,075.68 µm, keeps 42 sites (20.16 µm) of margin east and west and 7 rows
(26.46 µm) north and south, and rounds the core up to whole sites and rows.
That gives a die of 2,232.48 × 2,536.38 µm, provisional until the top is placed
and routed.

The sample-buffer pins sit on the west edge within the spine and the
result-stream pins on the east edge within the spine. ``clk``, ``axi_clk``,
``rst_n`` and ``axi_aresetn`` sit side by side at the mouth of the south
channel, because both clocks come from the chip's clock controller and their
trunks run up the same channel to the middle of the spine. The AXI4-Lite, fault
and scan pins sit around them, and those signals run up the channel to the
register file at the centre of the spine. The channels hold repeaters only.
Along the spine from west to east lie the sample registers and the distributor
with the coefficient tables, the comparator and register file at the centre,
and the result capture and FIFO at the east end. The coefficient tables keep
clear of the slices' pin segments.

Power grid and IR drop
======================

Slices route on Metal1 to Metal5. Their grid is the Metal1 rails, horizontal
Metal5 straps (which also cross the SRAMs' Metal4 supply pins) and vertical
TopMetal1 straps, which are the slice's supply pins.

The top routes signals up to TopMetal1, in the spine and channels only. Its
grid has TopMetal1 straps in the spine and channels and TopMetal2 straps over
the whole die, joined to the slices' TopMetal1 by vias.

The static IR-drop limit of 3% per rail is split into 1.5% inside the slice and
1.5% at the top, because a slice's drop adds to the drop of the top grid that
feeds it.

Antenna protection
==================

The top can judge antennas at a slice's edge only through the slice's abstract,
so every signal pin of that abstract carries the antenna figures of its net
inside the slice, in the form of the kit's SRAM abstracts:

* ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` by layer. On layer
  L they count the part of the net that the pin reaches through L and the
  layers below it, less the pin's own shape, because that is the metal that
  hangs on the pin while L is etched.
* ``ANTENNAMODEL OXIDE1`` with ``ANTENNAGATEAREA``, the gate area of the cell
  inputs on the net, given at the layer at which they join the pin.
* ``ANTENNADIFFAREA``, the diffusion of the net's driver and of any diode on
  it, also at the layer at which it joins.

The layout tool's abstract writer already writes these figures, together with
side areas and cumulative ratios. ``scripts/lef_antenna.py`` works them out
again from the routed DEF and the kit's cell LEFs and writes them in place of
the writer's, keeping the side areas and cumulative ratios. On release 1.1's
slice (294 signal pins) and release 1.2's top (389) its figures equal the
writer's on every pin.

The two antenna checks read different parts of these figures. We built a small
block in nine forms of its antenna statements and checked and repaired it in
both tools (``make antenna-pin-case``). Both count a slice input as a gate
only through ``ANTENNAGATEAREA`` under ``OXIDE1`` (or with no model statement),
and both take ``ANTENNADIFFAREA`` as diffusion that raises the net's limits, at
an input or an output. Only the layout tool adds ``ANTENNAPARTIALMETALAREA``
and ``ANTENNAPARTIALCUTAREA`` to the ratio of the pin's layer, adds
``ANTENNAMAXAREACAR`` to the cumulative ratio and places the gate at the layer
that its statement names. Sign-off's check in OpenROAD reads none of these, so
it never sees the metal inside a slice and takes each gate as joined at the
pin itself. It is therefore stricter than the layout tool at a slice input whose
gate joins on a higher layer, and it cannot see a long wire inside the slice.

The merged GDS of the top, the slices and the SRAMs is judged by a stricter
copy of the kit's antenna deck (``make check-antenna-deck``), which counts a
diffusion only on the layers that already join it. The kit's own deck counts a
driver that only a higher metal reaches as protection on every layer. A metal
ratio of up to 220 against the limit of 200 may stand.

Release 1.0 put a diode beside every slice input and beside every top gate that
a slice output drives, 1,164 in all, before it knew which nets needed one.
Release 1.2 takes those out of release 1.1's routed top, routes the changed
nets again without repair, and puts a diode only where the stricter deck marks
a gate or sign-off's check marks a pin on that layout. Where the routing of the
new diodes leaves a net over the limit in the layout tool's check, the router
bridges it on a higher layer. The stage is described in the run record
*Antenna stage of release 1.2*.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - interface
     - budget
   * - sample buffer ``sb_*``
     - input and output delay 4.643 ns (65% of 7.142 ns), against the mean
       clock arrival
   * - result stream ``rs_*``
     - input and output delay 3.2 ns
   * - AXI4-Lite ``axi_*`` and ``fault_*``
     - 5.714 ns (40% of 14.284 ns), on ``axi_clk``
   * - other ports in the functional mode
     - 2.857 ns (40% of the core period)
   * - every port in shift mode
     - 16 ns (40% of the scan period)
   * - uncertainty
     - setup 215 ps, hold 50 ps, in every mode
   * - slice ports
     - each meets a register within 40% of the period
   * - static IR drop
     - 1.5% per rail in the slice, 1.5% at the top
   * - hold buffers
     - under 10% of cell area at each level

Inside the block the sample bits have 2.28 ns after uncertainty, the result
stream 3.73 ns and the AXI ports 8.57 ns less 0.215 ns.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - instances (estimate)
   * - lane A (three multipliers, accumulators, MISR, copy engine)
     - 7,000
   * - lane B (four multipliers, accumulators, MISR, copy engine)
     - 7,800
   * - slice control, port registers, clock gates, repair buffers
     - 3,700
   * - slice, with 4 SRAMs
     - 18,500
   * - top (distributor 1,800, comparator 2,000, result FIFO 3,500, register
       file 2,200, other 1,500), with 2 SRAMs
     - 11,000
   * - block, with 18 SRAMs
     - about 85,000

``NUM_ACC`` was chosen at the first synthesis to bring the slice nearest 18,500
instances. The slice came to 17,471 cells with ``NUM_ACC`` = 2, 19,575 with 3,
20,480 with 4 and 25,900 with 8 (SRAMs included, registers kept, the approved
list in force), and ``NUM_ACC`` was set to 2. The sign-off cell ceilings are
twice each level's own estimate.

Measured size
-------------

The estimates counted synthesized cells with the repair buffers that a layout
usually adds, and they hold for synthesis: the slice came to 17,730 cells and
the top to 9,819, so the whole block has 80,739 synthesized cells and 18 SRAMs
against the 85,000 planned. The layout then adds what the estimate left out, so
the corrected planned size is the placed count of the signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - synthesized
     - placed
     - corrected plan
   * - slice, with 4 SRAMs
     - 17,730
     - 22,697
     - 22,700
   * - top, with 2 SRAMs
     - 9,819
     - 14,997
     - 15,000
   * - block, with 18 SRAMs
     - 80,739
     - 105,785
     - 106,000

In the slice the layout removes 584 of the synthesized buffers and cells and
adds 5,551 instances. The largest shares are 1,971 timing and electrical repair
buffers, 1,828 hold buffers (mostly at the SRAM inputs, which need 0.8 to
0.9 ns of hold), 1,064 tie cells (the SRAMs' unused test pins and the flops'
unused resets), 385 clock tree buffers and 293 port buffers. The top adds 2,216
repair buffers, 1,165 antenna diodes beside the slices' pins, 811 tie cells, 704
clock tree buffers (134 of them repeaters in the channels), 406 hold buffers and
388 port buffers. Scan conversion adds no instance, because every flop is
swapped in place. Fill cells are not counted.

The lanes came out larger than planned and the rest of the slice smaller. Lane A
has 8,132 synthesized cells and lane B 9,361, against 7,000 and 7,800, because
the multipliers alone take 4,399 and 5,222. The slice control, port registers
and clock gates take 237 cells against 3,700, since the repair buffers that the
estimate put there are counted in the layout's share. At the top the result
FIFO is the largest unit (5,155 synthesized, 6,663 placed, against 3,500),
because its 2,116 flops hold two blocks of results. The comparator and event
counters take 410 cells against 2,000, and the register file and bridge 965
against 2,200.

Release 1.1 is an ECO of those layouts (run records *ECO of release 1.1* and
*ECO of release 1.1, second form*). It takes 708 hold buffers, 425 repair
buffers and 602 tie cells out of each slice, and 154 hold buffers, 254 repair
buffers and 185 tie cells out of the top, then rebuilds the repair's remaining
fanout trees where fewer cells serve (458 cells replaced by 291 in each slice,
419 by 323 at the top) and adds 11 hold buffers to each slice. Each slice then
has 20,806 placed instances and the top 14,308, so the whole block has 97,532
(goals of 21,000, 14,000 and 98,000; the top's goal is missed by 308). Most of
the top's remaining repair trees keep their cells because a rebuilt root net
would break its slew or capacitance share.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - synthesized
     - placed, release 1.0
     - placed, release 1.1
   * - slice, with 4 SRAMs
     - 17,730
     - 22,697
     - 20,806
   * - top, with 2 SRAMs
     - 9,819
     - 14,997
     - 14,308
   * - block, with 18 SRAMs
     - 80,739
     - 105,785
     - 97,532

Release 1.2 changes only the top's antenna diodes. Of the top's 1,165 diodes in
releases 1.0 and 1.1, it keeps the one that the router's own repair placed and
takes out the 1,164 of the blanket rule. It adds 23 where the checks of the
open layout found a fault, so the top has 24 diodes and 13,167 placed
instances, and the whole block 96,391. Each slice keeps release 1.1's 10 diodes.

The tables below are written by ``make size-table`` from the synthesized
netlists and the routed DEFs of releases 1.0 and 1.1, and the tables by unit
count release 1.1. A second set counts release 1.2 beside release 1.1. A
synthesized cell without a
name of its own (the netlists are flat) is counted in the unit whose registers,
macros or ports it feeds.

.. include:: size.rst

The same tables for release 1.2 beside release 1.1 follow.

.. include:: size_1_2.rst

Protocol models
===============

The commit, rollback and replay rules are the block's main hazard, and they
were model-checked in Murphi before the RTL of the copy engine and the
distributor was written. ``make model`` runs both models and nine seeded
faults, each of which must fail with a message of its own, outside CI. Both
models pass, the message model with 216,844 states in about 25 s and the lane
model with 33,648 states in under a second.

Message model
-------------

One rule of the message model is one core cycle. It holds the sample buffer
with two unreleased blocks, the distributor, two slices, the signature capture
and global verdict, the result FIFO with its held last beat, the retry count
and fatal state, the injection count and the core reset. In each cycle the
environment chooses ``sb_valid``, ``rs_ready``, a mismatch in either slice, a
core reset, an injection and a fatal clear. Two slices are enough because the
slices run in lockstep, and both one-slice and two-slice mismatches are
explored.

It checks that each committed block leaves the result stream exactly once with
``rs_ok`` = 1 and in order, that no sample is accepted between ``sb_replay``
and the end of each restore (also after a reset, and not before the
``sb_replay`` that follows it), that the buffer frees no uncommitted block and
holds no third, that ``sb_ready`` and ``sb_replay`` are not high together, that
the slices stay in lockstep and get the expected slots, that a block's first
write does not precede the previous block's verdict, that no injected attempt
commits, that the FIFO does not overflow, and that from any state a commit is
reachable and the results can drain.

The model also fixed what a core reset does to results. It empties the FIFO,
including the held last beat of a block that has already been released, so that
block's results are lost and it is not resent. A block whose commit is in the
global verdict register when the reset takes effect is not released and is
resent. Nothing that left with ``rs_ok`` = 1 is ever resent.

Lane model
----------

The lane model follows one lane cycle by cycle with the plan's timing: read
issued in cycle 1, read word registered in cycle 3, checkpoint write in cycle
5, scratchpad write in cycle 6, the verdict acting at E+6 and seven idle
cycles. Only the block is shortened, to four words, which lets a whole next
block be in flight at a rollback. The distributor may leave a gap before any
slot, the verdict is commit or rollback by choice, and a reset may fall in any
cycle. Each word holds the number of the attempt that wrote it.

It checks that the checkpoint holds the last committed state whenever a restore
starts, that a restore or clear leaves both memories committed, that the copy
engine writes only committed words, that each overwrite finds its old word
already in the checkpoint or in the delay line, that the read of address n
returns the previous block's word (the ``INTEGRATE`` operand), that no
scratchpad write precedes the previous verdict or falls in a restore, and that
the two ports do not meet on one address.

It showed that the copy has one cycle of slack, not two (see `Verdict`_). The
copy gate and a flush of the copy delay line at a rollback would each be enough
alone. We keep both, because the flush also frees the single-port checkpoint
for the restore's first read.

Seeded faults
-------------

Each seeded fault shows why a rule is needed, and its counterexample is a
testbench case in the run named here.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - fault seeded
     - counterexample and rule
     - run
   * - ``sb_ready`` from the level of the captured ``st_ready``
     - a sample is accepted while the slices start the restore. The top keeps
       a ready flag per slice, cleared at the rollback and set only on a rising
       ``st_ready``. Test with a sample offered in every cycle from the verdict
       to the end of the restore
     - rollback
   * - slots in flight kept at a rollback
     - a slot of the next block reaches a slice that is restoring. The
       distributor discards the slots in its pipeline, including one
       accepted in the cycle of the rollback, and the slice discards those in
       the lane
     - rollback
   * - no ``sb_replay`` after a core reset
     - the buffer carries on from its pointer and all later blocks are
       shifted. ``sb_replay`` pulses once after each core reset, with
       ``sb_ready`` low. Test with a reset in mid-block and ``sb_valid`` held
       high
     - reset_core
   * - idle gap with no slack
     - a block needs a verdict that is still pending. The messages alone pass
       with one cycle of slack
     - workload
   * - FIFO threshold below the round trip
     - the FIFO overflows with ``rs_ready`` low. The threshold must cover each
       slot in flight from the ``sb_ready`` flop to the FIFO write, plus one.
       Test with ``rs_ready`` held low across a commit
     - backpressure
   * - six idle cycles, or the verdict at E+7
     - the first checkpoint write meets the verdict, the gated copy is skipped
       and a committed word is lost. Test with ``INTEGRATE`` blocks and a
       rollback right after a commit and after an idle period
     - rollback
   * - copy neither gated nor flushed
     - the failed block's words reach the checkpoint at E+7
     - rollback
   * - one idle cycle
     - the next block's read of an address meets the previous block's write
       of it. The full design cannot reach this
     - none (unreachable)
   * - (from the injection rule)
     - with ``COUNT`` = 1 at slot 0 and two blocks in flight, the discarded
       block must not use up the count
     - rollback

A reset during a restore is covered by the lane model and tested in the
reset_sweep run.

What the models leave out
-------------------------

The message model is scaled down to finish in seconds. A block is 5 slots with
5 idle cycles, the lane pipeline has 3 stages and the distributor 2, the
verdict takes 4 cycles instead of 6, ``RETRY_LIMIT`` is 2, the restore and
memory clear take 2 cycles, and the FIFO has 7 entries with a round trip of 6.
The slack between the verdict and the next write is kept at the plan's two
cycles. The injection always hits slot 0.

Neither model has the AXI side, the clock crossing, the AXI reset, ``RUN``
cleared, the coefficient tables, the arithmetic or the signature values. A
mismatch is a free choice per slice. Resets last one cycle, and the one-cycle
skew between the top's and the slices' reset is not modelled, which is harmless
because all outputs are low in reset and a reset lasts at least 8 cycles. The
lane model leaves out lane B, whose memories and copy engine mirror lane A's
with complemented data and the same timing, and its memory clear takes one
address a cycle with no pipeline.

The message model counts the discarded next block as released at a rollback,
where the RTL keeps it counted (``STATUS.UNRELEASED``), and it marks an attempt
as injected when its slot ``SLOT`` is accepted, where the RTL decides at the
attempt's first sample. Neither difference changes the protocol.

RTL freeze
==========

The RTL is frozen as of the first full pass through routing, GDS and
sign-off at both levels (commit ``286bdec``, "Return once from the lanes'
saturation functions and drop the slice's reset-blind assertion"). From here
on an RTL change needs a reason from a report, a review or a failing test,
and the commit that makes it and its record in ``runs/`` give that reason.

160 MHz grade
=============

Release 1.3 is a second speed grade of the block, for chips that run the vector
unit at 160 MHz. The RTL stays frozen (see `RTL freeze`_) and synthesis does
not read the clock period, so the grade starts from release 1.0's synthesized netlists of both
levels. It keeps release 1.0's outlines of both levels, the pins of the top and
of the slice (their names, edges, layers and order), the macro positions and
the power grids. The chip can therefore take the grade in place of the 140 MHz
views without changing its floorplan.

The floorplan scripts run again on release 1.0's netlists and give the same
outline, macros, pins and grid. Sign-off's frozen check compares the ports,
pins, pin order and outline of each level with release 1.0's routed DEF, and
the slice's floorplan check holds the placed slice to release 1.0's floorplan
settings. Placement, clock trees, repair, scan stitching, routing, fill and GDS
are redone at the grade's clocks, in build folders of the grade's own
(``build/vpu_slice_160`` and ``build/vpu_top_160``), and releases 1.0 to 1.2
keep theirs. The grade's sign-off configurations are ``vpu_slice_160`` and
``vpu_top_160``. Their locked limits keep the cell ceilings, IR split, routing
layers, outline goals and throughput goal of the 140 MHz limits.

Clocks and budgets
------------------

The grade changes the two functional clocks and the budgets that this
specification derives from the core period. Everything else in `Clocks`_ and
`Budgets`_ stands.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - clock or interface
     - 140 MHz (releases 1.0 to 1.2)
     - 160 MHz grade
   * - ``clk`` in the functional mode
     - 7.142 ns
     - 6.250 ns
   * - ``axi_clk`` in the functional mode, exactly twice the core period
     - 14.284 ns
     - 12.500 ns
   * - both clocks in shift mode
     - 40 ns
     - 40 ns
   * - sample buffer ``sb_*``, input and output delay, stated in ns
     - 4.643 ns
     - 4.643 ns
   * - result stream ``rs_*``, input and output delay, stated in ns
     - 3.2 ns
     - 3.2 ns
   * - AXI4-Lite ``axi_*`` and ``fault_*``, 40% of the 70 MHz period, on
       ``axi_clk``
     - 5.714 ns
     - 5.714 ns
   * - test and reset ports in the functional mode, 40% of the core period
     - 2.857 ns
     - 2.500 ns
   * - reset pins to their synchronizers, one core period
     - 7.142 ns
     - 6.250 ns
   * - every port in shift mode
     - 16 ns
     - 16 ns
   * - slice ports, 60% of the period outside the slice
     - 4.285 ns
     - 3.750 ns
   * - uncertainty
     - setup 215 ps, hold 50 ps
     - the same
   * - corners
     - slow (1.08 V, 125 °C), hold also at the fast corner, 5% OCV
     - the same

The requirements give the sample-buffer, result-stream and AXI budgets as
times outside the block. The sample buffer's ECC decode and ready logic take
4.64 ns whatever our clock, and the AXI budget is 40% of the 70 MHz period.
These three budgets therefore stay in ns, and the block's share of the core
period shrinks by the whole 0.892 ns (design review, R12 and R13). Only the
test and reset ports follow the period, because their 40% of the core period is
our own rule. The slice's ports keep their 60% share outside the slice, which
leaves each slice port 2.5 ns to its register at 6.250 ns.

After uncertainty the time inside the block is:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - interface
     - 140 MHz
     - 160 MHz grade
   * - sample buffer
     - 2.284 ns
     - 6.250 − 4.643 − 0.215 = 1.392 ns
   * - result stream
     - 3.727 ns
     - 6.250 − 3.2 − 0.215 = 2.835 ns
   * - AXI4-Lite and fault ports
     - 8.355 ns
     - 12.500 − 5.714 − 0.215 = 6.571 ns
   * - test and reset ports
     - 4.070 ns
     - 6.250 − 2.500 − 0.215 = 3.535 ns

The sample buffer is the grade's tightest interface. Every ``sb_*`` input lands
in a flop beside its pin, and every ``sb_*`` output (``sb_ready``,
``sb_release`` and ``sb_replay``, all registered in the RTL) leaves from a flop
beside its pin, with only the port buffer between. The top's placement puts
them there. After global placement ``flow/vpu_top_160/port_flops.tcl`` finds
each port's flops by query through the netlist, takes any buffer other than the
port buffer out of the path, and places the flops and port buffers in the rows
along the west edge nearest their pins, before the scan chains are stitched by
location. An own check (``make check-port-flops``) reads the placed and the
routed top and fails any ``sb_*`` port whose flop lies more than 50 µm from its
pin (Manhattan distance from the pin centre to the flop's origin), and any
output with more than the port buffer between. The 132 flops share 81 rows
along the edge in two columns, so the farthest can come no nearer than about
43 µm. Hold repair adds buffers ahead of the input flops, as in release 1.0,
because an input's minimum delay of 0 ns counts from the mean clock arrival,
at which these flops also clock. Sign-off times those buffers with the rest of
the path, and the check counts them for the inputs.

Release 1.0 closed with setup slack of +0.806 ns in the slice, +0.925 ns at the
top and +0.759 ns in flat timing (run ``release_1``), which is 6.336, 6.217 and
6.383 ns of the period in use. At 6.250 ns the slice must gain 0.086 ns and
flat timing 0.133 ns, while the top's own paths already fit. The slice's worst
path ran from lane B's scratchpad
word to its output word (run record *Closure at RTL freeze*), and we expect
repair at the tighter clock and timing-driven placement to give the time
without an RTL change. The hold requirements do not change with the period.

SRAM read at 6.250 ns
---------------------

The SRAM read sets the grade. Taken as in `SRAM read budget`_, with the same
5.32 ns from clock to data at the slow corner at our slew and load:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - period
     - 6.250
   * - setup uncertainty
     - −0.215
   * - clock to data, 5.32 ns with 5% derate
     - −5.586
   * - left before the capture flop
     - 0.449
   * - setup of the scan flop at the slow corner, up to
     - −0.32
   * - left for the wire, macro and flop clocked together
     - about 0.13
   * - SRAM clock lead at the slow corner, planned
     - +0.30
   * - left for the wire with the lead
     - about 0.43

Clocked together, the macro and its capture register would leave only about
0.13 ns for the wire and for any skew between them. The grade therefore clocks
each SRAM earlier than the registers that capture its outputs.

SRAM clock lead
---------------

The lead is a designed clock skew. It is measured at each SRAM clock pin as the
mean clock arrival of the registers that capture the macro's read data, less
the arrival at the pin. The planned lead is 0.30 ns at the slow corner, which
the slice's clock-tree script (``flow/vpu_slice_160/cts.tcl``) aims for. The
routed slice must meet these windows at every SRAM clock pin:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - corner
     - planned lead
     - window
   * - slow
     - 0.30 ns
     - 0.20 to 0.40 ns
   * - fast
     - about 0.12 to 0.15 ns
     - 0.05 to 0.20 ns

The windows are kept in ``flow/vpu_slice_160/sram_lead.mk``, and ``make
check-sram-lead`` measures every SRAM clock pin of the routed slice at both
corners against them. Each corner is timed with the parasitics of that corner
from the slice's sign-off run, whose report must hold the routed DEF's
checksum. The check fails if that run or one of its SPEF files is missing.

The lead comes out of the macro's input side, which can spare it. A register
with its hold buffers reaches the macro within about 1.8 ns, and the macro,
clocked 0.3 ns early with up to 1.13 ns of input setup, needs its data only by
6.250 − 0.215 − 0.3 − 1.13 = 4.6 ns. The read path then has 0.449 + 0.3 =
0.749 ns for the capture flop's setup and the wire. The capture register's hold
against the early macro is safe, because the macro's clock to data at the fast
corner is far longer than the lead. The lead also shortens the hold that the
SRAM inputs need (see `SRAM hold budget`_). At the fast corner a pin needs
about 0.28 − 0.12 = 0.16 ns of delay instead of 0.28 ns, and at the slow corner
about 0.51 − 0.30 = 0.21 ns instead of 0.51 ns. The grade should therefore need
fewer hold buffers at the SRAM inputs than release 1.0, not more.

The slow window is the target plus or minus 0.1 ns, because the script reaches
the target within one buffer step and routing moves arrivals by a few tens of
ps. At the ends of that window the read path keeps 0.449 + 0.20 − 0.32 =
0.33 ns for the wire, and the inputs need their data by 6.250 − 0.215 − 0.40 −
1.13 = 4.5 ns. At the fast corner the lead is made of the same buffers, whose
delay there is about 0.4 to 0.5 of the slow value. The fast lead therefore
comes to about 0.12 to 0.15 ns, inside 0.05 to 0.20 ns.

The script makes the lead once the registers' tree is built. It takes each
SRAM's clock pins off the tree (both ports of the two-port macros), finds the
capture registers by walking forward from the SRAM's read data pins to the
first registers, and sets the goal at their mean clock arrival at the slow
corner less 0.30 ns. It then walks up the tree from the SRAM's old leaf to the
latest tree net that leaves room for one buffer before the goal and still has
fewer than 8 loads (the Liberty fanout limit), and hangs the SRAM on a buffer
chain of its own tapped there. Chains of one to six ``sg13g2_buf_4`` are tried,
each with every size from ``sg13g2_buf_1`` to ``sg13g2_buf_8`` for the last
buffer, and the chain that comes nearest the goal is kept. Setup and hold are
then repaired as in release 1.0. The clock tree's log gives each SRAM's tap,
chain, goal and lead on a line of its own.

On the grade's routed slice, with sign-off's parasitics, the leads are 0.293
to 0.351 ns at the slow corner and 0.117 to 0.152 ns at the fast corner
(``make check-sram-lead``, run record *Layout of the 160 MHz grade*, section
*Slice: placement and the SRAM lead*).

Scan enable in the capture cycle
--------------------------------

``scan_en`` is timed in the functional mode, because the capture cycle after
shift runs at the functional clock. With its 2.5 ns input delay its trees have
6.250 − 2.5 − 0.215 = 3.535 ns to the scan flops, less their scan-enable setup.
The branch that forces the SRAM enables off has less, because the lead and the
macro's enable setup (up to 1.13 ns) come off as well. It has 6.250 − 2.5 −
0.215 − 0.3 − 1.13 = 2.105 ns from the south pin, up the channel, to lane A's
scratchpads at the north edge of the upper slices, about 2.7 mm away. At
140 MHz, with no lead, that branch had 2.94 ns (design review, R14).

Sign-off's functional mode holds ``scan_en`` low. Flat timing therefore runs
on the flow's constraints, which leave it free, and reports the two branches
apart (``make check-flat-capture``). On the grade's layout the branch to the
scan flops has +0.802 ns and the branch to the SRAM enables +0.639 ns. The worst
SRAM enable is lane B's scratchpad of ``u_slice0``, nearer the south pin than the
plan's estimate assumed, and the lead leaves the SRAM inputs fewer hold buffers.

Top of the grade
----------------

The grade's top places the grade's slices by their own timing views and
abstract, which equal release 1.0's in outline and pins. As in `Clocks`_, the
top's tree reaches each slice clock pin earlier than the top's own registers by
the slice's insertion delay, 1.053 ns at the slow corner and 0.439 ns at the
fast corner (the mean clock arrival at the slice's registers). The SRAMs now
set the low end of the clock-tree arcs in the slice's timing views, so the
middle of those arcs (0.983 ns at the slow corner) is no longer the registers'
delay. The views' sessions write each corner's mean beside the views, and the
top's tree script takes it from there.

Antenna protection follows release 1.2 (see `Antenna protection`_). The
router's own repair sees the gates and drivers behind each slice pin through
the antenna figures in the slices' abstracts. Sign-off's antenna check and the
stricter deck on the merged GDS judge the result, and no diode is placed beside
a slice pin by rule.

Power and IR drop
-----------------

Dynamic power rises with the clock by 7.142 / 6.250 = 1.143, about 14%, and the
static IR drop with it. From release 1.0's 0.083% in the slice and 0.267% at the
top (run ``release_1``) the drop can reach about 0.095% and 0.305% at most,
well within 1.5% per level. The grade has no power goal. The measured power is
49.36 mW in the slice (release 1.0: 43.11 mW) and 235.86 mW at the top
with the four slices (release 1.0: 206.08 mW), both on the sustained workload at the typical corner. The
drop is 0.095% on VDD and 0.120% on VSS in the slice, more than the scaling
of release 1.0's figure gives (its worst point is a clock-tree buffer, and we
did not trace the difference further), and 0.272% on VDD and 0.275% on VSS at the top, whose worst points are the sample
buffer's flops crowded at the west edge (run record *Layout of the 160 MHz grade*).

Per-slice injection (functional ECO)
====================================

Release 1.4 lets software leave slices out of the fault injection, so that the
checker itself can be tested for latent faults. Up to release 1.3, ``INJECT``
flips the MISR input bit of one lane in all four slices at once. The verdict is
the AND over the four slices of ``match_valid & match``, so a stuck-at-1 on one
slice's ``match`` into that AND stays hidden: the other three slices still fail
the verdict. With ``INJECT.SKIP`` (bits [27:24]) software injects into one
slice at a time and sees the verdict fail through that slice alone. The rules
are in *regen-vpu interface*, section "Injection and retries".

Every slice already acts on the one global verdict, so injection into slice 0
alone rolls back slices 1 to 3 exactly as all-slice injection does. Per-slice
injection adds no coverage of the restore. That stays with the replayed results
of integrating blocks, which the testbench compares with the model.

Where the change sits
---------------------

The change is at the top alone, and the slices keep their RTL, netlist, layout
and views. The distributor keeps ``SKIP`` (``skip_q``) beside ``LANE``,
``SLOT`` and ``COUNT``, and copies it into ``block_skip_q`` when an attempt
starts, as it copies ``LANE`` and ``SLOT``. Each slice port gates its
``op_inject_a`` and ``op_inject_b`` registers with its own bit of the block
copy. The port registers take the bus one cycle after the distributor, when the
block copy already holds the attempt whose slot the bus carries, so the first
slot of an attempt is gated by that attempt's ``SKIP``. The register file
returns ``SKIP`` in the ``INJECT`` read, and the request's byte strobe 3, which
no core register used before, now reaches the core.

Synthesis of the patched top gives 9 new registers: ``skip_q[3:0]``,
``block_skip_q[3:0]`` and the strobe bit ``u_regfile.req_wstrb[3]``, which the
released synthesis had dropped because nothing read it. The other registers
whose next state changes are the eight slice-port injection registers and the
read-data bits ``axi_rdata[27:24]``. None of the new registers sits behind a
clock gate. The whole resynthesized netlist differs from release 1.0's by 342
cells (``make inject-cell-diff``), because synthesis restructures logic far from
the change. That is why the layouts take only the changed cones and not the new
netlist.

ECO form
--------

Releases 1.0 to 1.3 stay frozen. The RTL, model and testbench change is the
patch series in ``eco/``, which ``make eco-src`` applies to a copy under
``build/eco/src``, and the checkout's ``rtl/``, ``model/`` and ``tb/`` stay as
released. The patched top is synthesized with release 1.0's script,
constraints, approved list and slice views (``make inject-synth``). One ECO
stage (``flow/inject``) then carries the change into two routed tops: release
1.2's (140 MHz, ``make inject-gds``) and release 1.3's (the 160 MHz grade,
``make inject_160-gds``). Its steps each save a database:

#. The patch compares the two netlists by simulation on random register and
   port values, and by the registers that each endpoint reads. It copies the
   fan-in cones of the changed and new registers gate by gate, down to the
   nets of the routed top that already carry the same function from the same
   registers.
#. The edit adds the copied gates and the new registers as scan flops, rewires
   the changed registers, and sweeps the gates left without loads. Each new
   flop joins the core chain (or the AXI chain, for the strobe bit) right after
   the nearest scan flop of its own clock tree, with its scan enable from a
   net of the scan enable's tree that has room under the fanout limit of 8.
#. Each new flop is clocked from a leaf of the tree that synthesis gives it,
   here the ``clk`` or ``axi_clk`` port's own tree. Leaves behind a clock gate,
   nets that reach an SRAM's or a slice's clock pin, and the grade's SRAM lead
   chains are never taken. The built trees have nearly every leaf at the
   fanout limit, so a flop with no leaf with room within 100 µm goes onto a
   new leaf buffer, a copy of its nearest leaf's buffer, hung on the net that
   drives that leaf.
#. New cells go to the mean of the pins they join, into the fill. A cell
   takes the place of whole fillers, and the rest of the space is filled again,
   so no existing cell moves. Ties are shared where one with room lies within
   60 µm.
#. Slew, capacitance, fanout and hold are repaired on the changed nets alone,
   with every other net and cell held and locked. Setup is not repaired there
   (see below).
#. Only the changed nets are routed again, and the antenna check runs on the
   result, with up to three rounds of diodes on what it finds.
#. The last step extracts the layout as sign-off does, reports the new paths at
   both corners and writes the DEF and netlist. The flow's merge writes the
   GDS.

Budgets
-------

The new paths are register to register within ``clk``: ``skip_q`` to
``block_skip_q``, ``block_skip_q`` through the injection gate to the four slice
ports along the spine (up to about 1.2 mm), and the ``INJECT`` read into the
AXI domain's read data, which takes the same path as ``COUNT``. The longest has
a core cycle less 0.215 ns of uncertainty, 6.035 ns in the grade, for about
1 ns of wire and one gate. Setup repair is therefore left out of the stage: it
would chase the released paths, whose wires the placement estimate reads worse
than their routes. Hold on the new flops is met with the repair's buffers
within the 10% share.

The ECO's own targets stand as goals in its sign-off configurations
(``signoff/vpu_top_inject.toml``, ``signoff/vpu_top_160_inject.toml``): no
existing cell moved, at most 200 cells added and at most 500 nets rerouted at
each top. The removed gates and the new flops and leaf buffers are listed as the
frozen check's exceptions, written from the stage's cell table by
``flow/inject/frozen_except.py``. The fillers that new cells replaced are not
counted as moved or removed cells.

Compact derivative
==================

Release 1.5 lays the block out again in smaller squares, for chips that have
less room for the vector unit. It carries release 1.4's function, per-slice
injection included, at 140 MHz, and stands on its own two levels,
``vpu_slice_compact`` and ``vpu_top_compact``. Releases 1.0 to 1.4 keep their
outlines and rebuild to their checksums. The chip has to place the new outline
and pins, so the derivative's abstract is a new one and cannot stand in for
release 1.0's.

Sources
-------

The slice's RTL has not changed since release 1.0, so its layout starts from
release 1.0's synthesized netlist. The top is synthesized from release 1.4's
patched sources (the ``eco/`` series applied to a copy, ``make inject-synth``)
with the released synthesis script and approved cell list. This is the netlist
that release 1.4's equivalence check takes. The top's bench is release 1.4's
patched bench and the slice's bench is the released one. The derivative makes
no RTL change.

Both levels run the released scripts, with the outline and arrangement as
settings: ``SLICE_CORE_SIDE`` and ``SLICE_MACRO_ARRANGEMENT`` for the slice
(``flow/vpu_slice_compact/config.mk``) and the spine height for the top's
outline script (``flow/vpu_top_compact/config.mk``). Left unset, they give
release 1.0's values.

Slice outline
-------------

Release 1.0's routed slice holds 291,510 µm² of SRAMs and 343,863 µm² of
standard cells on a 1,062.24 µm core, 52% used at the start and 56% once
routed. Its routing layers are 13 to 22% used, so the slice can be much
denser. Sized for about 70% once routed, with 335,000 µm² of cells,

* (291,510 + 335,000) / 0.70 = 895,000 µm², a core side of about 946 µm.

The goal is a die of at most 925,000 µm², a side of at most 961.77 µm and 20%
under release 1.0's 1,157,100 µm². With release 1.0's margin of 6.72 µm a side,
that leaves a core of at most 948.33 µm, and we round down to whole sites:

* core 1,975 × 0.48 = 948.00 µm, die 948.00 + 2 × 6.72 = 961.44 µm square,
  924,367 µm².

As in release 1.0, the rows start on the row grid 0.84 µm above the core's
lower edge, so the placed core is 948.00 × 945.00 µm (895,860 µm²).

Starting utilization
--------------------

The specification's 52% starting utilization is that of releases 1.0 to 1.4,
and they keep it. The derivative cannot hold it, because it exists to take
less area: the SRAMs and the synthesized cells with their scan flops,
586,365 µm² in all, need a 1,062 µm core at 52%, which is release 1.0's outline.
The derivative therefore starts at

* (291,510 + 294,855) / 895,860 = 65.5%,

by design. This departure is stated wherever the derivative's figures are given,
and the floorplan check holds the derivative to its own planned starting
utilization instead of 52%. Every other limit of the specification stands for
the derivative (design review, R18).

Slice floorplan
---------------

Release 1.0's stacked arrangement in the smaller core leaves 948.00 − 2 ×
136.97 − 2 × 118.78 = 434.5 µm of height for the two lane bands, about 217 µm
each. The first arrangement tried put both checkpoint banks side by side across
the middle instead (2 × 416.64 µm with 20.16 µm between them), lane A's on the
west with its pins facing north and lane B's on the east with its pins facing
south, which gives each lane band about 275 µm of height and the core's whole
width. Both were placed and compared (run record ``compact_1``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at placement
     - side by side
     - stacked
   * - local density, lane A and B bands
     - 53.8%, 61.3%
     - 56.1%, 59.8%
   * - mean wire to lane A's, lane B's checkpoint bank
     - 66.6, 45.6 µm
     - 37.8, 41.8 µm
   * - global route wire length
     - 1,270,008 µm
     - 1,205,372 µm
   * - overflowing gcell edges
     - 1
     - 0
   * - worst setup slack, ideal clock
     - +0.474 ns
     - +0.483 ns

Side by side, lane A's checkpoint bank moves into the west half, about 340 µm
away from the middle of lane A's scratchpad, which keeps to the east edge. Its
wires grow by three quarters, and the whole slice carries 5% more wire. The stacked arrangement is
kept: both banks back to back in the middle, centred under the scratchpads,
lane A's mirrored so that its pins face north. The scratchpads stay along the
north and south edges with their pins facing the logic, and no macro is
rotated, so the SRAMs' Metal4 supply pins still cross the Metal5 straps.

The slice's 294 signal pins stay on the south edge, west of lane B's
scratchpad and its 10 µm keep-out. The segment runs from the core's west edge
at x = 6.72 µm to 241.52 µm, 234.80 µm against 349 µm in release 1.0, which
gives 488 slots two tracks apart on the two upright layers. The placer puts
the pins between x = 7.20 and 241.44 µm, 187 on Metal2 and 107 on Metal4, with
each layer's pins at least two tracks (0.96 µm) apart.

Power grid between the levels
-----------------------------

The slice keeps its grid: Metal5 straps 1.6 µm wide at a 37.8 µm pitch across
the whole core, over the SRAMs, and upright TopMetal1 straps 2.2 µm wide at a
75.6 µm pitch, which are the slice's supply pins. Since the TopMetal1 straps are
upright and the top's TopMetal2 straps run across the die at the same 75.6 µm
pitch, every top strap crosses every slice strap wherever the slices are
placed, and the top's macro grid drops its vias at each crossing. The smaller
core has 25 TopMetal1 straps of the two supplies where release 1.0 had 28.

Top outline
-----------

The top keeps release 1.0's arrangement: two rows of slices with the spine
between them, the plain channel between the columns, margins of 42 sites
(20.16 µm) east and west and 7 rows (26.46 µm) north and south, and the same pin
edges. The east column sits a whole number of Metal2 tracks from the west one,
so the channel is 39.84 µm (83 sites), under the 40 µm limit (design review,
R20). With the 961.44 µm slice,

* core width 2 × 961.44 + 39.84 = 1,962.72 µm, rounded with one spare site to
  1,963.68 µm, die width 2,004.00 µm.

A fresh layout of the top routes to about 378,700 µm² of cells, and release
1.0's spine held its cells and the two tables (99,000 µm²) at 66%. At that
density the spine needs

* (378,700 + 99,000) / 1,963.68 / 0.66 = 369 µm,

and we give it 380 µm, which the outline script rounds to whole rows:

* core height 2 × 961.44 + 380 = 2,302.88 µm, rounded to 2,305.80 µm, die
  height 2,358.72 µm,
* die 2,004.00 × 2,358.72 = 4,726,875 µm², under the goal of 4,750,000 µm²
  (16% under release 1.0's 5,662,500 µm², design review R19).

The spine between the slices is 382.92 µm high. The aspect ratio is 0.85, near
square as before.

What does not change
--------------------

Clocks, modes, port budgets, uncertainties, the IR split of 1.5% per level, the
routing and grid layers of both levels, the approved cell list, the hold-buffer
share, the channel width limit, the pin edges, the scan structure and the
throughput goal are those of releases 1.0 and 1.4. The top's clock tree still
reaches each slice's clock pin early by the slice's insertion delay. Power is
recorded beside release 1.4's 205.34 mW, with no goal.

Spare cells (metal-only ECO base)
=================================

Release 1.5 has no spare cells, so a fix found after its masks are made would
need new base layers. Release 1.6 lays the compact derivative out again with
clusters of spare cells at both levels, so that a later fix of a few gates can
be made in the metal and via layers alone. Its levels are ``vpu_slice_spare``
and ``vpu_top_spare``. They take release 1.5's netlists (release 1.0's
synthesized slice and the patched top of ``make inject-synth``), its benches
and its outlines, with no RTL change, and the top takes the spare slice's
views. A metal-only functional change on this base comes as a release of its
own, so the base must rebuild bit for bit from the checkout.

The spares are a setting of the compact derivative's flow (``SLICEC_SPARES``
and ``TOPC_SPARES``, ``flow/spare/rules.mk``). With it off, the derivative
rebuilds to release 1.5's DEFs.

Cluster
-------

A cluster holds one cell of each kind that a small fix is made of, all from
the approved list (``flow/spare/cluster.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - cell
     - count
     - inputs
     - use
   * - ``sg13g2_nand2_2``
     - 2
     - 4
     - gating, decoding
   * - ``sg13g2_nor2_2``
     - 2
     - 4
     - gating, decoding
   * - ``sg13g2_inv_2``
     - 2
     - 2
     - polarity
   * - ``sg13g2_buf_2``
     - 1
     - 1
     - a repeater on a longer new wire
   * - ``sg13g2_mux2_1``
     - 1
     - 3
     - a hold or load path for a register bit
   * - ``sg13g2_a21oi_2``
     - 1
     - 3
     - set and clear terms
   * - ``sg13g2_xor2_1``
     - 1
     - 2
     - compare, parity, toggle
   * - ``sg13g2_sdfrbpq_1``
     - 1
     -
     - one new register bit, the design's own scan flop
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     -
     - ties

One cluster can carry one new register bit with a few gates of next-state
logic, for example a sticky flag set by a NAND term and cleared through the
mux, or a change of the logic in front of existing registers. The gates have
19 inputs, and with the flop's data input that is 20 pins tied low. The
Liberty fanout limit is 8, so the cluster has three low ties (8, 8 and 4 pins)
and one high tie for the flop's reset. That is 15 cells in a row width of
54.72 µm, 206.84 µm².

Count and regions
-----------------

Each level gets one cluster for every 600 of its placed cells in release 1.5:

* slice 22,396 / 600 = 37.3, so 37 clusters, 7,653 µm²,
* top 14,104 / 600 = 23.5, so 24 clusters, 4,964 µm².

The clusters follow the logic. The netlists are flat, so only the registers
keep their modules' names. The spare script finds each region's registers by
name (``flow/spare/vpu_slice.regions`` and ``vpu_top.regions``) and adds the
gates in their fan-in, each gate to the first region that reaches it. Every
region gets one cluster, and each further cluster goes to the region with the
most cells per cluster (the Sainte-Laguë rule). The script stops if its shares
differ from those written in the regions files, which are these:

.. list-table:: Slice regions
   :header-rows: 1
   :widths: 24 46 15 15

   * - region
     - registers
     - cells
     - clusters
   * - ``lane_a_mac``
     - lane A's multipliers, accumulators and pipeline
     - 7,582
     - 14
   * - ``lane_a_signature``
     - lane A's signature register
     - 376
     - 1
   * - ``lane_a_copy``
     - lane A's copy engine
     - 429
     - 1
   * - ``lane_b_mac``
     - lane B's multipliers, accumulators and pipeline
     - 8,775
     - 17
   * - ``lane_b_signature``
     - lane B's signature register
     - 313
     - 1
   * - ``lane_b_copy``
     - lane B's copy engine
     - 444
     - 1
   * - ``verdict``
     - the verdict registers and the slice control
     - 18
     - 1
   * - ``ports``
     - the input registers at the pin segment
     - 299
     - 1

.. list-table:: Top regions
   :header-rows: 1
   :widths: 24 46 15 15

   * - region
     - registers
     - cells
     - clusters
   * - ``distributor``
     - the sample distributor at the spine's west end
     - 1,089
     - 3
   * - ``comparator``
     - the comparator at the spine's centre
     - 425
     - 1
   * - ``regfile``
     - the register file and its AXI bridge at the spine's centre
     - 1,101
     - 3
   * - ``result_fifo``
     - the result FIFO towards the east end
     - 5,784
     - 17

The coefficient tables and the four slice ports get no cluster at the top.
Their logic is a few gates in front of each register, and a fix there can use
the neighbouring comparator, distributor or FIFO clusters.

Within a region, the script cuts the region's cells in turn along the longer
side of their extent into as many groups as the region has clusters, and puts
each cluster at the cell nearest its group's centroid. No cluster goes within
15 µm of a macro (its 10 µm keep-out and room for legalization) or of the top's
channel, so none lands in a keep-out, under an SRAM's halo or in the channel.
The register file's clusters sit among its cells at the spine's centre (design
review, R24).

Electrical rules
----------------

Every gate input is tied low, and every gate output is left unconnected. The spare
flop has its data input tied low and its reset tied inactive. Its clock is its
region's clock port net (``clk``, or ``axi_clk`` where the nearest register of
the region is in the AXI domain), ahead of any clock gate, so the tree builder
takes it as an ordinary sink and a fix can use it without touching the tree.
Its scan enable is that of its nearest register, and its scan input and output
join its level's chains, so its output drives only the next scan input or the
chain's scan-out buffer (design review, R22). The gates and ties are
dont_touch. The flops are left free, since the tree builder stops at a
dont_touch sink. A spare flop has no functional path, but its two scan hops
are hold paths like any other and can take hold buffers.

Order in the flow
-----------------

Release 1.5's slice measured 69.3% at global placement against the floorplan
check's range of 64 to 70%, and the outline cannot grow, so the spares must not
be counted there: 37 clusters would add 0.85 points. With the spares on, the
flow runs global placement without its stitching hook, and keeps that database
in ``placed_base/`` for the floorplan check. The spare stage
(``flow/spare/spares.tcl``) then places the clusters and runs the level's
released stitching script, so the chains are stitched with the spare flops in
them. Resizing, detailed placement, the clock tree, timing repair and routing
follow as in release 1.5 (design review, R21).

The floorplan check reads ``placed_base/vpu_slice.def``, which measured 69.3%
(622,546 µm²), and takes the scan chains from the database after the spare
stage, where they are stitched. The database with the spares reads 70.1% and
would fail the range.

Chains with the spare flops
---------------------------

The slice's four chains grow from 560 or 561 flops to 570 each (2,280 flops).
The top's four core chains carry 1,060 top flops each ahead of the slices'
chains, where release 1.5 had 1,054 or 1,055, and its AXI chain 171 flops in
place of 169. Two of the register file's three clusters sit beside its
AXI-domain registers and take ``axi_clk``, and the third takes ``clk``. In
all, the top's five chains grow by 4 × 37 + 24 = 172 flops, from 13,359 to
13,531. The chip's scan patterns must be generated again (design review,
R23).

Budgets with the spares
-----------------------

The spares' cells count in the cell area, the hold-buffer share and power like
any other cells, and every limit of the compact derivative stands. Routed, the
slice was expected at about 71.4% against release 1.5's 70.6%, and the top's
spine about 1% fuller. Power rises by the spare flops' clock pins and leakage,
about 1%, with no goal. The layout met these (slice 71.4% routed, power 1.0%
higher), and the measured figures are in the release history.

What stays and what changes
---------------------------

The outline, pins and their order, macro places, power grid, the abstract's
shapes, the function, clocks, modes and budgets equal release 1.5's. Sign-off's
frozen comparison holds the ports, pins, pin order and outline against release
1.5's final DEF at each level, and ``make lef-compare-spare`` holds the
abstracts. The scan chains, the cell count and power change.

Metal-only ECO on the spare base (release 1.7)
==============================================

Release 1.6 is the base that a chip tapes out. Release 1.7 is the first change
made on it in the metal and via layers alone. Every cell, every place, the fill,
the clock tree and every base layer stay as in release 1.6, and so do the slice
and its views. Two small functional changes at the top are built from the
register file's spare cells.

The change
----------

A fatal fault can no longer be masked. ``fault_irq`` becomes ``FAULT.FATAL``
OR (``FAULT.MISMATCH`` AND ``IRQ_EN[0]``). While ``FATAL`` is set no sample is
accepted and the block stops, so the interrupt line must carry it whatever
software has written. ``IRQ_EN[1]`` stays a read-write bit, reset to 0, and
reads back what was written, but it no longer affects ``fault_irq``.
``fault_mismatch`` and ``fault_fatal`` are unchanged.

``INFO`` gains the field [7:4] ``METAL_REV``, which reads 1, so ``INFO`` reads
0x0000_0012. Releases 1.0 to 1.6 read 0 there. The interface section gives the
register map, the reset behaviour and how software tells the releases apart.

The RTL change is the patch series in ``eco/metal/``, applied after release
1.4's series to a copy (``make metal-src``). The patched RTL is synthesized
again with release 1.0's script, constraints, approved list and slice views
(``make metal-synth``), and that netlist is the reference of sign-off's
equivalence check.

Finding the cones
-----------------

``flow/metal/plan.py`` simulates release 1.6's routed netlist and the
resynthesized patched netlist side by side on 2^18 random patterns, with the
registers, macros and ports as common inputs. Of 4,387 registers exactly two
differ in their next state: ``u_regfile.fault_irq`` and
``u_regfile.axi_rdata[4]``. For each one the script then looks for the smallest
change inside the routed cone that makes it equal to the patched cone: first a
gate input moved to a tie, then a spare 2:1 mux in front of one gate input, with
a tie on one data input and a decode on its select. The decode is a net that
already exists, or one spare NAND2 or NOR2 of two existing nets of the register
file's cones with at most 7 loads. A candidate found on random patterns is only
taken once it holds over every value of its cone's inputs (2^6 for
``fault_irq``, 2^25 for ``axi_rdata[4]``).

``fault_irq``: in release 1.6 the cone is ``a21o(MISMATCH, IRQ_EN[0],
and2(FATAL, IRQ_EN[1]))``. The AND2's input that reads ``IRQ_EN[1]`` (the
flop's true output) moves to a tie-high, which leaves ``FATAL`` alone on the
OR input. No gate is used.

``axi_rdata[4]``: the register loads, on an answered register read, the AND of
the read qualifier (idle, aligned, out of reset) with the OR of three decoded
terms, which the netlist forms as a NOR of an AND3 of three NAND2 terms. The
register window decode of ``INFO`` is already on a net: the select that
feeds ``INFO``'s bit 1, which is low exactly for byte offset 0x024 (address
bits 11:2 = 0x009, bit 2 and bit 5 high). A spare mux goes in front of the
AND3's first input, with that select on S, the old term on A1 and a tie-low on
A0, so the AND3 sees 0 and bit 4 reads 1 whenever ``INFO`` is read. The
alignment, read strobe and state stay in the existing qualifier, so bit 4
follows the existing ``INFO`` read in every case. The change takes one gate.

Spares, ties and fanout
-----------------------

The gates come only from the register file's three clusters, found by name and
master in the database, and the mux is the free one nearest the nets it joins.
Every gate of the cluster mix may serve.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - spare cell
     - pin
     - release 1.7
   * - ``spare_regfile_c06_mux2``
     - S
     - the ``INFO`` select (net ``_01929_``, 1 load in release 1.6)
   * - ``spare_regfile_c06_mux2``
     - A1
     - the old AND3 term (net ``_01924_``, whose AND3 load moves to the mux)
   * - ``spare_regfile_c06_mux2``
     - A0
     - stays on its tie-low
   * - ``spare_regfile_c06_mux2``
     - X
     - new net to the AND3's first input
   * - ``spare_regfile_c06_tiehi_0``
     - L_HI
     - the AND2 input that read ``IRQ_EN[1]``

So the change uses one gate and one tie of the region's 45 spare cells, and
every buffer and inverter of the three clusters stays free for a hold or fanout
fix. The
fanout limit of 8 binds every net and no buffer can be added (design review,
R26). A tap is taken only on a net with at most 7 loads in release 1.6, or one
that the change relieves. The ECO's edit step fails if a touched net ends with
more than 8 loads, and the spare check states the rule again on the edit log.
The touched nets end with 1 to 6 loads: ``_01929_`` goes from 1 to 2,
``_01924_`` keeps 2, ``IRQ_EN[1]`` goes from 4 to 3, the mux's tie-low from 8
to 6.

The tie for the ``fault_irq`` change is the high tie of the cluster whose
inputs the change frees. The spare base gives the high ties no spare gate
input (each drives only its cluster's flop reset), so no high tie's load can
be lowered by the change. Its load goes from 1 to 2, far under the limit, and
this is the one point where the change does not lower the tie it takes.

Routing and held layers
-----------------------

A touched net keeps its release 1.6 wiring. Only the segments that led to a
pin that moved are cut, up to the first junction or kept pin, and only new
branches are routed (design review, R25). The wiring is changed on DEF text by
``flow/metal/wires.py``: ``cut`` removes those segments and refuses any that
reaches a held layer, and writes a scratch DEF for the router in which the
nets that gain pins carry only their new pins and the nearest pin that keeps
its wiring, and all other wiring within 20 µm of those pins is fixed shapes of
one special net. The router then lays the branches on Metal2 to Metal4
(``flow/metal/route.tcl``), and ``splice`` adds them to their nets, refusing a
branch on a held layer or one with a router marker. Metal5, TopMetal1 and
TopMetal2 with Via4, TopVia1 and TopVia2 are held for every net, so only
Metal1 to Metal4 and Via1 to Via3 can change. The layers of each touched net are read from release
1.6's DEF at the cut, and a branch that would need a held layer stops the flow
there rather than being taken. None of the touched nets needed one.

No diode can be added, so the branches are kept short (16 µm for each tap, 43
µm for the tie and 97 µm for the mux output, which runs from the cluster to
the AND3 at the north end of the read mux) and both antenna checks run on the
result: the layout tool's check in the final step and the stricter deck in the
own checks.

The scripts write the edit log (cell, pin, old net, new net), which the spare
map and the spare check read. The steps are ``make metal-plan``, ``metal-edit``,
``metal-route``, ``metal-final`` and ``metal-gds``, each on the output of the
one before, from release 1.6's routed top as its own rules rebuild it.

Budgets of the changed paths
----------------------------

The changed paths end at AXI registers (``fault_irq``, ``axi_rdata[4]``) and
start at AXI registers (``IRQ_EN``, the address and state) and at core
registers (``FATAL``, ``MISMATCH``). A core register launched on the ``clk``
edge between two ``axi_clk`` edges gets 7.142 ns less 0.215 ns of uncertainty,
and hold is checked on the shared edge. Those paths exist in release 1.6 with
the same endpoints. The change adds one mux and wires of tens of micrometres,
so setup keeps more than a nanosecond and hold keeps its margin.

The ECO's own targets in sign-off's configuration are no cell added, removed,
moved or resized, at most 60 nets rerouted, and the frozen comparison of base
layers, clock tree, ports, pins, pin order and outline with the held layers.
Power, hold share, IR drop and the slices stay as in release 1.6 within the
noise of extraction.

Test
----

The scan chains and the chain description are release 1.6's, since no spare
flop is used. The combinational logic changes, so the chip's scan patterns
must be generated again. Three tests check what the change alters (``FATAL``
raising ``fault_irq`` with ``IRQ_EN`` = 0, ``INFO`` reading 0x12, and
``fault_irq`` during and after an AXI reset alone with ``FATAL`` set), and each
fails on release 1.6's RTL (``make metal-bench-base``). Two regression tests
check what stays and pass on both: ``IRQ_EN[1]`` reads back, and with
``FATAL`` clear and ``MISMATCH`` set, ``IRQ_EN`` = 0b10 gives ``fault_irq`` = 0
and 0b01 gives 1 (design review, R28). ``make metal-mutants`` applies fourteen
mutants to the changed lines and the bench kills each.

What stays and what changes
---------------------------

The cells, places, fill, clock tree, outline, pins, abstract, chains, clocks,
modes and budgets equal release 1.6's. The netlist changes in five pin
connections and one new net, and the masks of Metal1 to Metal4 and Via1 to
Via3 may change, as the changed-mask list in the hand-off shows.

Spare base laid out again (release 1.8)
=======================================

Release 1.8 is release 1.7's function with the start of a block that a
rollback drops counted as section Rollback describes. The distributor gains
one flag for the cycle after a failed verdict, and the next state of the
unreleased count and of both stored operations takes the dropped start. The
RTL change is the series in ``eco/distributor/``, applied after those of
releases 1.4 and 1.7 to a copy (``make spare2-src``), and the patched RTL is
synthesized with release 1.0's script, constraints, approved list and slice
views (``make spare2-synth``).

The change is too large for a metal-only change of release 1.7. The metal
flow plans single gate inputs in cones that it can check over every input
value, and this one needs a new register and new terms in front of eight
existing ones, whose written operation also comes from another source in the
cycle after the verdict. The top is therefore laid out again, in two grades
from the same mended netlist:

* ``vpu_top_spare2`` at 140 MHz, by the compact derivative's flow with its
  spares on, on release 1.6's spare slice and views (``make
  top-spare2-gds``), with release 1.6's outline, macro places, grid, regions
  and cluster shares;
* ``vpu_top_160_mended`` at 160 MHz, by the grade's flow on release 1.3's
  slice and views (``make top160-mended-gds``), with release 1.3's outline,
  macro places and grid.

Each takes the signal pins of the top that it replaces exactly, from that
top's placed DEF (``flow/spare2/pins.tcl`` in the flow's footprint hook), and
sign-off's frozen comparison holds the ports, pins, pin order and outline
against that top's final DEF. The slices are unchanged.

In the grade, the tree builder balances each slice's clock pin by the clock-tree
arcs of the slice's view, which start at the SRAMs that are clocked ahead of
the registers. On the mended top that left the pins leading the top's
registers by about 0.18 ns more than the slice's registers need, beyond the
0.15 ns that ``flow/vpu_top/cts.tcl`` allows. The script then delays such a
pin alone with buffers right before it, until it is within half the
tolerance. One buffer at each slice brings them within 0.073 ns at the slow
corner and 0.017 ns at the fast corner. A top within the tolerance gets none,
so the earlier tops are unchanged.

Every mask of both tops changes, and so do the placement, the scan chains and
their description, and the timing views. The function, registers and
``INFO`` (0x12) are release 1.7's apart from the mend. The ECO stages of
releases 1.1, 1.2, 1.4 and 1.7 are not needed for these layouts and are no
longer run by ``make signoff``.

The test ``discarded_start`` places the next block's first sample 1 to 7
cycles before the ``sb_replay`` pulse and, at each spacing, reads ``STATUS``
during the restore, changes ``OP``, or clears ``RUN`` and writes a
coefficient (design review, R29). It fails on release 1.7's RTL at 1 and 2
cycles (``make spare2-bench-base``), and ``make spare2-mutants`` applies
sixteen mutants to the mended lines, each of which the bench kills.
