..
   ===========================================================================
   specification.rst : regenerator block specification
   ===========================================================================

======================================
REGEN reference regenerator, datasheet
======================================

1 Design
========

The block regenerates the reference signal that a cancelling demodulator
subtracts from its converter stream. Decided symbols for six carrier pairs
arrive from the decoders. Each pair's symbols are shaped by a
root-raised-cosine polyphase filter whose phase is chosen by a per-pair
timing loop. The loop compares the residual returned by the canceller with
the slope of the reference, so that each pair's reference follows the
carrier's symbol timing against the converter's sample clock.

The block is one flat level with top module ``regen``. It is built on IHP
SG13G2 with OpenROAD-flow-scripts and contains six SRAM macros. About
32,000 placed standard cells were planned, and the placed count at six
pairs is recorded with each run. The ports and registers are given in REGEN
ports and registers.

2 Parameters
============

The sizes below are fixed for this implementation. ``NUM_PAIRS`` was set at
6 from the first global placement. At 8 pairs the scan-inserted,
tie-repaired design placed 54,761 cells against the planned 32,000, and 6 is
the setting of the accepted range (6 to 8) that comes nearest. Pair indices
6 and 7 exist on the ports and in the register map but are unused.

=====================  ===========================  ==========================
Name                   Value                        Note
=====================  ===========================  ==========================
``NUM_PAIRS``          6                            pair index is 3 bits
Symbol                 6-bit I, 6-bit Q             two's complement integers
Ring                   64 symbols per pair          512 x 16 two-port SRAM
Window                 12 symbols per pair          flip-flops
Phases                 512 per symbol               256 stored per roll-off set
Taps                   12                           12-bit signed, Q2.10
Output                 16-bit I and Q               rounded and saturated
NCO                    32-bit phase and rate        per pair
Loop latency           12 clk_core cycles at most   see section 6.4
Reference FIFO         32 entries                   clk_core to clk_smp
Residual FIFO          16 entries                   clk_smp to clk_core
Sign history           16 samples per pair          clk_smp
=====================  ===========================  ==========================

3 Function
==========

3.1 Symbol ingress and ring
---------------------------

A symbol is transferred on ``sym_`` when ``sym_valid`` and ``sym_ready`` are
both high at a rising edge of ``clk_core``. It carries its pair index and is
appended to that pair's ring. Each ring holds up to 64 symbols in the
two-port SRAM at address ``{pair, index}``. No symbol is ever dropped by the
ingress. A decoder may lower ``sym_valid`` or change the symbol before it
is taken. ``sym_ready`` is registered. It is high while every pair's ring
holds at most 62 symbols and low while any ring holds 63 or 64, counting
symbols accepted but not yet written, so that a ``RING_DELAY`` of 63 can be
reached. The occupancy of a ring is the number
of symbols accepted and not yet consumed or discarded.

3.2 Symbol consumption
----------------------

Each pair is in one of two states, waiting or consuming. After a start
(section 3.6) every pair is waiting. A symbol advance (an NCO carry, section
3.3) of a waiting pair shifts a zero symbol into its window. At the first
advance at which its occupancy is at least ``RING_DELAY`` the pair becomes
consuming and that advance shifts in its oldest symbol.

A consuming pair works as follows at each symbol advance.

1. Discard ``min(deficit, occupancy)`` of the oldest symbols and reduce
   ``deficit`` by that number.
2. If the ring then holds a symbol, shift the oldest one into the window.
3. Otherwise shift in a zero symbol, set the pair's underrun flag and add
   one to ``deficit``. When ``deficit`` reaches 63 the pair returns to the
   waiting state with ``deficit`` cleared.

The deficit keeps the symbol sequence aligned to time after an underrun: the
symbols that arrive late for the advances that took zeros are discarded, so
that symbol ``n`` is still used at the advance where it belonged. The RTL
discards symbols as soon as they arrive, one in each cycle, and the result
is the same provided each symbol arrives before the advance that needs it.
A symbol accepted at a clk_core edge can be consumed by a fetch whose S0
starts four edges later or after.
For the start comparison and the empty test at an advance, a symbol
accepted fewer than four edges before that fetch's S0 may or may not
count, so a decoder that needs a defined result delivers each symbol at
least four edges ahead of the advance that uses it.

3.3 Numerically controlled oscillator
-------------------------------------

Each pair has a 32-bit phase and a 32-bit rate. At each output fetch of pair
``p`` the phase steps once::

    {carry, phase} = phase + rate            (33-bit sum)

A carry is a symbol advance of that pair. A fetch with a carry filters the
window after its own advance. The nominal rate
``0x8000_0000`` gives exactly two output samples per symbol.

3.4 Coefficient bank and polyphase filter
-----------------------------------------

The prototype is a root-raised-cosine pulse over 12 symbols, sampled at half
phase offsets ``t = k + (p + 0.5) / 512`` for tap ``k`` (0 to 11) and phase
``p`` (0 to 511), and centred at ``t = 6``. The pulse is symmetric, so phase
``511 - p`` holds the taps of phase ``p`` in reverse order and only phases 0
to 255 are stored (symmetric storage after Implementation of FIR Filter
Using VHDL, section on the direct form symmetric structure).

Coefficients are 12-bit two's complement in Q2.10 format (value / 1024),
which covers -2.0 to +1.999. A root-raised-cosine peak is about 1.07 at a
roll-off of 0.25 and 1.10 at 0.35, so no stored coefficient is clipped. The
quantization is round to nearest, and a value outside the range is
saturated, as for coefficient quantization in SCUBA-2 Low Pass Filtering,
section 2.3.

A coefficient row is 144 bits. Bits ``[12k+11:12k]`` hold tap ``k``. Rows 0
to 255 hold roll-off set 0 and rows 256 to 511 hold set 1. The row is spread
over the five coefficient macros as follows.

========  =======================================  ==========
Instance  Macro                                    Row bits
========  =======================================  ==========
u_coef0   RM_IHPSG13_1P_512x32_c2_bm_bist          31:0
u_coef1   RM_IHPSG13_1P_512x32_c2_bm_bist          63:32
u_coef2   RM_IHPSG13_1P_512x32_c2_bm_bist          95:64
u_coef3   RM_IHPSG13_1P_512x32_c2_bm_bist          127:96
u_coef4   RM_IHPSG13_1P_512x16_c2_bm_bist          143:128
========  =======================================  ==========

For a fetch whose stepped phase is ``phase``, the row address and the mirror
flag are::

    row    = {ROLLOFF, phase[31] ? ~phase[30:23] : phase[30:23]}
    mirror = phase[31]
    c[k]   = mirror ? stored_tap[11 - k] : stored_tap[k]

Window entry 0 holds the newest symbol and entry 11 the oldest. A symbol
advance moves entry ``k`` to ``k + 1`` and puts the new symbol in entry 0.
The filter forms, separately for I and Q, the exact sum::

    acc = sum over k of c[k] * w[k]          (22-bit signed)

The output is rounded and saturated to 16 bits::

    y = saturate16((acc + 1) >>> 1)          (range -32768 to 32767)

With the stored prototypes the largest ``|acc|`` is about 58,200, so the
output uses about 90% of its range and saturation occurs only with
coefficients written for test. Saturation rather than wraparound follows
SCUBA-2 Low Pass Filtering, section 2.3.

3.5 Slope sign
--------------

For each pair's output ``y(j)`` (``j`` counts that pair's fetches from the
start, with ``y(-1) = y(-2) = 0``) the central difference of the previous
sample is ``d(j) = y(j) - y(j-2)``, computed for I and Q in 17 bits. The
sign bit of ``d(j)`` (1 for negative) is written into the reference FIFO
together with ``y(j)``. It is called the carried sign of sample ``j``. A
muted sample (section 3.10) enters the difference as 0.

In the clk_smp domain each pair keeps a history of the carried signs of its
last 16 consumed samples. Depth 0 is the sign carried by the pair's most
recently consumed sample. The history is cleared to zero by a start and by
the reset of the reference FIFO.

The converter returns the residual of pair ``p``'s sample ``r`` after it has
consumed ``RES_LATENCY`` further samples of that pair. The slope at sample
``r`` is the sign carried by sample ``r + 1``, so a residual of pair ``p``
captured at the ``res_`` port is matched with the signs at depth
``RES_LATENCY - 1`` of pair ``p``'s history as it stands before any
consumption in the same cycle. ``RES_LATENCY`` must therefore be 1 to 15,
and the behaviour with 0 is not specified.
The matched signs cross to the core with the residual.

3.6 Start, scheduling and residual-gated issue
----------------------------------------------

The scheduler issues one output fetch in a cycle at most, in strict pair
order 0 to ``NUM_PAIRS - 1``. While ``CTRL.RUN`` is 0 no fetch is issued and
every pair's state is held at its start value: phase 0, rate ``RATE_NOM``,
integrator 0, window all zeros, waiting state, deficit 0, lock count 0,
grant count 0, sample history ``y(-1) = y(-2) = 0``. The issue count is also
0. ``FLAGS`` keep their bits across a stop. While ``RUN`` is 0 both crossing FIFOs are also held in reset, as during
a reset of ``rst_core_n`` or ``rst_smp_n`` (section 4.2). A stop therefore
discards the samples in the reference FIFO, the sample presented at the
``ref_`` port (``ref_valid`` falls without a transfer) and the residuals in
the residual FIFO, and it clears the sign history and the sample counts of
the clk_smp side. ``res_valid`` is ignored until the next start. ``RUN`` can
be set again without a drain by the converter, and the residuals that the
converter still owes for samples taken before the stop are dropped at the
port (below), so every pair is in step from its first kept residual of the
new start.

``RUN`` must stay 0 for at least three clk_cfg cycles, counted from the
clk_cfg edge that clears it to the clk_cfg edge that sets it. The last fetch
before a stop has its S0 in the cycle that ends at the first clk_core edge
after the clear, and its sample is written into the reference FIFO at the
eighth edge. The FIFO's write side enters reset at the second clk_core edge
after the clear, through its two-stage synchronizer, and leaves it at the
second edge after the set. With six clk_core cycles between clear and set,
the last write of the old stream therefore falls while the write side is
still in reset. The clk_smp side sees the 0 at four of its edges at least,
so clk_smp must run while ``RUN`` is 0, as it must during any reset. With
two clk_cfg cycles the write side would leave reset at the sixth edge, and
the samples of the last two fetches before the stop would enter the
reference FIFO of the new stream. The register slave completes one write in
three clk_cfg cycles at the fastest (interface section 1.5), so two writes
of ``CTRL`` are always far enough apart, and the minimum holds for any
sequence of bus writes. Because the write side leaves reset one clk_core
edge after the core copy of ``RUN`` is set, the first fetch after a start by
``RUN`` issues one cycle later than in release 2.0. A start at the end of a
core reset with ``RUN`` set is timed as before.

Until the clk_smp side sees the clear, through its synchronizer, the
converter can take up to three more samples, and ``ref_valid`` can rise once
more before it falls. The residuals of these samples are owed like the
others and dropped after the next start. ``RES_LATENCY`` must be written at
least 200 ns before ``RUN`` is set, so that the clk_smp copy holds it before
the first sample of the new stream arrives there (section 5).

Up to release 2.0 a stop left both FIFOs as they were, and before the next
start the converter had to pull until ``ref_valid`` stayed low. Release 2.1
removes that step.

The reference FIFO's credit is 32 less the number of samples written to it
or in the pipeline and not yet read by the clk_smp side. A fetch needs one
credit. The first ``NUM_PAIRS * (RES_LATENCY + 4)`` fetches after a start are
issued on credit alone. This is the credit window, which covers the samples
held inside the converter before its first residual returns (``RES_LATENCY``
per pair) and four more per pair for the crossings and the pipeline.

From then on the fetch of pair ``p`` also needs a grant. Each residual of
pair ``p`` gives one grant once its loop update has been written (section
3.7), also while ``LOOP_HOLD`` is set, unless its fetch has already issued
(below). A gated fetch takes the grant. The loop accepts a residual of pair
``p`` only when pair ``p`` holds no grant and its last fetch of the credit
window has issued, so that no fetch of the window sees an update and the
fetch that a residual releases always uses exactly that residual's update.
Residuals that arrive while ``RUN`` is 0 are ignored at the port.

Once the credit window has closed, the scheduler counts the cycles in which
the next pair holds no grant. The pair is issued without a grant in any
cycle in which the count is ``TIMEOUT`` or more, so ``TIMEOUT`` 0 issues it
at once and a lowered ``TIMEOUT`` acts at once. Its open-loop flag is then
set. This covers a
converter that pauses or stops returning residuals.

An open-loop fetch takes in advance the grant of the residual that it did
not wait for, so that residual must give none. Each residual therefore
carries the fetch that it releases. The clk_smp side counts each pair's
samples delivered since the sign history was last cleared, and a residual
of pair ``p`` captured after ``n`` of them belongs to sample
``n - RES_LATENCY - 1`` and releases fetch ``n + 3``. The scheduler counts
each pair's fetches since the start of the stream, including an open-loop
fetch of the pair in the cycle in which the residual's update is written,
and both counts are kept modulo 16. With ``d = (n + 3 - f) mod 16``, where
``f`` is that fetch count, a residual with ``d`` from 0 to 7 gives its
grant (``d`` is 0 in normal operation and above 0 after lost residuals). A
residual with ``d`` from 8 to 15 finds its fetch already issued open loop,
so it is accepted and updates the loop as usual but gives no grant.

The rule for a pair that is ahead follows from this. If fetch ``j`` of pair
``p`` is an open-loop fetch, it uses the updates up to residual
``j - RES_LATENCY - 5``. Residual ``j - RES_LATENCY - 4`` then gives no
grant, and fetch ``j + 1`` is released by residual ``j - RES_LATENCY - 3``
and uses every update up to it, as in normal operation. After ``k``
open-loop fetches ``j`` to ``j + k - 1`` of a pair, its next ``k``
residuals give no grant and fetch ``j + k`` is released by residual
``j + k - RES_LATENCY - 4``. The pair is therefore back in step at the
first residual whose fetch has not issued. No residual waits at the head of the
residual FIFO for a grant that a pair ahead holds, so once residuals return
at any rate up to one per clk_smp cycle none is lost, and egress returns to
the converter's rate. The reference FIFO's credit allows 9 fetches beyond
the four per pair that the grants allow (8, and one for the sample held in
the ``ref_`` output register), so a pause gives each pair two open-loop
fetches at most (a pause of 20 us with the reset ``TIMEOUT`` of
1000 cycles gives two in all). The counts modulo 16 tell a pair up to 8
samples ahead from one up to 7 samples short. ``TIMEOUT`` should exceed the
time between two samples of one pair at the converter's slowest rate in
use, plus about 20 core cycles from a read to the grant of its residual
(``NUM_PAIRS`` sample periods and 20 cycles, 27 cycles at 100 MS/s and 164
cycles at 5 MS/s). A shorter one issues fetches open loop in normal
operation, which are matched as above but lack their updates.

In release 1.1 and 1.2 an open-loop fetch put its pair one sample ahead
until the next start, and with the converter at full rate the pair's held
grants blocked the residual FIFO's head, which lost residuals and held
egress near 55 MS/s. Release 2.0 removes that behaviour.

A residual that is lost although the converter goes on (a protocol error,
since one residual must follow every consumed sample) leaves its pair one
sample short, as in releases 1.1 and 1.2, and release 2.0 does not change
this outcome. The pair's next residual has ``d`` of 1 and releases the
fetch that the lost one would have released, so the pair's fetch ``j`` is
then released by residual ``j - RES_LATENCY - 3``. While the scheduler
waits at the short pair, the pairs behind it hold their grants, their next
residuals wait at the residual FIFO's head as described above, and egress
can stay well below the converter's rate. A residual that finds the
residual FIFO full is lost in the same way. The pair is back in step at
the next start or reset of either crossing FIFO, or after its next
open-loop fetch, since its next residual then has ``d`` of 0 again.

Every sample that the converter takes is owed a residual, so the converter
must hold ``ref_ready`` low while it will not return residuals, for
example while it is stopped or in its own reset. A sample taken and never
answered is a lost residual as above. The benches of releases 2.0 and 2.1
broke this rule after a core reset with ``RUN`` left set. Their converter
model, while switched off, still drove ``ref_ready`` high, and at most
clk_smp phases it took the first samples of pairs 0 and 1 of the new
stream without returning their residuals. Those pairs then stayed one
sample short with egress near 55 MS/s (design review section 7).

A reset of either crossing FIFO empties the stream, so the scheduler starts
a new credit window from pair 0 with no grants and a cleared wait count,
and the sign history is cleared. Phases, rates, integrators, windows, the
samples ``y(j-1)`` and ``y(j-2)``, lock counts, the waiting or consuming
state and the deficits keep their values.

The converter still owes the residuals of the ``RES_LATENCY`` samples of
each pair that it consumed before such a reset or a stop. The clk_smp side therefore
counts, for each pair, the samples delivered since the sign history was
last cleared, and drops a residual of pair ``p`` captured while that count
is ``RES_LATENCY`` or less, before it enters the residual FIFO. A converter
whose latency changes while ``RUN`` is 0 returns no residual of the old
stream. The first
residual kept after a restart then belongs to the first sample of the new
stream, and fetch ``j`` of the new stream again uses residual
``j - RES_LATENCY - 4``.

A reset of either crossing FIFO, or a stop, restarts the counts of both
sides together at every phase of clk_smp. The scheduler's fetch counts,
credit window and grants are held cleared until the clk_core edge at which
the reference FIFO's write side leaves reset, and the clk_smp sample
counts and the ``ref_`` output register until the clk_smp edge at which
its read side leaves reset. Each side leaves reset at its second edge
after the raw reset ends, and the first sample of the new stream reaches
the read side at least eight clk_core cycles and two clk_smp edges after
the write side leaves reset. Every sample and residual of the new stream
is therefore counted from 0 on both sides.

As a result, in normal operation fetch ``j`` of pair ``p``, for ``j`` at or
above ``RES_LATENCY + 4``, uses the rate after the update by pair ``p``'s
residual ``j - RES_LATENCY - 4``, and the reference FIFO holds a steady
number of samples.

Coefficient commands (section 3.8) use cycles in which no fetch is issued.
At 100 MS/s egress the core has 20 such cycles in every 120.

3.7 Timing loop
---------------

A residual carries 16-bit I and Q values and is matched with the carried
signs ``si`` and ``sq`` of section 3.5. The timing error is::

    e = (si ? -res_i : res_i) + (sq ? -res_q : res_q)     (18-bit signed)

A positive error means that the reference is late, and it raises the rate.
Unless ``CTRL.LOOP_HOLD`` is set, the pair's loop state is updated::

    integ = saturate32(integ + (e << KI))
    corr  = saturate32(integ + (e << KP))        (the new integ)
    rate  = clamp(RATE_NOM + corr, 0, 2^32 - 1)

``saturate32`` limits a signed value to -2^31 .. 2^31 - 1, as in the
overflow handling of SCUBA-2 Low Pass Filtering, section 2.3. ``KP`` and
``KI`` are 4-bit shift gains from ``LOOP_GAIN``. With ``LOOP_HOLD`` set the
error is formed and counted by the lock detector but integrator and rate are
left as they are. A pair whose reference is muted is held in the same way
for a number of residuals (section 3.10).

The lock detector counts consecutive residuals with ``|e| < LOCK_THRESH``,
up to 64. A residual at or above the threshold clears the count. A pair is
locked while its count is 64.

A pair's read-modify-write of its loop state takes at most 5 cycles. When
the residual FIFO drains after a backlog, one pair's residuals leave it
``NUM_PAIRS`` cycles apart, which is 6 cycles, so
an update is always written before the pair's next residual is read.

3.8 Coefficient access
----------------------

Coefficients are written and read a whole row at a time through the
registers. Software writes ``COEF_ROW`` and the five staging words
``COEF_WDATA0`` to ``COEF_WDATA4`` and then writes ``COEF_CMD``. A write
command stores all 144 bits into the five macros in one cycle. A read
command reads the row into a 144-bit hold register in the core, which
``COEF_RDATA0`` to ``COEF_RDATA4`` return until the next read command. A tap
is therefore never seen half written. A roll-off set is meant to be loaded
while it is not selected, and then selected with ``CTRL.ROLLOFF``.

The command crosses from clk_cfg to clk_core by a toggle request and a
toggle acknowledge. The write response of the ``COEF_CMD`` access is held
until the core has carried out the command, so that a completed response
means the row is written or read.

3.9 Egress
----------

The reference leaves on ``ref_`` in strict pair order, one sample per
transfer, when ``ref_valid`` and ``ref_ready`` are high at a rising edge of
``clk_smp``. ``ref_ready`` drives the load enable of the output register
directly, so each sample is presented until it is taken and is taken once.
The converter pulls at up to one sample per clk_smp cycle, that is 100 MS/s
in all, or 16.7 MS/s per pair at two samples per symbol.

3.10 Reference mute
-------------------

``REF_MUTE`` (release 1.2 on) lets the canceller stop subtracting one
pair's reference, for example while that pair's decoder reports
uncorrectable frames, without stopping the stream or touching the other
pairs. Bit ``p`` mutes pair ``p``. Bits 6 and 7 belong to pairs that this
build does not have, and they read 0 and ignore writes.

The register reaches the core through its registered copy, as the other
clk_cfg registers do (REGEN ports and registers, section 2.2). A fetch of
pair ``p`` is muted when bit ``p`` of the copy is set at its S0, the same
point at which the fetch takes ``CTRL.ROLLOFF``. The first muted sample of
a pair is therefore its first fetch whose S0 falls at or after the third
clk_core edge after the write handshake that sets the bit, and the first
unmuted sample is the first such fetch after the write that clears it.

A muted fetch is carried out in full. The NCO steps, the window shifts and
consumes symbols, and the row is read. Its output ``y(j)`` is 0 in I and
Q, and that 0 is the sample that the reference FIFO, the carried sign and
the pair's sample history of section 3.5 receive. The muted sample leaves on
``ref_`` in its usual place in the stream, with its pair index and the
usual handshake and ``ref_i = ref_q = 0``. The number, order and pair
indices of the samples are unchanged, and every other pair's samples are
bit for bit those of a run without the mute.

A muted pair's loop acts as under ``LOOP_HOLD`` for that pair alone. Each
pair has a hold count. Every muted fetch of pair ``p`` sets it to
``RES_LATENCY + 8``. Every residual of pair ``p`` that the loop accepts
while the count is above 0 lowers it by one and is held: its error is
formed, the lock detector counts it and it gives a grant unless its fetch
has already issued open loop (section 3.6), but the integrator and the
rate are left as they are. In normal operation fetch
``j`` is released by residual ``j - RES_LATENCY - 4``, so a muted fetch
``j`` holds residuals ``j - RES_LATENCY - 3`` to ``j + 4``. These include
the residual of the muted sample itself, which carries the whole received
signal, and those of samples ``j - 1`` and ``j + 1``, whose carried signs
were formed against the muted 0. The three further residuals cover a pair
that open-loop fetches have put up to three samples ahead (section 3.6), where
fetch ``j`` is released by an earlier residual and the window ends that
many samples sooner. Holding a few good
residuals more costs only their updates. In the credit window, where
residuals are not yet accepted, a muted fetch holds the first
``RES_LATENCY + 8`` residuals. A fetch and an acceptance of one pair fall in
one cycle only for an open-loop fetch, and the acceptance then sees the
count before the fetch sets it. The hold count is cleared by a start and by
a core reset. A reset of a crossing FIFO leaves it as it is, because the
pair's sample history keeps its muted samples across that reset.

A held update leaves in the rate the proportional part of the pair's last
update before the mute, as ``LOOP_HOLD`` does. With a last error ``e`` the
phase then gains ``|e| << KP`` on every fetch against the pair's frequency
estimate, which is one symbol in ``2^32 / (|e| << KP)`` fetches (16,777 at
``|e|`` 1,000 and ``KP`` 8, about 1 ms at 100 MS/s). A mute that lasts
longer than the symbol slip that the application accepts is therefore
ended by a start of the pair's stream rather than by clearing the bit.

The mute changes neither the lock detector nor the rules of ``FLAGS``.
While a pair is muted, the residual returned for its samples normally
carries the whole received signal, so its error exceeds ``LOCK_THRESH``,
the lock count is cleared and the lock bit in ``STATUS`` falls. After the
mute is cleared the lock bit returns once 64 consecutive residuals lie
below the threshold. A muted pair still consumes symbols, so its underrun
and open-loop flags follow the usual rules. The other pairs' samples are
bit for bit those of a run without the mute as long as no ring reaches 63
symbols, because ``sym_ready`` is shared by all pairs (section 3.1).

``rst_cfg_n`` clears ``REF_MUTE``, and the copy follows at the next
clk_core edge, so later fetches are not muted. A core reset clears the copy
and the hold counts. The copy is loaded again in the first cycle after the
core reset, one cycle before the core sees ``CTRL.RUN``, so a pair whose bit
stayed set is muted from its first fetch after the reset.

The first muted sample is defined by the fetch's S0, which the ports do
not show while traffic flows, because the issue time depends on the
residual crossing. It can be placed exactly from the ports by writing
``REF_MUTE`` while the scheduler stands still. With ``ref_ready`` held low
after the converter has taken ``c`` samples, the scheduler stops once every
pair has fetched four samples past its own last taken one, that is after
fetch ``c + 23`` in egress order. A write then acts on each pair's next
fetch, that is from fetch ``c + 24`` on.

4 Clocks and resets
===================

4.1 Clocks
----------

The clocks are listed below.

===========  ==========  ===============================  ===================
Clock        Period      Relation                         Contents
===========  ==========  ===============================  ===================
clk_core     8.333 ns    main                             datapath, loop, regs
                                                          readback, FIFO core
                                                          sides
clk_cfg      16.667 ns   synchronous 2:1 with clk_core,   AXI4-Lite slave and
                         rising edges aligned             registers
clk_smp      10.0 ns     asynchronous                     residual capture,
                                                          sign history,
                                                          reference launch
scan_clk     40.0 ns     test only                        every flip-flop in
                                                          shift
===========  ==========  ===============================  ===================

Paths between clk_cfg and clk_core are timed as synchronous paths. Every
transfer between them that lasts one core cycle uses a toggle, because
clk_cfg sees only every second core edge.

clk_smp may stop while ``RUN`` is 1 and no reset is asserted, and the core
then waits as for a pause of ``ref_ready``.

4.2 Resets
----------

Each domain has an active-low reset port. Every reset is synchronized into
each clock that it drives, with both its assertion and its release taken at
that clock's edge through a two-stage synchronizer, so a reset that arrives
at any time cannot corrupt a transfer, a RAM write or a crossing. Every
functional clock must run while any reset is asserted, because each reset is
synchronized into every clock that it reaches.

==============  ================================================  =========
Reset           Clears                                            Minimum
==============  ================================================  =========
``rst_core_n``  core domain, both crossing FIFOs, the command     100 ns
                handshake
``rst_cfg_n``   registers, AXI slave, the command handshake,      100 ns
                and through ``CTRL.RUN`` both crossing FIFOs
``rst_smp_n``   sign history, both crossing FIFOs                 100 ns
==============  ================================================  =========

Each minimum length covers two synchronizer stages of the slowest clock
that the reset reaches (clk_cfg, 2 x 16.67 ns) plus one cycle for phase and
one for the cleared logic to settle, that is 67 ns, rounded up to 100 ns.

A reset of one domain alone returns that domain to idle. Each crossing FIFO
is cleared on both sides while either of its domains' resets is asserted, so
both pointers, both synchronizer chains, ``ref_valid``, the residual write
enable and the scheduler's credit are cleared together. ``CTRL.RUN`` at 0
holds both FIFOs in reset in the same way (section 3.6), so a register reset,
which clears ``RUN``, also empties both FIFOs and clears the sign history. The command
handshake between clk_cfg and clk_core is cleared on both sides by either
reset, so that neither side sees a request that the other did not send. A
command whose write response is still open when its handshake is cleared
ends with ``SLVERR`` and is not carried out. ``RES_LATENCY`` is sent to the
clk_smp side again after every reset (section 5). A core reset keeps the
SRAM contents, so the coefficients survive it, and it restarts the
scheduler from its start values. When ``CTRL.RUN`` stays set through a core
reset, every pair restarts at rate ``RATE_NOM``, since the core sees
``CTRL.RUN`` one cycle after the other register copies. The other domains
keep their state and their ports stay legal.

No port accepts a transfer while the logic behind it is in reset:
``sym_ready``, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are
low and ``ref_valid`` is low, and ``res_valid`` is ignored.

5 Crossings
===========

The crossings are listed below.

======================  ================  ===================================
From                    To                Scheme
======================  ================  ===================================
residual, matched       clk_core loop     Gray-pointer FIFO of 16 entries
signs and released
fetch (clk_smp)
samples and carried     clk_smp egress    Gray-pointer FIFO of 32 entries
signs (clk_core)
any raw reset           each clock        two-stage reset synchronizer
``RES_LATENCY``         clk_smp           toggle request and acknowledge,
(clk_cfg)                                 repeated continuously
``CTRL.RUN`` (clk_cfg)  clk_smp           two-stage synchronizer
``CTRL.RUN`` (clk_cfg)  both crossing     two-stage reset synchronizer on
                        FIFOs' resets     each side, timed as a synchronous
                                          path into the clk_core side
registers (clk_cfg)     clk_core          synchronous, timed
status (clk_core)       clk_cfg           synchronous, timed
``scan_en``             each controller   two-stage synchronizer
======================  ================  ===================================

``CTRL.RUN`` is also synchronized into clk_smp, where a start clears the
sign history. ``RES_LATENCY`` is sent by a toggle request that the cfg side repeats each
time the previous one is acknowledged, so the clk_smp copy equals the
register within a few hundred nanoseconds of any write or reset.
``RES_LATENCY`` is changed only while ``RUN`` is 0, and ``RING_DELAY`` only
while ``RUN`` is 0 or ``LOOP_HOLD`` is set.

6 Clock control and test modes
==============================

6.1 On-chip clock controllers
-----------------------------

clk_core and clk_smp each pass through a controller. It contains a clock
gate (``sg13g2_slgcp_1``, test enable tied low) on the functional clock, a
clock multiplexer between the gated clock and ``scan_clk``, and a sequencer
clocked by the functional clock. clk_cfg passes through a multiplexer only.

=========  ===========  =========  ==========================================
Mode       scan_mode    scan_en    Clocks
=========  ===========  =========  ==========================================
func       0            0          functional clocks, gates open
shift      1            1          scan_clk in all three domains
capture    1            0          two pulses of clk_core or clk_smp as
                                   selected, clk_cfg domain on scan_clk
=========  ===========  =========  ==========================================

The fast multiplexers select ``scan_clk`` while ``scan_mode`` and
``scan_en`` are both high. The clk_cfg multiplexer selects it while
``scan_mode`` is high. A select changes only while both multiplexer inputs
are low, because the tester stops ``scan_clk`` low before it changes
``scan_en`` and the gate is closed at that time. No short pulse can
therefore appear. ``scan_mode`` changes only while ``scan_clk`` is stopped
low and the block is in reset.

The sequencer synchronizes ``scan_en`` in two stages and is held clear while
it is high. When the synchronized ``scan_en`` falls in ``scan_mode`` and the
domain's capture enable (``scan_cap_core`` or ``scan_cap_smp``) is high, it
opens the gate for exactly two functional cycles. It gives no pulse when the
capture enable is low and none in shift. The tester must keep ``scan_en``
low for at least 8 functional cycles of the slower fast clock (80 ns) in a
capture window.

6.2 Scan
--------

Scan replaces every flip-flop except the controllers' own and the reset
synchronizers, and stitches eight chains by location, balanced in length.
A lockup latch (``sg13g2_dllrq_1``) sits at each change of clock domain in
a chain, and no chain ends on a synchronizer's first stage. In
``scan_mode`` each domain's reset is taken from its ``rst_`` port through a
test multiplexer and held inactive by the tester.

6.3 Capture-mode exceptions
---------------------------

In capture mode clk_core and clk_smp fire in separate capture windows, and
the clk_cfg domain runs on ``scan_clk``. A capture window sets one of
``scan_cap_core`` and ``scan_cap_smp``, or neither when only the clk_cfg
domain is captured by a ``scan_clk`` pulse. Paths between clk_core and clk_smp,
and between the clk_cfg domain and either fast domain, are therefore not
timed in capture mode. In func mode the same paths are timed or bounded as
in section 5.

6.4 Loop latency
----------------

The loop latency counts from the clk_smp edge at which a residual is
captured in the ``res_`` port register to the clk_core edge that starts S0
of the fetch that uses its correction, including the wait for the pair's
turn. It is at most 12 clk_core cycles while every pair is in step. After a
lost residual (a protocol error, section 3.6) the other pairs wait for the
short pair, and the limit does not hold until that pair is back in step.

7 Pipeline
==========

One output is computed per issued fetch. The stages are clk_core cycles. The
next pair's phase and rate are loaded into operand registers in the cycle
before its issue, because the issue order is fixed. For the same reason
each fetch reads its pair's oldest symbol from the ring in its own S0,
whether or not its step carries, so the ring's read port has no other
user and a read never waits.

=====  ======================================================================
Stage  Work
=====  ======================================================================
S0     issue, NCO step on the operand registers, carry and row address
       registered, ring read of the pair's oldest symbol requested
S1     five RAMs and the ring read, window shift and symbol consumption on
       carry, phase written back
S2     row captured in flip-flops at each macro's pin edge, ring word
       captured beside the ring, pair decoded
S3     row carried to the filter, mirror applied, window of the pair
       selected, with the ring word or a zero as its new entry 0 after a
       carry
S4     24 products of 6 x 12 bits
S5     three partial sums
S6     total, rounding and saturation
S7     write to the reference FIFO with the carried sign
=====  ======================================================================

The loop update takes five cycles from the acceptance of a residual: error,
gain and integrator read with the lock count, integrator sum, rate, and
write-back with the grant. Configuration registers of the clk_cfg domain
reach the core through registered copies, so a register write takes effect
one clk_core cycle later than its AXI response.
