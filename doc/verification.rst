..
   ===========================================================================
   verification.rst : how the regenerator is checked
   ===========================================================================

=======================
REGEN verification plan
=======================

1 Design
========

A self-checking testbench, written from the specification independently of
the RTL, checks the block against a bit-exact reference model that was
written before the RTL. The installed sign-off command ``signoff`` judges the
bench, the netlists, the timing and the layout with the configuration in
``signoff/regen.toml``. The project's own scripts cover what the command does
not measure. Results are recorded with the run that produced them in
``runs/``.

2 Reference model
=================

``model/regen_model.py`` models the block at transaction level, one pair at
a time, and is bit-exact in every value that reaches a port or a register.
It contains the NCO step, the row address and mirror, the filter with its
rounding and saturation, the carried slope signs and their match at depth
``RES_LATENCY - 1``, the loop update with its saturation and clamp, the lock
count, the start, underrun and deficit rules, and the grant rule by which
fetch ``j`` of a pair uses the update of its residual
``j - RES_LATENCY - 4``. It also models the converter interface, with a
timing offset, a clock offset and noise for each pair, to close the loop and
produce the residuals. Cycle timing, the FIFO credit, the timeout, resets and
the register slave are not modelled. They are checked by the bench against
the specification.

The model's self-test holds each rule to a worked case and runs five
variants of the model with a known fault (mirror, rounding, loop sign,
grant timing, deficit), each of which must fail at least one check. It runs
with ``make cases-check``, which also writes every case again and compares
it with ``tests/cases/``.

Every case runs all six pairs. The cases are listed below with the bench
runs that read them. Their settings, counts and files are given in the REGEN
reference model description, sections 4 and 5.

=============  ==============================================  ===============
Case           Contents                                        Read by
=============  ==============================================  ===============
``workload``   roll-off set 0, ``RES_LATENCY`` 2, closed loop  ``workload``,
                                                               ``pauses``,
                                                               ``reset_core``,
                                                               ``scan``
``hold``       ``LOOP_HOLD``, every phase visited, outputs of  ``coef``
               the other roll-off set as well
``rolloff1``   roll-off set 1, closed loop                     ``backlog``
``latency4``   ``RES_LATENCY`` 4, closed loop                  ``reset_smp``
``latency14``  ``RES_LATENCY`` 14, closed loop                 ``latency``
``saturate``   rows at 1.6 times the prototype, outputs        ``reset_all``
               saturate
``underrun``   ``LOOP_HOLD``, symbols released late, deficits  ``underrun``
               up to 63 and a restart
``clamp``      integrator saturation and a rate clamped at 0   ``reset_cfg``
``rowedge``    ``LOOP_HOLD``, ``RATE_NOM`` 0x802A_AAAB         ``reset_smp``
=============  ==============================================  ===============

``RATE_NOM`` of the ``rowedge`` case is 0x802A_AAAB, whose low 23 bits times
three are 2^23 + 1. Every third fetch therefore steps to just past a row
boundary, by one more LSB each time, and a phase that falls 512 or more short
of the model's reads the row before. The ``reset_all`` run compares five
saturated values of the ``saturate`` case within its 120 samples, and it
fails when no compared sample is saturated.

3 Testbench
===========

``tb/regen_tb.sv`` drives every port of the block and compares every
reference sample with ``expected.hex``, in order and exactly once. It
presents residual ``r`` of a pair in the ``clk_smp`` cycle after the
converter side has taken that pair's sample ``r + RES_LATENCY``. Every run
starts from the simulator's random initial values with all three resets held
for their minimum length. Runs with an even seed release them together, and
runs with an odd seed release one alone and the other two 40 ns and 80 ns
later. Throughout a run the bench checks that no port accepts a transfer
while the logic behind it is in reset. At the end of a case the bench
freezes egress and compares ``STATUS``, ``FLAGS`` and every ``RATE``
register with the values that the case's samples and residuals give. A run
passes when its last line is ``BENCH PASS``, and the sign-off command runs
it on the RTL and on the synthesized and final netlists.

Each run is selected by its ``+test`` argument, reads the case named by
``+case``, and may be shortened by ``+samples`` (samples per pair). The
runs are listed below as ``design.json`` gives them.

==============  =============  ====================  ============================================
Run             Case           Other arguments       Covers
==============  =============  ====================  ============================================
``workload``    ``workload``                         sustained egress on every pair, printed as
                                                     ``FIGURE egress_msps`` (goal at least
                                                     99.5), the activity for power, occupancy
                                                     and ``sym_ready`` against the bench's own
                                                     ring count with each ring filled alone and
                                                     all together, each ring filled alone
                                                     reaching ``RING_DELAY`` 63 and consuming,
                                                     ``sym_ready`` held low with full rings
``pauses``      ``workload``   seed 2, 300 samples   random ``ref_ready`` pauses and random AXI
                                                     ready signals, register reads in traffic,
                                                     symbols and residuals for pair indices 6
                                                     and 7, the open-loop flag after
                                                     ``TIMEOUT`` without residuals and its W1C
                                                     clear, the edges of the flag's read and
                                                     clear at ``TIMEOUT`` 40 and 41, one
                                                     ``ref_ready`` pause of 0.6 ``TIMEOUT``
                                                     with no open-loop fetch, ``RATE0`` held
                                                     to the end of the credit window at
                                                     ``RES_LATENCY`` 1
``coef``        ``hold``                             both sets loaded through the staging
                                                     registers and read back, read commands at
                                                     gaps of 0 to 11 cycles with ``STATUS``
                                                     busy, the selected set rewritten in
                                                     traffic, two commands back to back, a
                                                     roll-off switch in traffic, set 1 rewritten
                                                     while selected with no mixed tap
``underrun``    ``underrun``                         decoder stalls and bursts from the release
                                                     schedule, underrun zeros and discarded late
                                                     symbols, occupancy after each release, the
                                                     underrun flags and their W1C clear
``reset_core``  ``workload``   seed 3, 120 samples   core reset alone with the FIFOs empty, half
                                                     full and full, ``SLVERR`` for a command in
                                                     the reset, registers and coefficients kept,
                                                     a symbol in the first cycle after release,
                                                     a start with ``RING_DELAY`` 1 and symbols
                                                     four edges before the S0 that needs them,
                                                     a core reset with ``RUN`` set and
                                                     ``RATE_NOM`` away from its reset value,
                                                     ``OCCUPANCY0`` and ``RATE0`` read around a
                                                     core reset at both ``clk_cfg`` phases, rates
                                                     and lock bits after the restart
``reset_cfg``   ``clamp``      seed 4, 120 samples   a start after the rings ran dry with
                                                     ``RUN`` cleared, register reset alone at the
                                                     three FIFO levels, a read presented across
                                                     the release, reset values, integrator
                                                     saturation and the rate clamp, rates and
                                                     lock bits after the restart
``reset_smp``   ``rowedge``,   seed 5, 120 samples,  converter-side reset alone with the FIFO
                ``latency4``   ``loop_case``         half full, empty and full, residuals ignored
                                                     in the reset, core state kept, the stream
                                                     compared exactly across each reset, 18
                                                     resets of 100 ns across the FIFO
                                                     crossings, then on ``latency4`` owed
                                                     residuals dropped (one at the first
                                                     ``clk_smp`` edge after the release) and the
                                                     rates after a reset in traffic
``reset_all``   ``saturate``   seed 6, 120 samples   a core, register or both resets at each
                                                     cycle of a command's crossing, a
                                                     half-staged row, all resets together at the
                                                     minimum length in traffic, saturated
                                                     outputs compared
``axi``         none           seed 7                reset values, writable fields, read-only
                                                     registers, byte strobes, channel order,
                                                     address bits 1:0, unmapped addresses,
                                                     ``COEF_CMD`` values, a write and a read of
                                                     one register in one cycle, a second command
                                                     held back
``latency``     ``latency14``  seed 8, ``clk_smp``   ``RES_LATENCY`` 14 at full rate (at least
                               drift 2000 ppm        99.5 MS/s), signs matched at depth 13, the
                                                     ``clk_smp`` phase drifting against
                                                     ``clk_core``
``scan``        ``workload``   seed 9, 120 samples   shift and capture windows with each capture
                                                     enable, both and neither, then func mode, a
                                                     reset and traffic compared with the model,
                                                     and a command on ``scan_clk`` in capture
                                                     mode that must not complete
``backlog``     ``rolloff1``   seed 10, 200 samples  one residual lost on purpose (pair 0, then
                                                     pair 3 after a restart), the residual FIFO
                                                     backlog behind it drained one residual per
                                                     core cycle, the other pairs compared
                                                     exactly through two backlogged rounds, no
                                                     underrun or open-loop flag
==============  =============  ====================  ============================================

The ports cannot produce a residual backlog of one pair without a protocol
error, so the ``backlog`` run reaches it only through a deliberately lost
residual. The lossy pair is then one sample short, and only its pair order
is checked.

A converter-side reset flushes the samples that each pair had fetched and
the converter had not taken, and the pair resumes at its next fetch. With
the loops held the stream then goes on as the case does, so ``reset_smp``
compares it exactly from the first sample after the reset. The bench knows
the number of flushed fetches at each level, as listed below.

==========  =========================================  ==========================
FIFO level  Converter before the reset                 Fetches flushed per pair
==========  =========================================  ==========================
half full   stopped at a pair boundary, grants used    4 (``GRANT_LEAD``)
empty       drained with residuals withheld            0
full        stopped from the start                     33 in all, from pair 0
==========  =========================================  ==========================

The full level holds 33 fetches because the sample in the egress register has
been read by the clk_smp side and no longer takes a credit.

The edge at which an open-loop fetch sets its flag is not given by the
specification, so ``pauses`` judges the W1C rule by moving the event instead.
With ``RES_LATENCY`` 1 and the converter stopped, pairs 0, 1 and 2 are issued
open loop once each after the credit window, and one more ``TIMEOUT`` cycle
moves the event of pair ``p`` by ``p + 1`` core cycles. A read samples at a
clk_cfg edge and the clear acts at the first core edge of a clk_cfg cycle, so
the two group the core edges in opposite pairs. For an odd move of pairs 0
and 2, the first read that sees the flag and the last clear that leaves it
set must therefore move by amounts that differ by exactly one clk_cfg cycle.
Each read and clear is placed on a chosen clk_cfg edge after the ``RUN``
write, after a core reset that restarts the block.

Some rules are judged by edge counts that the specification bounds from
one side. The ``RUN`` copy changes at the third core edge after the write
handshake and at most one fetch issues per cycle, so fetch ``n`` after a
start has its S0 no earlier than that edge plus ``n``. The ``reset_core``
run starts with ``RING_DELAY`` 1, pair 1 empty and pair 0 holding one
symbol, and has a symbol of pair 1 accepted exactly four edges before the
earliest S0 of its first advance and one of pair 0 four edges before its
second. The stream must then match the case, in which every pair consumes
from its first advance. The RTL also takes a symbol accepted only one edge
before S0, so the test holds the RTL to the specification's bound rather
than to its own. The ``pauses`` run starts three
times at ``RES_LATENCY`` 1, where pair 0's last credit-window fetch is fetch
24. The loop may take a residual only after that fetch and the update takes
five cycles, so ``RATE0`` read with its R beat valid at edge 29 after the
``RUN`` copy must still hold ``RATE_NOM``.

A core reset is taken at one synchronized edge for the whole core domain.
``reset_core`` asserts it 1 ns after a clk_cfg edge and 1 ns after the core
edge between two, and at each phase reads ``OCCUPANCY0`` in one start and
``RATE0`` in another, with the read handshake on each of three cfg edges
around the assertion. The first read that sees ``OCCUPANCY0`` cleared must
also be the first that sees ``RATE0`` changed from its value before the
reset, which the loop had moved away from ``RATE_NOM``.

The reset cases of specification section 4.2 are covered as listed below.
A transfer between clocks is the command handshake between clk_cfg and
clk_core or a passage through either crossing FIFO.

=========================================  ====================================
Case                                       Run
=========================================  ====================================
core reset alone in traffic                ``reset_core`` (FIFO empty, half
                                           full, full, converter running),
                                           ``reset_smp`` (crossing resets)
register reset alone in traffic            ``reset_cfg`` (three FIFO levels,
                                           converter running)
converter-side reset alone in traffic      ``reset_smp`` (three FIFO levels,
                                           crossing resets, converter running)
access in the first cycle after the core   ``reset_core``, a symbol waiting at
reset                                      the release is taken once
access in the first cycle after the        ``reset_cfg``, a read presented
register reset                             across the release
access in the first cycle after the        ``reset_smp``, a residual at the
converter-side reset                       first ``clk_smp`` edge is dropped
minimum length from the start state,       odd seeds: ``workload``, ``coef``,
one reset released alone                   ``underrun`` and ``axi`` (core
                                           first), ``reset_core`` and ``scan``
                                           (register first), ``reset_smp``
                                           (converter side first)
minimum length from the start state,       even seeds: ``pauses``,
all together                               ``reset_cfg``, ``reset_all``,
                                           ``latency``, ``backlog``
minimum length together in traffic         ``reset_all`` (three),
                                           ``reset_smp`` (six)
minimum length in each cycle of the        ``reset_all``, core, register and
command handshake                          both, at core cycles 0 to 11 of a
                                           command
minimum length in each cycle of a FIFO     ``reset_smp``, converter side, core
crossing                                   and all three, each in six
                                           consecutive ``clk_smp`` cycles after
                                           a sample is taken
=========================================  ====================================

After a converter-side reset in the crossing sweep each pair must resume at
a later fetch of the case and run on exactly. After a core reset, with
``RUN`` cleared while the core is in reset, and after all three together,
the next start is compared from sample 0, so a stale FIFO entry or pointer
would show.

4 Project scripts
=================

The checks below are the project's own, for targets that the sign-off
command does not measure. Each reports a failure when it cannot run.
``make self-tests`` shows each simulation and database check failing on a
planted fault, as the model's self-test does with its faulty variants.
``make own-checks`` runs the post-layout checks on the final database and
``make signoff`` runs them after the sign-off command.

=======================  ======================================================
``make`` target          Check
=======================  ======================================================
``cases-check``          model self-test, and the cases written again match
                         ``tests/cases/``
``occ-sim-rtl``          each controller gives exactly two pulses per capture,
                         none in shift and no short pulse at either switch, on
                         the RTL
``occ-sim-netlist``      the same on the final netlist
``fourstate-rtl``        four-state simulation (Icarus) of the RTL in which no
                         control output is unknown after reset
``fourstate-netlist``    the same on the final netlist
``check-chains``         eight chains balanced within one flip-flop, no
                         controller flip-flop or reset synchronizer on a chain,
                         a lockup latch at every change of domain, no chain fed
                         from a first synchronizer stage
``shift-sim``            a pattern shifted through every chain of the netlist
``check-floorplan``      outline, utilization, halos, pin sides, macro
                         orientation, routing layers and chains of the placed
                         design against the implementation plan's targets
``check-placed``         placed database against the constraints, with no
                         unconstrained endpoint, unmatched name, illegal macro
                         or unconnected supply, and setup slack at the slow
                         corner no worse than -0.42 ns
``check-clocks``         skew (0.6 ns) and insertion delay (2.7 ns) of each
                         domain in every mode at the slow and fast corners,
                         from the block pin and including the controller
                         multiplexer, with the final layout's parasitics
``check-utilization``    cell and macro area over the L-shaped core at the
                         floorplan, against the starting 52%
``check-topmetal2``      TopMetal2 spacing of the kit's rule TM2.bR (5 um
                         beside a line wider than 5 um over more than 50 um)
                         on the final GDS, which holds no TopMetal2 shape
=======================  ======================================================

The scan stitcher gates each ``scan_out`` with ``scan_mode``, so the
netlist holds the port at 0 in functional mode as the RTL does. Before that
gate, the four-state simulation of the final netlist left ``scan_out``
unknown after reset, because six chains end on FIFO storage flip-flops,
which have no reset (28 of 32 on r03). With the gate it passes 32 of 32 on
the final database of r08 and is part of ``make own-checks``.

5 Sign-off
==========

A whole run of ``signoff`` checks the groups below at every mode (func,
shift and capture) and at the slow and fast corners, and only
``SIGNOFF PASS`` signs the block off.

===========  ==================================================================
Group        Checks
===========  ==================================================================
function     ``design``, ``bench`` on the RTL, ``coverage`` (90% of lines and
             branches), ``mutants`` (85% of 30 over all modules and 70% of 20
             in control logic), ``gatesim`` on the synthesized and final
             netlists
logic        ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``,
             ``frozen``
timing       ``corners``, ``parasitics``, ``slack``, ``clocks``,
             ``electrical``, ``sdc``, ``constrained``, ``exceptions``
layout       ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``,
             ``power``, ``ir``
decks        ``drc`` and ``lvs`` with the kit's decks
project      ``lock``, ``rebuilt``, ``levels``, ``goals``, ``faults``,
             ``record``
===========  ==================================================================

Continuous integration (``make ci``) runs ``make cases-check``,
``signoff run --only lock,design,bench,coverage,mutants``, ``occ-sim-rtl``
and ``fourstate-rtl``, the flow through placement, ``check-placed``,
``signoff run --early`` on the placed database, ``check-floorplan`` and
``check-chains``. The whole run, ``make signoff``, takes hours and runs
outside continuous integration.

6 Requirements and checks
=========================

Each part of the specification is checked as listed below.

=====================================  ==========================================
Specification                          Checked by
=====================================  ==========================================
3.1 Ingress and ring                   ``workload`` (``RING_DELAY`` 63 reached),
                                       ``pauses``, ``underrun``
3.2 Consumption, underrun, deficit     ``underrun``, ``reset_cfg``,
                                       ``reset_core`` (symbols four edges
                                       before S0), ``symbol_deadline``
                                       (section 12), model self-test
3.3 NCO                                every bit-exact run, model self-test
3.4 Coefficients and filter            every bit-exact run, ``coef``,
                                       ``reset_all`` (saturation), model
                                       self-test
3.5 Slope sign                         every closed-loop run, ``latency``,
                                       ``reset_smp``
3.6 Scheduling and credit window       ``workload``, ``latency``, ``reset_smp``,
                                       ``pauses`` (timeout, a pause below it,
                                       end of the credit window), ``backlog``
                                       (lost residual), the resume tests of
                                       section 9 (released fetch count), the
                                       restart tests of section 10 (a stop
                                       and a start without a drain)
3.7 Timing loop                        every closed-loop run, ``reset_cfg``
                                       (saturation and clamp), ``coef`` and
                                       ``underrun`` (``LOOP_HOLD``), the lock
                                       count after a restart in ``reset_core``
                                       and ``reset_cfg``, model self-test, RTL
                                       assertion of the update
3.8 Coefficient access                 ``coef``, ``axi``, ``reset_all``,
                                       ``scan``
3.9 Egress                             ``workload``, ``pauses``
4.1 Clocks                             sign-off timing group
4.2 Resets                             every run's start, ``reset_core``,
                                       ``reset_cfg``, ``reset_smp``,
                                       ``reset_all`` (section 3),
                                       ``fourstate-rtl``, sign-off
                                       ``crossings``
5 Crossings                            sign-off ``crossings`` and ``sdc``, the
                                       reset runs, ``latency``
6.1 Clock controllers                  ``occ-sim-rtl``, ``occ-sim-netlist``,
                                       ``scan``
6.2 Scan                               ``check-chains``, ``shift-sim``,
                                       ``scan``
6.3 Capture-mode exceptions            sign-off ``exceptions``
6.4 Loop latency                       RTL assertion, in part
7 Pipeline                             every bit-exact run
Interface 1, ports                     bench port checks, sign-off timing
Interface 2, registers                 ``axi``, ``pauses``, ``underrun``
Interface 3, requests that meet        ``coef``, ``axi``, ``underrun``,
                                       ``workload``, ``backlog``, the reset
                                       runs
=====================================  ==========================================

Two rules are held by assertions in the RTL, which fail any bench run in
which they are broken. One asserts that a pair's loop update is written
within 5 cycles of its acceptance and before the pair's next residual is
accepted (specification section 3.7). The other asserts at most 9 cycles
from a residual's acceptance at the FIFO head to the first fetch of its pair
after the update (specification section 6.4). The remaining 3 cycles of the
crossing follow from the synchronizer structure and are not measured. The
second assertion stops following a residual when issue stalls for credit or
for another pair, and any time that a residual waits at the FIFO head for
its pair's previous grant to be used is not counted, so section 6.4 is only
checked in part.

7 Status
========

Release 2.2 was signed off in run r19 with the bench of section 12, and
the figures of that run are given there. The rest of this section holds
the results of the first sign-off.

After release 2.1 was signed off, a sweep of the bench over other seeds
found that the benches of releases 2.0 and 2.1 failed at most converter
phases in one run. This is a miss of both releases found after sign-off.
Its causes lie in the bench, which is corrected, and both releases passed
their sign-off again with it in run r18 (section 11).

The results of the first sign-off are listed below, each with the run that
gave it.

=====================  ==============================  ==========================================
Check                  Scope                           Result
=====================  ==============================  ==========================================
``signoff``            RTL 4fed963, with ``--only      bench 18 of 18 items, coverage 100% of
                       lock,design,bench,coverage,     lines and 99.4% of branches (357 of 359),
                       mutants -j 4``                  mutants 29 of 30 over all modules (one
                                                       more proved equivalent) and 18 of 20 in
                                                       control logic (bars 26 and 14),
                                                       ``bench_egress_msps`` 100
``signoff``            complete run on r08 (base       SIGNOFF PASS, 30 checks pass, among
                       database handed over by the     them ``gatesim`` (24 of 24), ``rtl``,
                       ECO), from ``make signoff`` in  ``equiv``, ``crossings``, ``slack``,
                       a clean checkout                ``electrical``, ``drc`` and ``lvs``
``signoff --release``  the same database               SIGNOFF PASS, 31 checks pass
model                  ``--self-test`` and             ``SELF-TEST PASS`` (17 checks, each of the
                       ``--write``                     five faulty variants caught), cases
                                                       written again identical to
                                                       ``tests/cases/``
``occ-sim-rtl``        RTL                             252 checks passed
``occ-sim-netlist``    final netlist of r08            252 checks passed
``fourstate-rtl``      RTL                             32 checks passed
``fourstate-netlist``  final netlist of r08             32 checks passed
``check-chains``       placed database                 25 checks passed
``check-floorplan``    placed database                 49 checks passed, with the SRAM
                                                       track phase
``shift-sim``          final database of r08           8 of 8 chains
``check-clocks``       final database of r08,          skew at most 0.560 ns and insertion at
                       extracted parasitics            most 2.424 ns (clk_core, func and
                                                       capture, slow corner), cfg and core
                                                       sinks within 0.486 ns in shift, limits
                                                       0.6, 2.7 and 0.6 ns
``check-utilization``  floorplan database of r08       51.89% of the L core, cells and macros
``check-topmetal2``    final GDS of r08                no TopMetal2 shape
``self-tests``         every own check                 each fails on its planted fault
=====================  ==============================  ==========================================

The ``reset_core`` run found that every ``RATE`` read 0x8000_0000, the
reset value of the rate flops, instead of ``RATE_NOM`` after a core reset
with ``RUN`` left set (specification section 4.2). The RTL was corrected,
and the run passes since.

The mutant draws depend only on the frozen RTL, so their numbers stay. The
command ``signoff run signoff/regen.toml --only
lock,design,bench,coverage,mutants -j 4`` on that RTL gave the figures below
before and after the bench changes described in section 3. After them the
12 runs simulate 1.75 ms together in 3.8 s, and the command takes 5 min 44 s.

=============================  ==================  ==================
Figure                         Before              After
=============================  ==================  ==================
mutants caught, all modules    27 of 30            29 of 30
mutants caught, control logic  18 of 20            18 of 20
bench items                    18 of 18            18 of 18
lines, branches covered        879 of 879, 357     879 of 879, 357
                               of 359              of 359
=============================  ==================  ==================

The five survivors of the earlier result are listed below with their
outcome.

=====  =====================================  =====================================
Draw   Mutant                                 Outcome
=====  =====================================  =====================================
8      ``u_sched.issue_count[3]`` stuck at 1  caught by ``pauses``: ``RATE0`` has
       in the end test of the credit window   changed by edge 29 after the ``RUN``
                                              copy, before the credit window can
                                              have ended
10     ``u_filter.product_q`` without reset   equivalent, proof below
24     ``u_nco.rate`` without reset           caught by ``reset_core``: ``RATE0``
                                              reads its old value one read later
                                              than ``OCCUPANCY0`` reads cleared
91     ``busy`` without the L1 term, so a     survives, reason below
       residual is taken one cycle after
       the last of its pair
105    coefficient read enable held on        equivalent, proof below
=====  =====================================  =====================================

Mutant 10 is equivalent at every port. ``product_q`` loads the products of
``taps`` and ``symbols`` at every core edge, and both are cleared by the
same synchronized core reset. That reset lasts at least 100 ns, which is
12 core edges, and clk_core runs while it is asserted (specification 4.2).
At the first core edge after its assertion ``product_q`` therefore loads
0 in both forms, so the two forms differ only from the assertion to that
edge and, at power-up, before it. In those cycles the only reader,
``part_q``, is held in reset. When scan mode is left in reset the reset
output can follow the synchronizer for up to two edges, but the stage
tags are then cleared, so the S7 write of the reference FIFO is not made
and no sample reaches a port.

Mutant 105 is equivalent at every port. With the read enable held on, the
five macros read the row at the fetch address in cycles where the RTL
leaves them idle. A write cycle never has a fetch in S1, because a command
starts only in a cycle without an issue, so in the mutant such a cycle
reads and writes at once, which the kit's model treats as a write with
write-through. The row capture loads in every cycle, so it differs only in
the cycle after an extra read. That word reaches the filter with no valid
stage tag and is never written to the reference FIFO, and ``coef_rdata``
loads only at the third stage of a read command, from the command's own
read two cycles earlier.

Mutant 91 is not caught. It needs two residuals of one pair next to each
other in the residual FIFO, with the first held at the head until the
second arrives. Residuals enter in pair order, one for each consumed
sample, so that happens only after the five residuals of the other pairs
between them are lost, a protocol error (interface section 1.3). After such
losses the specification lets the FIFO fill and lose further residuals and
lets waiting pairs time out into open loop (section 3.6), so it gives no
stream against which a test could judge the effect. The RTL assertion of
the update rule (section 6) states the same rule, but the mutant check
reads the RTL without assertions.

``make signoff`` has not yet been run end to end from a clean checkout.
Its parts ran one by one on r05, and their results are recorded in
``runs/``.

8 Release 1.2 reference mute
============================

Release 1.2 adds ``REF_MUTE`` (specification section 3.10). Its RTL,
model, case and testbench changes are patches in ``eco/mute``, applied to a
copy by ``make mute-copy``, and the bench of the patched copy is judged by
``signoff/regen_mute.toml`` with the same bars. The model takes the mute as
a list of events, each at a fetch in egress order, and the new case
``mute`` holds 13 of them. The bench places each event exactly, by holding
``ref_ready`` low until the scheduler stands and writing the register then
(fetch ``c + 24`` after ``c`` taken samples). The tests are folded into
four existing runs by a ``+then`` argument, so the bench keeps 12 runs.

=====================  ======================  =============================================
Test                   Run                     Checks
=====================  ======================  =============================================
``mute_traffic``       ``coef``                nine writes in free traffic, one pair and all
                                               pairs, bits 7:6 alone, each pair switching
                                               once inside the window that the write allows,
                                               muted samples 0 with their pair index, every
                                               other sample equal to the unmuted case, 26
                                               switches
``mute_sign``          ``coef``                the carried sign of a muted 0 seen through
                                               the lock bit, with one fetch muted exactly
``mute_open_loop``     ``coef``                pair 0 one sample ahead after an open-loop
                                               fetch, residuals to ``j + 3`` held and
                                               ``j + 4`` applied
``mute_resets``        ``reset_core``          core reset with pairs muted (counts cleared,
                                               the copy reloaded before ``RUN``), register
                                               reset clearing ``REF_MUTE``
``mute_smp_reset``     ``reset_smp``           the hold counts kept through a
                                               converter-side reset, the first
                                               ``RES_LATENCY + 8`` residuals held
``mute``               ``backlog``             the ``mute`` case compared exactly, with
                                               ``STATUS`` lock and the six ``RATE`` registers
                                               read at 38 stops against the bench's own loop,
                                               ``LOOP_HOLD`` with the mute, pair 2's lock
                                               lost and regained, no open-loop flag
``axi``                ``axi``                 ``ID`` 0x5247_4E32, ``REF_MUTE`` reset value,
                                               fields and byte strobes
=====================  ======================  =============================================

The patched model's self-test adds the hold window at ``RES_LATENCY`` 2 and
4, the credit window and the count under ``LOOP_HOLD``, and two faulty
variants (a count one short, a muted sample kept out of the history), each
caught. Every existing case comes out of the patched model unchanged.

The figures of ``signoff run signoff/regen_mute.toml --only
lock,design,bench,coverage,mutants -j 4`` on the patched copy are listed
below.

=============================  ==========================================
Figure                         Result
=============================  ==========================================
bench items                    18 of 18, 12 runs in 3.1 s of simulation
lines covered                  908 of 908
branches covered               375 of 377 (``regen_nco.sv`` line 87 and
                               ``regen_sched.sv`` line 262, both of
                               release 1.1)
mutants caught, all modules    29 of 30 (one more proved equivalent)
mutants caught, control logic  18 of 20
=============================  ==========================================

Both mutants drawn in the mute logic (``ref_mute_core[5]`` inverted,
``u_sched.stage_mute`` stuck at 0) are caught. The three survivors are
those of release 1.1 (``product_q`` without reset, ``busy`` without the L1
term, the coefficient read enable held on), for the reasons in section 7. A second draw (``--seed 2``) caught 25 of 30 and 17
of 20. Its eight survivors all lie in release 1.1 logic, and the bar is
judged on the default draw only.

Not tested: a fetch and an acceptance of one pair in one cycle, a ring held
at 63 symbols or run empty while a pair is muted, and the exact S0 edge of
a write in free traffic (only a window is checked there).

Releases 1.1 and 1.2 also missed the open-loop resume. With the
converter running freely after an open-loop fetch, a later stop released
22 samples in egress order, 4 of them of pair 0, where the open-loop rule
of the specification of those releases leads to 25 and 5. The result is
the same on the release 1.1 RTL and on the release 1.2 RTL, and both keep
the scheduling rules of their specification. A pair one sample ahead
holds each grant until the five other pairs have fetched, so its next
residual waits at the head of the residual FIFO and holds back those of
the other pairs. The loop then takes six
residuals in 13 core cycles (55 MS/s) while the converter drains the
samples stored during the stop at 100 MS/s. The residual FIFO fills and
three residuals are lost (residual 23 of pairs 4 and 5 and residual 24 of
pair 0), which puts pair 0 back in step and leaves pairs 4 and 5 one sample
short. The rule of releases 1.1 and 1.2 that an open-loop fetch keeps its
pair one sample ahead until the next start therefore held only while the
converter was stopped or paced. Egress stayed near 55 MS/s until the end of
each such run (1,200 samples at most), against 100 MS/s without the
open-loop fetch. This is a weakness of release 1.1 that release 1.2 keeps,
and the mute ECO does not mend it. The release 1.2 ``mute_open_loop`` test
stopped the converter after each residual, where neither effect occurs.
Release 2.0 changes the rule (section 9).

These figures come from directed simulations outside the bench (release
1.1 RTL, Verilator, ``RES_LATENCY`` 2, ``TIMEOUT`` 300 for the first stop,
stops after 180 to 1,200 samples, five seeds). ``make probe-open-loop``
at commit ``4a3418d`` (the last commit with the sources of release 1.2)
repeats two of them and two control runs without the open-loop fetch from
the bench and the diff in ``tb/probes``, outside CI and sign-off. Its
files left the sources with release 2.0, whose bench items of section 9
replace it. On the
RTL of releases 1.1 and 1.2 it fails on this weakness, which is kept as
the listed miss of those releases. Its pass rule (a pair one sample ahead
for each open-loop fetch) is the rule of those releases. Its runs on
release 1.1 gave these figures.

=================  ========  ======  ======  ======  =====  ==========
Run                Released  Spec    Pair 0  Spec    Lost   Egress
=================  ========  ======  ======  ======  =====  ==========
free, seed 1       22        25      4       5       3      55.3 MS/s
free, seed 2       22        25      4       5       3      55.1 MS/s
control, seed 1    24        24      4       4       0      100.0 MS/s
control, seed 2    24        24      4       4       0      100.0 MS/s
=================  ========  ======  ======  ======  =====  ==========

In releases 1.1 and 1.2 the same state holds two residuals of one pair
next to each other in the residual FIFO without a protocol error, which is
the condition that mutant 91 of section 7 needs. No test for it was added,
because the specification of those releases does not state the stream in
that state.

The bench also runs on the netlists in the sign-off run of the ECO
database. On r09 the final netlist failed every run (``ID`` read as
0x5247_4E33, for example), because the ECO script had closed combinational
loops and given ``s_axi_rdata[0]`` two drivers, and on r10 it failed in the
register read path, which the unproved signatures had left wrong. The ECO
script now proves its patch against the resynthesized netlist before use
(plan section 9). On r11t's netlist after global route, which is the final
one less fill and antenna diodes, ``structure``, ``equiv`` and ``gatesim``
(24 of 24 runs) passed. The netlist runs on a final ECO database that meets
timing have not been made yet (``runs/r11_proved_patch.rst``).

9 Release 2.0 open-loop resume
==============================

Release 2.0 carries with each residual the fetch that it releases
(specification section 3.6). An open-loop fetch takes the grant of the
residual that it did not wait for, that residual then gives no grant, and
the pair is back in step at its next residual. The bench items below replace the
probe of section 8 and hold the new rule to the sample. They are folded
into seven runs by ``+then``, so the bench keeps 12 runs.

9.1 Method
----------

Every resume test runs the ``hold`` case with ``LOOP_HOLD`` cleared and
every residual zero. The rates then stay at ``RATE_NOM`` and each sample
is the case's own however its fetch is timed, so the stream is compared
exactly throughout, muted samples included. Only the rows that the first
96 fetches read are loaded. The bench judges from the ports and its own
records, as listed below.

=================  ===========================================================
Quantity           Measurement
=================  ===========================================================
open-loop fetches  The converter stops at sample 120 (20 per pair). Once the
                   scheduler stands, ``REF_MUTE`` is set for every pair until
                   the pause ends, so exactly the open-loop fetches come out
                   muted. With ``TIMEOUT`` T a pause of n (T + 1) + T / 2 + 20
                   core cycles gives n in all, in pair order from pair 0, and
                   ``FLAGS`` must show those pairs.
release order      Each residual r of pair p is sent alone, after bit p of
                   ``REF_MUTE`` has been set to r mod 2, and each step waits
                   out the loop latency. Every fetch then shows the parity of
                   its pair's last residual before it issued. Residual r must
                   release fetch r + ``RES_LATENCY`` + 4, or nothing when that
                   fetch was issued open loop.
lost residuals     With every residual zero, the lock count is the number of
                   residuals that the loop has taken since the start. The
                   lock bits must be clear at the standstill after 63
                   residuals per pair and set at the one after 64. Each lost
                   residual delays a pair's bit by one further stop.
released           At a standstill on a pair boundary ``RUN`` is cleared and
                   the converter drains the reference FIFO. The samples of
                   each pair are its fetches beyond its samples taken, which
                   must be 4 (``GRANT_LEAD``).
egress             From 72 samples after the resume to the standstill after
                   63 residuals per pair (sample 390). At full rate it must
                   be at least 99.5 MS/s, and each run prints its lowest as
                   ``FIGURE resume_egress_msps`` with one decimal. A paced
                   converter must never find ``ref_valid`` low.
=================  ===========================================================

The specification lets one pause give a pair at most two open-loop
fetches, because the reference FIFO's credit runs out. One, two and three
open-loop fetches are therefore counted in all over the pairs (pair 0,
pairs 0 and 1, pairs 0 to 2), and a pause of seven in all gives pair 0 its
two.

9.2 Tests
---------

The tests and the runs that hold them are listed below.

===================  ================  ==========================================
Test                 Run               Checks
===================  ================  ==========================================
``resume_free``      ``workload``      the probe's free case (a pause of 400
                     (seed 1),         cycles at ``TIMEOUT`` 300, pair 0 open
                     ``pauses``        loop at fetch 24, then full rate):
                     (seed 2)          released 4 per pair, no residual lost,
                                       egress, and a pause of 100 cycles with
                                       no open-loop fetch as the control
``resume_steps``     ``underrun``      one, two, three and seven open-loop
                                       fetches in all, each followed by 24
                                       residuals sent one at a time with the
                                       release order checked to the sample,
                                       then full rate with released, lost and
                                       egress
``resume_mute``      ``reset_all``     three open-loop fetches with pair 2
                                       muted from before the pause to the
                                       standstill after 63 residuals, its last
                                       muted sample exactly 4 fetches beyond
                                       those taken, then three open-loop fetches
                                       stepped with ``LOOP_HOLD`` set
``resume_resets``    ``reset_cfg``     seven open-loop fetches and one round of
                                       residuals, then a core reset with ``RUN``
                                       left set, or a register reset after which
                                       the drain holds 5 samples of pair 0 and
                                       4 of every other pair; the next stream
                                       in step with no residual lost and full
                                       egress
``resume_paced``     ``latency``       two open-loop fetches, the converter
                                       paced at 99 of 100 ``clk_smp`` cycles
                                       with no empty cycle, then at full rate
``resume_race``      ``scan``          ``TIMEOUT`` 98 to 118 against pair 0's
                                       first residual 108 cycles after the stop,
                                       so that its open-loop fetch falls before,
                                       in and after the cycle of that residual's
                                       update; pair 0's next fetch released by
                                       its second residual, and every pair 4
                                       fetches ahead after two rounds
``mute_open_loop``   ``coef``          rewritten for the new rule (below)
``axi``              ``axi``           ``ID`` 0x5247_4E33 (also read by
                                       ``pauses``, ``reset_core``,
                                       ``reset_cfg`` and ``scan``)
===================  ================  ==========================================

The release 1.2 ``mute_open_loop`` test expected pair 0 to stay one sample
ahead after its open-loop fetch at fetch j = 24, so that fetch j + 1 was
released by residual j - ``RES_LATENCY`` - 5. Under the new rule that
residual updates the loop but releases nothing, and fetch j + 1 follows
residual j - ``RES_LATENCY`` - 3. The test now runs twice. In the first
trial fetch j + 1 is muted by a write made after the open-loop fetch's residual has been
taken, so it comes out muted only if that residual released nothing,
and residuals 20 to 29 (j - ``RES_LATENCY`` - 3 to j + 4) must be held. In
the second trial the open-loop fetch itself is muted. No residual released
it, so its count holds the next ``RES_LATENCY`` + 8 residuals, 18 to 27.
In both trials the residuals of pair 0 from that residual on are sent as
(700, 0) one at a time, and ``RATE0`` must follow the bench's own loop after
each, that residual included.

9.3 Results
-----------

The bench was built against two RTL trees in copies under the build
folder: the release 1.2 RTL (``rtl/`` of the last commit with the mute
patch ``eco/mute/10_rtl.patch``) and the release 2.0 RTL of the working
tree. In a second copy of the release 1.2 RTL the ``ID`` value was set to
0x5247_4E33, so that only the resume items could fail. The main figures
are listed below.

===================================  ===============================  ============
Trial                                Release 1.2                      Release 2.0
===================================  ===============================  ============
free after one open-loop fetch,      released 4 4 4 4 3 3, 3 lost,    4 per pair,
seeds 1 and 2                        55.2 MS/s                        0 lost,
                                                                      100.0 MS/s
control, pause below ``TIMEOUT``     4 per pair, 0 lost, 100.0 MS/s   the same
stepped after 1 open-loop fetch      first wrong release at pair 0's  passes
                                     fetch 25, 54.4 MS/s
stepped after 3 open-loop fetches    released 4 3 3 3 3 3, 9 lost,    passes
                                     9.8 MS/s
register reset in the resume,        6 5 5 5 5 5                      5 4 4 4 4 4
drained per pair
paced at 99 of 100 cycles            156 empty cycles                 none
``mute_open_loop``, fetch 25 muted   residual 19 held (``RATE0``      passes
                                     0x80F0_E0B7, expected
                                     0x7F92_8937)
===================================  ===============================  ============

With the ``ID`` of release 2.0 the release 1.2 RTL failed the 8 runs that
hold the resume tests or ``mute_open_loop`` and passed the other 4. With its
own ``ID`` it also failed ``axi``, ``reset_core`` and the ``ID`` reads of
the other runs, and a run whose first test fails does not reach its second.

Each check was also shown to fail on a planted fault in a copy of the
release 2.0 scheduler, as listed below.

======================================================  ============================
Fault in ``regen_sched.sv``                             Runs that fail
======================================================  ============================
a residual whose fetch has issued open loop still       the 8 runs that hold the
grants (the rule of release 1.2)                        resume tests or
                                                        ``mute_open_loop``
an open-loop fetch in the cycle of its pair's update    ``scan`` (``resume_race``,
not counted, so the update grants as well               fetch 25 of pair 0 released
                                                        one round early at
                                                        ``TIMEOUT`` 107)
fetch counts kept while ``RUN`` is 0 or the reference   ``reset_cfg``
FIFO is in reset                                        (``resume_resets``),
                                                        ``reset_core``
                                                        (``mute_resets``),
                                                        ``reset_smp``
======================================================  ============================

The RTL changed while the bench was written. An earlier form of the fix,
with a 2-bit owed count per pair, was checked in the same way, and six
faults planted in it (count never raised, an owed residual granting as
well, count stopping at 1, count kept while ``RUN`` is 0, count raised or a
grant given by an update meeting its open-loop fetch) each failed at least
one run. Three changes to ``resume_race`` came from these checks. It first
took one round of residuals after the stop, which hides a count left one
too high, and its trials were not aligned to the clocks (below). The
second fault of the table above still passed after both changes, because
the pair is back in step one residual later, and it is caught since pair
0's next fetch is marked.

The command ``signoff run signoff/regen.toml --only
lock,design,bench,coverage,mutants -j 4`` on the working tree's release 2.0
RTL gave the figures below, against those of release 1.2 (section 8). The
12 runs simulate 2.65 ms together in 5.4 s (2.0 ms in 4.5 s before,
``rtl_simulation_s`` 5.4 against 4.0), and the command takes 6 min 4 s.

=============================  ==================  ==========================
Figure                         Release 1.2         Release 2.0
=============================  ==================  ==========================
bench items                    18 of 18            18 of 18
lines covered                  908 of 908          946 of 946
branches covered               375 of 377          386 of 388 (``regen_nco.sv``
                                                   line 87 and
                                                   ``regen_sched.sv`` line
                                                   301, both of release 1.1)
mutants caught, all modules    29 of 30            29 of 30 (one more proved
                                                   equivalent)
mutants caught, control logic  18 of 20            18 of 20
``bench_egress_msps``          100                 100
lowest resume egress           none                99.8 MS/s (``latency``,
                                                   whose ``clk_smp`` runs
                                                   2000 ppm slow), 100.0
                                                   elsewhere
=============================  ==================  ==========================

The three survivors are those of section 7: ``product_q`` without reset
(draw 11), ``busy`` without the L1 term (draw 92) and the coefficient read
enable held on (draw 106), for the reasons given there. Under the release
2.0 rule no residual waits at the head of the residual FIFO for a grant
that a pair ahead holds (specification section 3.6), so the state that
mutant 91 of section 7 needs again arises only after lost residuals. No
mutant of this draw fell in the grant rule of the scheduler, and one in
the loop's count of the fetch that each residual releases (draw 0) is
caught by ``resume_resets``.

The ``resume_race`` sweep needs its trials to differ by ``TIMEOUT`` alone.
Successive ``clk_smp`` edges fall 1.667 ns later against ``clk_core``, so
one edge in five lies less than 1.667 ns after a ``clk_core`` edge, and the
last sample before each stop is taken at such an edge. Both clocks are then
seen in one order in every trial. Without this the meeting point moved by
up to two cycles between trials, and a scratch probe saw the distances 8,
5 and 2 stepped over. With it the probe showed the update falling 9 to 0
cycles after the open-loop fetch in the first ten trials, one cycle less
in each, on the working tree's RTL with seeds 1, 2, 5 and 9. The bench
cannot see that cycle from the ports, so the sweep is judged by its
outcome in every trial.

Not tested: a pair issued open loop more than twice before its residuals
return (one pause cannot give more, and each round of open-loop fetches in
a later pause costs every pair a residual), an open-loop fetch of a pair
that is one sample short after a lost residual, and a resume at another
``RES_LATENCY`` than 2.

10 Release 2.1 start without a drain
====================================

Release 2.1 holds both crossing FIFOs in reset while ``CTRL.RUN`` is 0
(specification section 3.6), so a stop discards the samples and residuals
in flight and a start needs no drain by the converter. The change is the
patch set ``eco/restart``, and its bench changes are
``eco/restart/30_tb.patch``. The new tests are folded into nine runs as a
third test of the run (``+then2``), so the bench keeps 12 runs. The model
and the cases are unchanged.

10.1 Method
-----------

A stop returns the core to its start values, but the rings keep their
symbols and their read position. Every restart test therefore gives the
old stream only 36 symbols per pair, which its rings use up about ten
fetches before the stop. The samples left in the reference FIFO are then
the decay of each window and differ from those of the new stream. The
decoder starts again from symbol 0 at the fourth clk_core edge after the
handshake that clears ``RUN``, one edge after the core copy has fallen, so
the empty rings receive the case's symbols from the first. ``RING_DELAY``
is 1 in these tests, which lets every pair consume from its first advance
even after the shortest gap. As in the resume tests of section 9, the
``hold`` case runs with ``LOOP_HOLD`` cleared and every residual zero, so
each new stream must equal the case's ``expected.hex`` from its first
sample, muted samples as 0. This reuses a committed case. A case written
for the restart would have to name the symbol at which the old stream
stopped, which depends on the exact fetch count at the stop.

The bench judges each start from the ports and its own records, as listed
below.

==================  ==========================================================
Quantity            Measurement
==================  ==========================================================
stop                The converter runs at full rate through the write that
                    clears ``RUN``, with residuals in flight, or it stands
                    with every grant used, so that the 24 samples fetched
                    beyond those taken wait in the reference FIFO, one of
                    them presented at ``ref_``. ``ref_valid`` must be low
                    from the third ``clk_smp`` edge after the clear.
old residuals       The residuals of the last rounds before the stop, and the
                    ``RES_LATENCY`` residuals per pair that the converter
                    owes after it, are (2000, 0), whose error exceeds
                    ``LOCK_THRESH``. One of them taken by the new stream
                    moves a rate and clears a lock count.
gap                 ``RUN`` is cleared by a write placed on a chosen
                    ``clk_cfg`` edge and set by a write offered so that its
                    handshake falls exactly three edges later, or a core or
                    register reset is placed between the two writes. With a
                    reset in the gap no sample may be taken before the start.
new stream          Compared exactly with the case from sample 0. Lock bits
                    clear at the stop after 63 residuals per pair and set at
                    the one after 64, no open-loop flag, and 4
                    (``GRANT_LEAD``) fetches per pair beyond the samples taken
                    at the last stop.
egress              From sample 72 to sample 390 of the new stream, at least
                    99.5 MS/s at full rate, printed as
                    ``FIGURE restart_egress_msps`` with one decimal. A paced
                    converter (99 of 100 ``clk_smp`` cycles) must never find
                    ``ref_valid`` low.
==================  ==========================================================

10.2 Tests
----------

The tests and the runs that hold them are listed below.

========================  ======================  ========================================
Test                      Runs                    Checks
========================  ======================  ========================================
``restart_free``          ``workload``,           converter running through a gap of
                          ``pauses``,             three cycles and the new stream at full
                          ``latency`` (``clk_     rate, then the converter standing with
                          smp`` 2000 ppm slow)    a sample presented and the new stream
                                                  paced
``restart_gap``           ``underrun``, ``scan``  a gap of exactly three cycles at three
                                                  stop points, then a gap of two, which
                                                  the bench reports and does not judge
                                                  (section 10.4)
``restart_mute``          ``coef``,               one pair muted through the stop and the
                          ``reset_all``           start, its new samples 0 up to the stop
                                                  after 63 residuals, then ``LOOP_HOLD``
                                                  set through the stop with every
                                                  ``RATE`` at ``RATE_NOM`` afterwards
``restart_resets``        ``reset_core``,         a core reset in the gap with the
                          ``reset_cfg``           converter running, and a register reset
                                                  in the gap with the converter standing,
                                                  after which the case is written again
========================  ======================  ========================================

10.3 Earlier tests under the new rule
-------------------------------------

Release 2.1 changes the expectation of some earlier tests, which were
updated as listed below. No check was removed.

==========================  =================================================
Test                        Change
==========================  =================================================
``axi``, and the ``ID``     ``ID`` 0x5247_4E37
reads of ``pauses``,
``reset_core``,
``reset_cfg`` and ``scan``
resume tests (section 9)    The fetches beyond those taken were counted by a
                            drain with ``RUN`` cleared, which now discards
                            them. The drain is made with ``RUN`` set and
                            residuals withheld, after ``TIMEOUT`` has been
                            raised to 65,535 and the open-loop flags
                            cleared. ``FLAGS`` must show no open-loop fetch
                            after it, and ``RUN`` is cleared only then.
``resume_resets``           After the register reset the converter finds no
                            sample (5 of pair 0 and 4 of every other pair up
                            to release 2.0).
register resets with the    The old samples were drained before the start.
converter running (runs     Now no sample may be taken in 40 ``clk_smp``
``reset_cfg`` and           cycles after the reset.
``reset_core``)
``reset_core`` boundary     The first fetch after a start issues one clk_core
start                       cycle later, so the two symbols are placed one
                            edge later. One edge later still, the release 2.1
                            RTL fails, so the test stays at its boundary.
``pauses`` end of the       The read of ``RATE0`` falls on a clk_cfg edge and
credit window               still samples it at core edge 32 after the
                            handshake, which remains a valid one-sided bound
                            but is no longer tight, since the bound is now
                            edge 33. A second check was added (section 10.5).
==========================  =================================================

10.4 The two-cycle gap
----------------------

The specification allows up to two samples of the old stream into the new
one when ``RUN`` stays 0 for only two clk_cfg cycles. That gap cannot be
made at the ports. The slave presents a write response from the edge after
the handshake and takes the next address and data only once that response
has been taken (interface section 1.5), so two writes to ``CTRL`` are at
least three clk_cfg edges apart. ``restart_gap`` offers the write that sets
``RUN`` two edges after the one that cleared it, and in both runs the
slave took it at the third edge. The trial then passed every check, which
the bench prints as a note, because any check that fails in this trial is
printed as an observation and does not fail the run.

A scratch probe outside the bench forced the ``RUN`` register output of the
release 2.1 RTL low for exactly two clk_cfg cycles, in nine trials with the
converter running through the stop and nine with it standing (seeds 1 to
3). The results are listed below.

=========================  =========================================================
Converter at the stop      Outcome
=========================  =========================================================
running at full rate       one sample of the old stream reached the converter ahead
                           of the new stream in four trials and two in five, each
                           with a pair index that continued the old stream's order
                           and I and Q at 0. The new stream was shifted in
                           egress order and failed the exact compare. One or two
                           residuals were lost at full egress, and in three trials
                           four were lost, two pairs were one fetch short (released
                           4 4 4 4 3 3) and egress fell to 55.3 MS/s.
standing, grants used      no sample of the old stream, since no fetch was in flight
                           at the clear, and every check passed
=========================  =========================================================

10.5 Results
------------

The bench was built against two copies of the sources in the build folder,
made by ``make change-copy CHANGE=restart``. One holds the release 2.1 RTL
and the other the same copy with ``10_rtl.patch`` reversed, which is the
release 2.0 RTL. The command ``signoff run signoff/regen_restart.toml
--only lock,design,bench`` gave the results below, and
``runs/r17_restart_bench_20.txt`` holds the release 2.0 output.

=================================  ==================================  ==========================
Trial                              Release 2.0                         Release 2.1
=================================  ==================================  ==========================
bench items                        8 of 18                             18 of 18
converter running, gap of three    ``ref_valid`` high after the third  passes, 100.0 MS/s
cycles                             ``clk_smp`` edge, old samples
                                   first in the new stream, 8.1 to
                                   55.8 MS/s, 17 to 20 residuals lost
converter standing, gap of three   old samples first, 3.9 to 12.6      passes
cycles                             MS/s, 24 residuals lost
register reset in the gap          old samples first                   passes
core reset in the gap              two samples taken in the gap, the   passes
                                   new stream in step
lowest ``restart_egress_msps``     3.9                                 99.8 (``latency``), 100.0
                                                                       elsewhere
=================================  ==================================  ==========================

On the release 2.0 RTL the restart tests failed in every run that reached
them. The runs ``axi``, ``pauses``, ``reset_core``, ``reset_cfg`` and
``scan`` failed on the ``ID`` (0x5247_4E33 against 0x5247_4E37), as
expected, and ended at the case load of their next test. In a further copy
with only the ``ID`` changed, the restart tests of ``pauses`` and ``scan``
failed in the same way, ``reset_core`` failed at the boundary start and
``reset_cfg`` at the drain after the register reset, both expectations
that release 2.1 changed, and ``restart_resets`` failed when run alone.
``reset_smp`` and ``backlog``, which hold no restart test, passed on
every copy.

The command ``signoff run signoff/regen_restart.toml --only
lock,design,bench,coverage,mutants -j 4`` on the release 2.1 copy gave the
figures below, against those of release 2.0 (section 9.3).

=============================  ==========================  ==========================
Figure                         Release 2.0                 Release 2.1
=============================  ==========================  ==========================
bench items                    18 of 18                    18 of 18
lines covered                  946 of 946                  946 of 946
branches covered               386 of 388                  387 of 388
                                                           (``regen_sched.sv`` line
                                                           301, of release 1.1)
mutants caught, all modules    29 of 30                    29 of 30 (one more proved
                                                           equivalent)
mutants caught, control logic  18 of 20                    18 of 20
``rtl_simulation_s``           5.4                         9.3
=============================  ==========================  ==========================

The 12 runs take 9.3 s of simulation together (10.5 s in a second run of
the bench alone), against the bench's 40 s, and the command took about 7
min 50 s. The survivors are the three of section 7 (``product_q`` without
reset, ``busy`` without the L1 term and the coefficient read enable held
on), here draws 11, 92 and 106.

The first draw on the release 2.1 copy left ``u_sched.issue_count[3]``
stuck at 1 in the end test of the credit window (draw 9, draw 8 of section
7) as a new survivor. It ends pair 0's credit window at its fetch 18
instead of 24 at ``RES_LATENCY`` 1, so the loop takes that pair's first
residual one or two cycles early. Up to release 2.0 ``pauses`` caught it by
``RATE0`` at core edge 32, but with the later first fetch the earliest
legal update is now edge 33, which no clk_cfg read can separate from the
mutant's edge 32. In a scratch copy with the mutant planted, twelve start
phases one clk_core cycle apart all read ``RATE_NOM`` at edge 32. The test
added to ``pauses`` mutes pair 0 from its last credit-window fetch by a
``REF_MUTE`` write whose copy changes at core edge 27 after the ``RUN``
handshake and sends that pair's residual 0 as (2000, 0). The residual may
only be taken after that fetch, so it is held and ``RATE0`` stays at
``RATE_NOM``. With the mutant the residual is taken before the fetch and
``RATE0`` read 0x81F4_FA00. The test passes on the release 2.0 and 2.1
RTL.

Not tested: a gap of two clk_cfg cycles at the ports, which the register
slave cannot produce (section 10.4), a stop while a coefficient command is
open, and a stop during an open-loop pause. The netlist simulations of
release 2.1 (``gatesim``, 24 runs) passed in the complete sign-off runs of
r17b and r17 on the ECO's final database (``runs/r17_release21.rst``).

11 Seed sweep after release 2.1
===============================

The sign-off's bench check takes each of the 12 runs at one seed, and the
seed sets the phase of clk_smp against clk_core and the random choices of
each test. After release 2.1 was signed off, a sweep of every run over
other seeds found failures that the committed seeds did not reach, in the
benches of releases 2.0 and 2.1 alike. This is a miss of both releases'
verification, found after their sign-off. Its cause lies in the bench and
not in the RTL (design review section 7, W1 and W2), so the RTL and the
layout of both releases stay as they are.

11.1 Method
-----------

``scripts/bench_sweep/bench_sweep.py`` builds the bench with Verilator,
with the flags and kit memory models of the sign-off's bench check, and
runs every run of a design description at each seed of a list and at two
clk_core periods, 8.333 ns and 7.692 ns (clk_cfg follows at twice the
period). A run passes as in the sign-off's check, on a last line of
``BENCH PASS`` with no failure, error or failed assertion. A run that does
not end within 120 s, a build that fails or a missing model fails the
sweep. ``make bench-sweep`` runs it on the release 2.0 sources and ``make
change-bench-sweep CHANGE=restart`` on release 2.1's patched copy, each at
seeds 1 to 32 (768 runs). Both are in CI and among the own checks of
``make signoff`` and ``make change-signoff``.

11.2 Failures found
-------------------

The sweep of the committed benches, before any fix, gave the results
below (``runs/r18_sweep_before.txt``).

=================  ======================  ==========  =============================================
Bench and RTL      Seeds                   Failed      Runs that failed
=================  ======================  ==========  =============================================
release 2.0        1 to 32, both periods   37 of 768   ``reset_cfg`` then ``resume_resets``: 25 of
                                                       32 seeds at 8.333 ns, 12 of 32 at 7.692 ns
release 2.1        1 to 32, both periods   48 of 768   the same run: 25 of 32 at 8.333 ns, 23 of 32
                                                       at 7.692 ns
first fix only     41 to 60, 8.333 ns      2 of 240    ``reset_smp`` then ``mute_smp_reset`` at
                                                       seeds 49 and 60 of both releases
=================  ======================  ==========  =============================================

The first failure gave egress of 55.3 MS/s (59.9 MS/s at 7.692 ns) after a
core reset with ``RUN`` left set, and a drain two samples short of the
expected lead of four per pair. Probes of seed 12 against seed 13 showed the bench's
converter model, switched off through the reset, still driving
``ref_ready`` high. At seed 12 the first samples of pairs 0 and 1 of the
new stream were taken at 168,355.8 and 168,365.8 ns while the model was
off, so their residuals were never returned. The design then behaves as
specification section 3.6 states for a lost residual. At seed 13 the new
stream's first sample came after the model was on again. The second
failure, found first by a scratch sweep of seeds 1 to 100 (2 of 1,200 runs
at each period), came from rows that the case never loads. The random residuals of
the reset tests moved pairs 4 and 5 onto rows 103 to 107 and 148 to 153,
which read 0, so that pair sent only zeros.

11.3 Bench changes
------------------

The bench changes are listed below. Each is made in ``tb/regen_tb.sv``
and carried into ``eco/restart/30_tb.patch``.

=======================  ===================================================
Change                   Effect
=======================  ===================================================
converter model off      ``ref_ready`` is low whenever the model is off, so
                         every sample taken is counted and answered
rows of the set          the reset tests that send random residuals first
                         load every row of the case's set that the case does
                         not list
pulling core reset       ``resume_resets`` gains a third trial: seven
                         open-loop fetches, then a core reset with ``RUN``
                         left set at a random point of a clk_smp cycle while
                         the converter keeps pulling. The first
                         ``RES_LATENCY`` samples of each pair in the new
                         stream return the owed residuals as (2000, 0), which
                         the port must drop, and every ``RATE`` must read
                         ``RATE_NOM`` afterwards.
=======================  ===================================================

The third trial failed, as intended, on a scratch copy of the RTL whose
residual port keeps owed residuals (``res_keep`` tied to 1): egress
55.3 MS/s and two residuals lost at seeds 4 and 5, while the first two
trials of the run passed on that copy. It passes on the release 2.0 and 2.1
RTL.

11.4 Results
------------

The results with the changed bench are listed below.

==============================  ======================================  ======================================
Check                           Release 2.0                             Release 2.1
==============================  ======================================  ======================================
sweep, 1 to 32, both periods    768 of 768                              768 of 768
sweep, 1 to 100, both periods   2,400 of 2,400                          2,400 of 2,400
``bench`` (r18 sign-off)        18 of 18                                18 of 18
``coverage`` (r18 sign-off)     946 of 946 lines, 386 of 388 branches   946 of 946 lines, 387 of 388 branches
``mutants`` (r18 sign-off)      29 of 30, 18 of 20                      29 of 30, 18 of 20
``gatesim`` (r18 sign-off)      24 of 24                                24 of 24
lowest resume egress            99.8 MS/s                               99.8 MS/s
lowest restart egress           not judged                              99.8 MS/s
==============================  ======================================  ======================================

The survivors are those of section 10.5, and the 12 runs took 4.2 s of
simulation together on release 2.0 and 6.8 s on release 2.1.

The review found fetches of rows that the bench never writes in runs 1, 2,
4, 8 and 11. A scratch tracker on the final bench at seeds 1, 2, 3, 5, 8
and 13 found them only in run 2, three fetches of row 14 about 275 us into
the run, while the bench's comparison with the case is off. The other runs
were not traced.

Not tested: a sweep of the reset point of ``rst_cfg_n`` or ``rst_smp_n``
alone beyond the seeds.

12 Symbols at their deadline (release 2.2)
==========================================

12.1 Test
---------

``symbol_deadline`` is the third test of the ``backlog`` run
(``+then2=symbol_deadline +then2_case=hold``). It holds the windows to the
four-edge rule of specification section 3.2 from the ports alone, because
the bench never looks inside the block and also runs on netlists. Each of
its 32 trials starts from empty rings after a core reset, with
``LOOP_HOLD`` set, ``RATE_NOM`` 0xFC00_0000 (a carry at 63 of 64 fetches),
``RING_DELAY`` 2 to 8 and ``RES_LATENCY`` 15. The credit window of that
latency is 114 fetches, issued at up to one a cycle, and fetch ``n`` has
its S0 no earlier than the fourth clk_core edge after the ``RUN`` write
handshake plus ``n`` (interface section 2.2). That bound places every
symbol against the rule without a view of the scheduler.

Each pair is loaded with at least ``RING_DELAY`` symbols, so it consumes
from its first advance. Pairs without a lead then get each symbol exactly
four edges before the earliest S0 of the fetch that uses it, or a few
edges before. Other pairs keep 1 to 12 symbols ahead. Pauses of 6 to 24
cycles, of all decoders together or of single pairs, leave symbols late,
and a late symbol is sent as zero, so that its window entry is zero
whether or not its advance still counts it. The converter takes all 114
samples of the window and returns the 24 residuals that release 24 more
fetches.

Every sample is compared with a window model of the bench, which computes
the NCO steps, rows, mirror, rounding and saturation from the symbols that
met their deadline. The model is checked at the start of every run against
the 3,600 samples of the ``hold`` case. The underrun flags are compared
where the rule decides them (106 to 111 of the 192 pair trials of a run)
and left unjudged where a late zero may still have counted.

12.2 Results
------------

The results are listed below. The RTL of release 2.1 was taken with the
``ID`` of release 2.2, so that only the windows differ.

===========================  ====================  ==============================
Check                        RTL                   Result
===========================  ====================  ==============================
``backlog`` alone, seeds 1   release 2.1 windows   fails 64 of 64 runs, by the
to 32, both periods                                fifth trial at the latest
                                                   (seed 10: sample 73 of pair 1,
                                                   fetch 12, got ``11f140ecc``,
                                                   expected ``11e600f80``)
the same                     release 2.2           passes 64 of 64
``make bench-sweep``         release 2.2           768 of 768
sign-off, r19                release 2.2           bench 18 of 18, gatesim 24 of
                                                   24, coverage 100% of lines
                                                   (937) and 99.7% of branches
                                                   (384 of 385), mutants 29 of
                                                   30 and 18 of 20
===========================  ====================  ==============================

The test passed on two scratch copies of the RTL that refill in time by
other means (a refill one edge after the ring write, and a refill exactly
four edges ahead without arbitration) and failed every trial on the
second copy made one cycle slower, so it sits on the rule's boundary. The
``backlog`` run takes 0.7 s. The mutant survivors are those of section 7.
Section 6.4's loop bound and the stages of specification section 7 are
unchanged by the windows, which now take their symbol in S3.

12.3 Not covered
----------------

The test is tight only inside the credit window, where the specification
bounds each S0 from below. In the residual-gated state it gives no exact
S0, so the long pauses (up to 120 cycles) at a steady state are not
driven. The bench runs at six pairs only. The eight-pair build and random
stops and resets around the windows were checked only by the design
review's scratch probe (design review section 8). A bounded formal check
of the windows was started and not finished, and it is not part of the
project. Some earlier restart tests write ``RES_LATENCY`` while ``RUN`` is
set under ``LOOP_HOLD``, which specification section 5 now excludes. They
pass, but the result of such a write is not specified.

