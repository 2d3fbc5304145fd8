..
   ===========================================================================
   design_review.rst : failing cases found in the plan reviews
   ===========================================================================

=======================
REGEN design review
=======================

1 Plan review
=============

The plan was reviewed before design work, independently of its writing.
Concrete cases were worked through it step by step, and only faults that
could be shown with a failing case were reported. Cases marked O concern
ordinary operation, L concern limits, errors and mode changes, and B concern
budgets. Every case is listed below with the fix that the plan took and the
test or run that covers it. Bench runs are named by their ``+test``
argument, the project's own checks by their ``make`` target, and flow runs
by their record in ``runs/``. The results quoted come from the sign-off run
of the groups lock, design, bench, coverage and mutants on the RTL, and from
the project's checks on the six-pair databases, as listed in the REGEN
verification plan, section 7.

=====  ========  ====================================  ====================================  ====================================
Case   Severity  Failing case                          Fix                                   Test or run
=====  ========  ====================================  ====================================  ====================================
O1     high      A residual was matched with the       The sign travels with its sample      ``pauses`` (random ``ref_ready``),
                 slope sign of the sample produced     through the reference FIFO, and a     ``workload``, ``latency`` (depth
                 ``RES_LATENCY`` samples earlier,      history in clk_smp, counted in        13), ``reset_smp`` (depth 3), each
                 not the one consumed then. The        consumed samples, gives the sign at   compared with the model and with
                 reference FIFO level moves by up to   depth ``RES_LATENCY - 1``, the slope  the expected lock and rates
                 two samples per pair, which           at the residual's own sample
                 reverses the detector.                (specification 3.5).
O2     high      A ready input sampled into a          Each ready input drives the load      ``workload``, ``pauses`` (random
                 flip-flop lets one sample, B beat     enable of its output register         ``ref_ready`` and AXI ready),
                 or R beat be taken twice.             directly.                             ``axi``, every sample compared in
                                                                                             order and exactly once
O3     high      After reset the ring ran nearly       A pair consumes only once its ring    ``underrun`` (late start at
                 empty, and one early symbol request   holds ``RING_DELAY`` symbols          exactly ``RING_DELAY``),
                 put in a zero that shifted every      (specification 3.2), and occupancy    ``workload`` (occupancy),
                 later symbol.                         is readable.                          ``reset_cfg`` (start after the
                                                                                             rings ran dry), model self-test
O4     medium    clk_cfg sees every second core        Toggle request and acknowledge, and   ``coef`` (read commands at gaps of
                 edge, so a one-cycle strobe or a      the read row held in a core           0 to 11 cycles, back-to-back
                 held row between the domains was      register.                             commands), ``axi``, ``reset_all``
                 missed or merged.
O5     medium    512 rows of 144 bits do not fit the   Row index, five staging words and a   ``coef`` (both sets through the
                 12-bit address space, and a word      command that writes or reads the      staging registers, the selected
                 write leaves a split tap half new.    whole row in one cycle                set rewritten in traffic with no
                                                       (specification 3.8).                  mixed tap)
O6     medium    A 12-bit fraction clips the           Q2.10 coefficients and the output     model self-test, ``workload``,
                 prototype's peak of 1.06 to 1.10.     rounding point fixed in               ``coef`` (``hold`` case, every
                                                       specification 3.4.                    phase visited)
L1/B2  high      At 6 pairs one pair's residuals are   A pair's read-modify-write takes at   RTL assertion (update written
                 6 core cycles apart when the FIFO     most 5 cycles (specification 3.7).    within 5 cycles and before the
                 drains. A 12-cycle read-modify-write                                        pair's next residual) in every
                 loses an update, and stalling                                               run, ``backlog``, which reaches a
                 overflows the residual FIFO.                                                one-pair backlog only through a
                                                                                             deliberately lost residual,
                                                                                             because the ports cannot produce
                                                                                             one without a protocol error
L2/B1  high      The loop latency left out the port    The 12 cycles count from the          RTL assertion (at most 9 cycles
                 register, the crossing and the wait   ``res_`` port register to S0, and     from the FIFO head to S0) in every
                 for the pair's turn, about 22 cycles  issue is gated by the residual        run, ``latency`` (``clk_smp``
                 against 12.                           stream (specification 3.6 and 6.4).   drifting), the 3-cycle crossing
                                                                                             not measured
L3     high      A reset of one domain cleared one     One reset per FIFO, active while      ``reset_core``, ``reset_cfg``,
                 side of a crossing FIFO, leaving      either raw reset is asserted and      ``reset_smp``, each at the FIFO
                 stale entries or a stopped egress.    synchronized into each side           empty, half full and full, then
                                                       (specification 4.2).                  traffic compared with the model
L4     high      A reset asserted near an edge         Resets asserted and released on the   ``reset_all`` (a reset at each
                 during a coefficient write corrupted  receiving clock, and no reset on RAM  cycle of a command's crossing),
                 a row, or half cleared a pending      address and data registers.           sign-off ``slack`` for recovery
                 request.                                                                    and removal (see ``runs/``)
L5     high      Reset synchronizers or controller     Both kept off the chains, resets      ``occ-sim-rtl`` (252 checks),
                 flip-flops on a chain broke shift     taken from the ports in scan mode,    ``scan``, ``check-chains`` (25
                 and capture, and a gate test enable   sequencer cleared while ``scan_en``   checks) and ``shift-sim`` on the
                 that followed ``scan_en`` gave a      is high, test enable tied low.        placed database,
                 short pulse.                                                                ``occ-sim-netlist`` (see
                                                                                             ``runs/``)
B3     high      The sequencer is clocked ahead of     Its branch is delayed to the leaf     ``check-clocks``, pre-route
                 the gate (about 0.55 ns against 2.1   latency and counted in the domain's   estimate at most 0.332 ns of skew,
                 ns at the leaves), 1.5 ns of spread   skew.                                 routed figures in ``runs/``
                 against the 0.6 ns limit.
B4     medium    The cell budget left out at least     The outline is checked against the    run r01 (54,761 cells at 8 pairs),
                 5,600 cells that the flow adds by     scan-inserted, tie-repaired netlist   which set ``NUM_PAIRS`` to 6
                 rule.                                 at global placement.
B5     medium    The register file and staging         Only the AXI port registers sit in    ``check-floorplan`` (48 checks on
                 (about 80,000 um2 placed) do not fit  the gap, and the register file        the placed database), placement
                 the gap between the north macro       flip-flops have a fence of their      picture of run r01
                 pairs.                                own below it.
=====  ========  ====================================  ====================================  ====================================

Three smaller points were also taken into the plan. A macro and its capture
registers share a clock branch rather than a single leaf, the core has 20
idle cycles in 120 rather than 24, and the farthest macro pin edge lies
about 1.4 mm from the hub.

2 Review of the changed architecture
====================================

The fixes above changed the architecture, so it was reviewed again in the
same way. The cases of the second review are listed below.

=====  ========  ====================================  ====================================  ====================================
Case   Severity  Failing case                          Fix                                   Test or run
=====  ========  ====================================  ====================================  ====================================
R1     high      Issue gated by residuals from the     The first ``NUM_PAIRS *               ``latency`` (``RES_LATENCY`` 14, at
                 start could not sustain 100 MS/s      (RES_LATENCY + 4)`` fetches are       least 99.5 MS/s), ``workload``
                 once the residual latency exceeded    issued on credit alone                (100 MS/s), ``reset_smp`` (a
                 about two samples per pair.           (specification 3.6).                  residual held in the credit
                                                                                             window)
R2     high      After an underrun a pair's            A deficit count discards the late     ``underrun`` (deficits of 1 to 20
                 reference stayed whole symbols late   symbols (specification 3.2).          and 63), model self-test
                 for good.
R3     high      A reset of one domain alone created   Either reset clears both ends of the  ``reset_core``, ``reset_cfg``,
                 or lost a toggle-handshake request.   command handshake, an open command    ``reset_smp``, ``reset_all``
                                                       ends with ``SLVERR``, and
                                                       ``RES_LATENCY`` is resent
                                                       continuously (specification 4.2
                                                       and 5).
R4     high      An asynchronous reset assertion       Assertion and release are both        ``reset_all``, ``fourstate-rtl``
                 corrupted logic that was running.     synchronized in each receiving clock  (32 checks), sign-off
                                                       (specification 4.2).                  ``crossings`` (see ``runs/``)
R5     high      A converter pause, or a short reset   The wait count runs only after the    ``pauses`` (a pause of 0.6
                 that empties the stream, let the      credit window and is cleared by a     ``TIMEOUT`` with no open-loop fetch
                 wait count reach ``TIMEOUT``. The     FIFO reset, and ``TIMEOUT`` must      and the stream exact; no residual
                 pair was then issued open loop and    exceed the longest ``ref_ready``      for ``TIMEOUT`` sets the flag), the
                 ran one sample ahead of its           pause in use (specification 3.6).     reset runs (no open-loop flag after
                 residuals, beyond the 12-cycle loop   The open-loop flag reports the        a restart with the converter
                 limit.                                event.                                running through the reset)
R6     high      A ``ref_ready`` pause between a       The history counts consumed samples   ``pauses`` (random pauses, the long
                 sample's consumption and its          in clk_smp and the residual is        pause, every sample and every rate
                 residual's return could match the     matched at depth ``RES_LATENCY - 1``  compared), ``latency``
                 residual with the wrong slope sign.   before the same edge's consumption
                                                       (specification 3.5).
=====  ========  ====================================  ====================================  ====================================


3 Review of the six-pair architecture
=====================================

The move to six pairs and the restructured pipeline changed the
architecture, so the specification was reviewed once more from the
requirements and the specification alone. The cases found are listed below.

=====  ========  ====================================  ====================================  ====================================
Case   Severity  Failing case                          Fix                                   Test or run
=====  ========  ====================================  ====================================  ====================================
C1     high      After a reset of one domain alone,    The clk_smp side counts each pair's   reset_core, reset_cfg and reset_smp
                 the running converter still returned  samples since the history was         keep the converter running through
                 the residuals of the RES_LATENCY      cleared and drops a residual          the reset and check the rates; they
                 samples per pair consumed before it.  captured while the count is           fail on the RTL before the fix
                 Fetch j then used residual j - 2      RES_LATENCY or less (specification
                 RES_LATENCY - 4, and at RES_LATENCY   3.6).
                 4 the loop took about 17 cycles
                 against 12.
C2     high      A ready that fell at 62 symbols left  sym_ready is high at 62               workload (per-ring ready check, and
                 a pair waiting for a RING_DELAY of    (specification 3.1); the RTL already  each ring filled alone starts its
                 63 forever.                           behaved so.                           pair at RING_DELAY 63)
C3     medium    Load enables driven by ready alone    The wording now matches the RTL,      axi, pauses
                 would deadlock a master that waits    which loads when ready is high or
                 for valid.                            valid is low.
C4     medium    A command carried out at the edge     SLVERR after a handshake reset means  reset_all (reset in each cycle of a
                 where the handshake reset arrived     the row may hold old or new contents  command, row read back)
                 was answered with SLVERR.             (interface 2.2).
C5     medium    Whether a symbol accepted just        A symbol accepted fewer than four     reset_core (a start test and an
                 before an advance counts for the      edges before S0 may or may not count  empty test, each with its symbol
                 start and empty tests was undefined.  (specification 3.2).                  exactly four edges before the
                                                                                             earliest S0; one edge later fails)
C6     medium    Six pairs cannot bring the placed     Recorded as a miss against the plan;  runs r01 and r02
                 count near 32,000.                    the outline was re-derived from the
                                                       six-pair netlist.
C7     low       The residual return time was          The residual is presented within 4    every bench run uses that timing
                 unbounded, so the sign match could    clk_smp cycles of the consumption
                 pick a later sample.                  that releases it (interface 1.3).
C8     low       The core edge at which a register     Both are given in core edges          axi; the W1C race is not tested from
                 write takes effect, and the W1C       (interface 2.2).                      the ports
                 window, were undefined.
C9     low       Whether a carrying fetch uses the     After its own advance (specification  workload against the model
                 window before or after its advance    3.3).
                 was not stated.
C10    low       The state kept across a FIFO-only     Listed item by item (specification    reset_smp
                 reset was incomplete.                 3.6).
C11    low       A long ref_ready pause lets the       Stated in specification 3.6: TIMEOUT  pauses (a pause of 0.6 TIMEOUT
                 timeout issue fetches that leave      must exceed the longest pause in      leaves the stream exact with no
                 pairs one sample ahead for good.      use.                                  open-loop flag)
=====  ========  ====================================  ====================================  ====================================


4 Review of the reference mute
==============================

Release 1.2 adds the reference mute (``REF_MUTE``) as a functional change
on release 1.1. The specification and the change alone were reviewed in
the same way, with register copy timing, the loop hold, the crossing FIFOs,
scan and resets worked through case by case. The cases found are listed
below. Runs named in the last column are bench runs of the patched design
(``signoff/regen_mute.toml``), and r09 is the ECO run in ``runs/``.

=====  ========  ====================================  ====================================  ====================================
Case   Severity  Failing case                          Fix                                   Test or run
=====  ========  ====================================  ====================================  ====================================
M1     high      A held loop keeps the proportional    None in the logic, because the        ``mute`` (every rate read at 38
                 part of its last update in the rate,  change asks for the ``LOOP_HOLD``     stops equals the model, which holds
                 so a locked pair with a last error    behaviour. Specification 3.10 now     the rate)
                 of 1,000 slips one symbol in about    gives the slip and says that a long
                 1 ms of mute and can empty or fill    mute is ended by a start of the
                 its ring.                             pair's stream.
M2     medium    After open-loop fetches the pair      The hold count is ``RES_LATENCY +     ``mute_open_loop`` (pair 0 one
                 runs ahead of its residuals, so a     8``, which covers a pair up to three  sample ahead, residuals up to
                 count of ``RES_LATENCY + 5`` let the  samples ahead (specification 3.10).   ``j + 3`` held, ``j + 4`` applied),
                 residual of sample ``j + 1``, or of                                         model self-test
                 the muted sample itself, update the
                 loop.
M3     medium    The new flip-flops had no stated      They are scan flip-flops on the       ``shift-sim`` on the ECO database
                 scan treatment, so they were either   existing chains beside a register of  (r09), chain view of the release
                 off the chains or changed the chain   their own domain, and the chain view
                 view unannounced.                     is written again by the ECO
                                                       (specification 3.10).
M4     low       A converter-side reset cleared the    A FIFO reset keeps the hold counts.   ``mute_smp_reset`` (the first
                 hold count while the sample history                                         ``RES_LATENCY + 8`` residuals after
                 kept the muted 0, so the first                                              the reset are held)
                 residual of the new stream updated
                 the loop with a sign formed against
                 it.
M5     low       Other pairs stay bit-equal and the    Specification 3.10 limits the claim   ``mute_traffic``, ``mute`` (other
                 flags behave as without the mute      to rings below 63 symbols and gives   pairs compared sample by sample);
                 only while no ring reaches 63         the flags by their rules. A ring      a ring held full by a muted pair is
                 symbols, because ``sym_ready`` is     held full by a muted pair is not      not tested
                 shared.                               prevented.
M6     low       The first muted sample cannot be      Specification 3.10 gives the exact    ``mute`` (13 events, each at fetch
                 named from the ports while traffic    placement from the ports, fetch       ``c + 24``), ``mute_traffic`` (a
                 flows, and the muted first fetch      ``c + 24`` after ``c`` taken samples  window in free traffic)
                 after a core reset shows nowhere.     with the converter stopped, and
                                                       states the core-reset case as a
                                                       property of the copy.
M7     low       Software could not tell release 1.2   ``ID`` reads 0x5247_4E32 from         ``axi`` (``ID`` and ``REF_MUTE``
                 from 1.1 without an access that ends  release 1.2.                          fields and strobes)
                 in ``SLVERR`` on 1.1.
=====  ========  ====================================  ====================================  ====================================

Points found sound in the same review include the copy timing (the copy
changes at the third clk_core edge after the write handshake, as for
``CTRL.ROLLOFF``), one switch per pair for each write, the hold window in
normal operation and in the credit window, the order of a fetch and an
acceptance in one cycle, ``LOOP_HOLD`` and the mute together, the grants of
held residuals, the clk_smp side, which sees ordinary samples, and the
unchanged reset lengths.

5 Review of release 2.0
=======================

Release 2.0's changes were reviewed from the specification and the RTL
change alone, as the plan was: the new resume rule of specification
section 3.6, the reference mute in the RTL (section 3.10) and the spare-cell
plan (plan section 10). The first round reviewed an owed count per pair,
raised by an open-loop fetch while the reference FIFO's credit in use was
at least 24. Its findings R1 to R3 showed that no count taken at the fetch
can tell a pause from a lost or late residual, so the rule was replaced by
the released fetch that each residual carries, and a second round reviewed
that rule. Cases S1 to S3 come from the second round. Both rounds ran
their cases in reduced simulations of the scheduler, the loop and the
crossings, outside the bench.

=====  ========  ====================================  ====================================  ====================================
Case   Severity  Failing case                          Fix                                   Test or run
=====  ========  ====================================  ====================================  ====================================
R1     high      The owed count left out the sample    The owed count was replaced by the    ``resume_free``, ``resume_steps``
                 held in the ``ref_`` output           fetch that each residual releases,    (one, two, three and seven
                 register, so the first open-loop      counted modulo 16 on both sides       open-loop fetches, each stepped to
                 fetch of a pause saw 23 and was not   (specification 3.6). It is exact      the sample), second review round
                 owed. The pair stayed ahead and       whatever the FIFO level.
                 egress stayed near 55 MS/s.
R2     medium    A converter resuming 7 to 11 cycles   The released fetch decides at the     ``resume_race`` (``TIMEOUT`` swept
                 before a timeout left a residual in   residual's update, after the          98 to 118 around the update),
                 flight, and the fetch was not owed.   fetch.                                second review round
R3     medium    No minimum ``TIMEOUT`` was given,     The released-fetch rule matches       second review round (``TIMEOUT``
                 and 12 to 16 failed after every       open-loop fetches at any              0 to 24 after a pause)
                 resume.                               ``TIMEOUT``. Section 3.6 gives the
                                                       value that avoids open-loop fetches
                                                       in normal operation (S3).
R4     medium    A lost residual (protocol error)      None in the RTL. The outcome is that  not tested in the bench
                 leaves egress near 55 MS/s until      of releases 1.1 and 1.2, and section
                 the next start.                       3.6 now states it in full. A second
                                                       grant per pair was tried, the
                                                       ``backlog`` run then failed on a
                                                       sample that differed from the
                                                       model, and it was not taken.
R5     low       Section 3.6 gave 8 fetches beyond     Both statements are corrected.        ``resume_steps`` (seven open-loop
                 the grants (9 with the output                                               fetches in one pause)
                 register) and said that a short
                 pair stays short until the next
                 start, though its next open-loop
                 fetch restores it.
R6     medium    No spare cells near the scheduler,    Scheduler and ingress regions         ``spare_cells.tcl`` report of the
                 ingress, coefficient bank or the      added. The coefficient bank's         flow run (12 regions)
                 top-level register copies.            capture registers lie at the macro
                                                       pin edges and have none.
R7     low       The regs spares' margin inside the    None. The count of spares outside     not checked
                 register-file fence rests on one      their fence is not measured (plan
                 trial.                                10.3).
R8     low       A spare flip-flop put to use is       Plan 10.4 states its treatment as a   ``check-chains`` accepts only
                 clocked in shift with its scan        non-scan register and the renaming    ``spare_`` names off the chains
                 enable low, which test generation     that a change must make.
                 must know.
S1     medium    ``RUN`` cleared and set with samples  Section 3.6 requires the converter    not tested in the bench
                 left in the reference FIFO shifts     to drain the reference FIFO, or a
                 the clk_smp sample count against the  FIFO reset, before ``RUN`` is set
                 fetch count, so residuals release     again, as the integration notes
                 the wrong fetches.                    already asked.
S2     medium    After a lost residual the other       Section 6.4 limits the 12-cycle       not tested in the bench
                 pairs exceed the 12-cycle loop        bound to pairs in step.
                 latency, and the RTL's check does
                 not follow them.
S3     low       The advice on ``TIMEOUT`` held only   Section 3.6 gives it in sample        none
                 near the full converter rate.         periods of the slowest rate in use.
=====  ========  ====================================  ====================================  ====================================

The second round found the released-fetch rule to resolve R1, R2 and R5,
and R3 for the resume. It reviewed a form of the rule with up to two
grants per pair, which was then dropped (R4). Its remaining case, a gated
fetch and an acceptance of one pair in one cycle, needs the second grant
and does not arise in the rule as built. Points found sound include the
mute's hold count with a pair ahead or short, the mute tag through the
pipeline, the ``REF_MUTE`` register, the spare count, area and tie fanout,
and the removal of dead logic only before the spares are inserted.

6 Review of release 2.1
=======================

Release 2.1's change was reviewed from the specification and the RTL
change alone: ``CTRL.RUN``, held off by ``scan_mode``, joins the reset ports
at both crossing FIFOs' raw reset (specification section 3.6), and ``ID``
reads 0x5247_4E37. The review worked its cases by hand on the patched RTL,
edge by edge, and ran no simulation. Cases T1 to T5 are faults and U1 to U4
points where the specification was silent.

=====  ========  ====================================  ====================================  ====================================
Case   Severity  Failing case                          Fix                                   Test or run
=====  ========  ====================================  ====================================  ====================================
T1     medium    The first constraint file of the      The exception names only the clk_smp  r17 sign-off, and r17's path slack
                 change bounded the path from          side's first stages. The clk_core     into the clk_core side (setup +5.99
                 ``CTRL.RUN`` to every FIFO reset      side is timed as an ordinary clk_cfg  ns, hold +0.91 ns)
                 synchronizer with a maximum delay     to clk_core path with setup and
                 and no hold check. The minimum        hold.
                 ``RUN``-low time counts the clk_core
                 side's edges exactly, and a missed
                 hold there would let the last old
                 sample into the new stream.
T2     low       The two-cycle ``RUN``-low case that   Section 3.6 states that the slave's   ``restart_gap`` (a set offered two
                 the documents described cannot occur  fastest turnaround keeps two          cycles after the clear is taken at
                 through the bus, because the slave    ``CTRL`` writes three cycles apart,   the third), forced-register probe
                 writes ``CTRL`` at most once in       so the minimum holds for any bus      (verification section 10.4)
                 three clk_cfg cycles.                 sequence.
T3     low       Section 3.6 counted five clk_smp      Corrected to four.                    none
                 edges inside the minimum gap, where
                 four are certain.
T4     low       A register reset now also empties     Section 4.2 says so in the reset      ``restart_resets``
                 both FIFOs and clears the sign        table and the text.
                 history, which section 4.2 did not
                 state.
T5     low       Scan cannot observe the ``RUN`` term  None. The term must be held off in    none
                 of the FIFO reset, which is held off  the test modes so that no scan
                 in ``scan_mode``.                     flip-flop drives a reset.
U1     medium    A converter that stops clk_smp for    Section 3.6 requires clk_smp to run   none
                 the whole stop leaves the clk_smp     while ``RUN`` is 0, as for any
                 sides out of reset, and the stream    reset.
                 stays wrong until a reset.
U2     low       ``RES_LATENCY`` written during a      Section 3.6 asks for the write 200    none
                 stop had no stated bound by which     ns before ``RUN`` is set.
                 the clk_smp copy follows.
U3     low       Up to three samples can still be      Section 3.6 states it, and their      ``restart_free`` (converter running
                 taken after the clear, and            residuals are owed.                   through the gap)
                 ``ref_valid`` can rise once more.
U4     low       The first fetch is one cycle later    Section 3.6 names the start by a      none
                 only for a start by writing ``RUN``.  write of ``RUN``.
=====  ========  ====================================  ====================================  ====================================

The review found sound the pointer order of both FIFOs at the clear and
the release, the credit window, the grants and the NCO start values at the
new start, the loop across the stop, owed residuals including fewer than
``RES_LATENCY`` of a pair, each reset in or across the gap, the combined
raw reset against glitches, scan shift and capture, coefficient commands
and the ``RES_LATENCY`` handshake, and the one-cycle-later first fetch
against the 12-cycle loop bound and the register copies.

7 Review of the seed sweep after release 2.1
============================================

A sweep of the bench over other seeds, after release 2.1 was signed off,
found two runs that fail at some converter phases on the RTL of both
releases 2.0 and 2.1 with their own benches (verification section 11).
Waveform probes of a failing seed against a passing one gave the cause of
each, and both lie in the bench. The RTL was not changed. The diagnosis,
the bench fixes and the RTL behaviour at resets of each domain, ``RUN``
toggles, the mute and open-loop pauses were then reviewed. The review
worked the core reset through the RTL edge by edge and ran its own probe
bench (2,880 core-reset trials at 20 reset points, three converter
behaviours, ``RES_LATENCY`` 1, 2, 4 and 9 and both clock periods, with no
failure, and 12 of 12 failing on a copy that keeps owed residuals). W1 and
W2 are the two failures, V1 to V3 the review's findings and U5 and U6
points where the specification was silent.

=====  ========  ====================================  ====================================  ====================================
Case   Severity  Failing case                          Fix                                   Test or run
=====  ========  ====================================  ====================================  ====================================
W1     high      ``reset_cfg`` then ``resume_resets``  Bench: a converter model that is off  ``make bench-sweep`` and
                 at seeds 12, 14 to 19, 21 and 22: a   holds ``ref_ready`` low. No count of  ``change-bench-sweep
                 core reset with ``RUN`` left set      the RTL is out of step. Both sides    CHANGE=restart`` (r18), the pulling
                 after seven open-loop fetches, then   restart their counts before the       trial of ``resume_resets``
                 egress 55 MS/s and a pair one fetch   first new sample arrives at any
                 short. The bench switched its         phase (specification 3.6).
                 converter off but left ``ref_ready``
                 high, so at most phases the first
                 samples of pairs 0 and 1 of the new
                 stream were taken (168,355.8 and
                 168,365.8 ns at seed 12) and never
                 answered, a lost residual.
W2     medium    ``reset_smp`` then                    Bench: every row of the case's set    ``make bench-sweep`` (r18)
                 ``mute_smp_reset`` at seeds 49 and    is loaded before the reset tests
                 60: pair 5 "sent only zeros". The     that send random residuals.
                 case loads only the rows that its
                 model reaches, and the random
                 residuals after the reset moved
                 pairs 4 and 5 onto rows 103 to 107
                 and 148 to 153, which were never
                 written and read 0.
V1     low       The W1 fix holds ``ref_ready`` low    None. The rule is the model's         none
                 whenever the converter model is off,  definition of an idle converter, and
                 so a later test that stops the        a sample taken while it is off
                 converter in mid-stream is not        cannot occur. The review found such
                 reported. The old bench took samples  transfers in three runs, only one of
                 while off in runs 2, 6 and 8.         them judged.
V2     low       No test pulled samples through a      Added to ``resume_resets``: a core    ``resume_resets`` at 32 seeds and
                 core reset right after open-loop      reset at a random point of a clk_smp  two periods (r18); it fails on an
                 fetches, returning the owed           cycle with the converter pulling,     RTL copy that keeps owed residuals
                 residuals.                            owed residuals (2000, 0) returned     (verification section 11)
                                                       and every ``RATE`` read back as
                                                       ``RATE_NOM``.
V3     low       With ``RUN`` low for exactly three    None. That sample is always 0 at a    review probe (carried signs of 576
                 clk_cfg cycles, the last old sample   start, so no carried sign is wrong.   runs, none wrong)
                 enters the new stream's slope
                 history.
U5     medium    The specification did not say that    Section 3.6 states the rule.          W1's test
                 the converter must hold
                 ``ref_ready`` low while it returns
                 no residuals. A converter that ties
                 it high through its own reset does
                 what the old bench did.
U6     low       A pair that is one sample short is    Section 3.6 names the reset.          none (read from the RTL)
                 also back in step after a reset of
                 either crossing FIFO, which section
                 3.6 did not list.
=====  ========  ====================================  ====================================  ====================================

The review found no fault at a core reset with ``RUN`` left set. Every
count, pointer and tag of both sides (scheduler fetch counts, credit
window, grants, the clk_smp sample and drop counts, the ``ref_`` output
register and both FIFOs) restarts before the first sample of the new
stream, at every phase. Not reviewed in the same depth: the reset point of
``rst_cfg_n`` and ``rst_smp_n`` alone beyond what the bench and the sweep
do, and the fetches of unwritten rows that the fixed bench still makes in
runs 1, 2, 4, 8 and 11 (234 of the review's 576 runs), all of which pass.
They are traced in part in verification section 11.4.

8 Review of release 2.2
=======================

Release 2.2 changes how the windows take their symbols. Each pair had a
one-symbol prefetch register, refilled through the ring's single read port
by a round-robin arbiter, and a refill could wait behind other pairs'
refills long enough that an advance which specification section 3.2
covers found the register empty. Each fetch now reads its pair's oldest
symbol in its own S0 and the word reaches entry 0 of the window in S3
(specification section 7). The change was reviewed from the specification
and the RTL. The review worked the cases below edge by edge and ran its own
probe, which joins the ingress, ring and window RTL with the kit's SRAM
model and a copy of the scheduler's issue order, and checks every advance
against section 3.2: 80 seeds of 300,000 cycles each at 6 and at 8 pairs,
with random stops, core and FIFO resets, ``RING_DELAY`` 1, 2, 63 and
random, and random symbol rates. The probe passed on the new RTL and failed
on the old one (pair 5 missed a symbol accepted four edges before its S0,
at 8 pairs). Cases X1 to X8 found no fault, X9 is a point that the RTL
change took up, and X10 and X11 are points where the documents or the
bench differ from the RTL.

=====  ========  ====================================  ====================================  ====================================
Case   Severity  Failing case                          Fix                                   Test or run
=====  ========  ====================================  ====================================  ====================================
X1     none      A symbol accepted exactly four edges  None. The symbol is read in S0 and    ``symbol_deadline``, review probe,
                 before S0, and one, two or three      taken in S1, and the word read is     ``window-proof``
                 edges before, which may count.        the one consumed, since only a
                                                       discard could move the read count
                                                       and a discard blocks the read.
X2     none      A late symbol discarded in the S0     None. The read is not made, S1 takes  review probe, ``window-proof``
                 of its pair's fetch, with the next    a zero as for an empty ring, and the
                 symbol due.                           next symbol was accepted at S0 or
                                                       later, which the rule leaves open.
X3     none      The start at ``RING_DELAY`` 1 and     None                                  review probe, ``reset_core``
                 63, and the deficit limit of 63.
X4     none      A stop at each of S0 to S3 of a       None. Entries 1 to 11 shift and the   review probe, restart tests
                 fetch that carries, and a core        fill marks clear as before, and
                 reset.                                entry 0 is written only while
                                                       ``RUN`` stays set.
X5     none      Write and read of one ring address    None. A read comes two edges after    review probe, no collision seen
                 at one edge.                          the write, and an entry is rewritten
                                                       only after it has been read.
X6     none      ``NUM_PAIRS`` 8, and a pair's next    None at the stated reset lengths. A   review probe at 8 pairs,
                 S1 before the previous fetch's S3.    pair's next S1 comes at least         ``window-proof`` at 8 pairs
                                                       ``NUM_PAIRS`` cycles later, and
                                                       after a reference FIFO reset at
                                                       least 11.
                                                       Only a reset pulse of one clk_core
                                                       cycle, which section 4.2 does not
                                                       allow, could overwrite entry 0.
X7     none      ``OCCUPANCY`` and ``sym_ready``.      None. The read count moves at the     ``workload``, ``underrun``
                                                       same edges as before.
X8     none      Timing of the new paths.              None. The read request is 9 cells     r19 sign-off
                                                       and the entry-0 select 2 in the unit
                                                       alone, against 14 for the arbiter
                                                       that was removed.
X9     low       The first form read the ring in       The read is also conditioned on       r19
                 every cycle in which the next pair    ``RUN``.
                 held a symbol, also while ``RUN``
                 was 0, about 2.3 mW at the typical
                 corner.
X10    low       Specification section 7 and a         The stage table and verification      none
                 sentence of verification section 3    section 3 were corrected.
                 still described the old timing (a
                 symbol one edge later failed the
                 RTL).
X11    low       Section 3.2 discards late symbols at  None. Section 3.2 is kept as it is.   none
                 each advance, and the RTL as soon as  The two agree while symbols arrive
                 they arrive. Symbols that arrive      before the advance that needs them,
                 late and are discarded before a stop  which is the condition that the
                 are gone at the next start, where     section states.
                 the section's rule would still hold
                 them.
=====  ========  ====================================  ====================================  ====================================

The review did not cover the merge of release 2.1's start without a drain
into the RTL, which section 6 reviewed as a patch and which is unchanged.
