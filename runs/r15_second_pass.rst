..
   ===========================================================================
   r15_second_pass.rst : second pass of the reference mute ECO
   ===========================================================================

=========================================================
r14p, r15a and r15: second pass of the reference mute ECO
=========================================================

1 Runs
======

r14 left setup 0.362 ns short and 9 routed cells of release 1.1 moved
(record ``r13_clean_mute_runs.rst``). Both faults come from the repair
before the route. It reads the patch's nets at their placement estimate,
and its upsized routed cells are moved by the legalization where they no
longer fit. Three runs tried a repair after the route, each with 4 threads
for the repair sessions and 6 for the detailed route and the finish.

=====  ===========  =====================================================
Run    Commit       What ran
=====  ===========  =====================================================
r14p   working      the second pass (section 2) on r14's routed database
                    from the clean run at ``f57a29e``, then a complete
                    sign-off run
r15a   working      the first pass with the cells of release 1.1 kept in
                    place by its own repair sessions, from r14's patch,
                    stopped in its route
r15    ``b524b3f``  clean run of ``make mute-signoff`` and ``make
                    mute-handoff``, with ``signoff run --release`` on its
                    database at ``0d92add``
=====  ===========  =====================================================

2 The second pass
=================

The second pass is the ECO stage of plan section 8 run once more, in the
``mute_post`` variant, with the first pass's final database as its base.
Each repair session first puts every cell of release 1.1 that differs from
release 1.1 in master or place back at its place. Where the new master does
not fit there beside the other cells of release 1.1, the cell takes its old
master back and is held, and setup is repaired again. The repair then
reads the routed result on its extracted wires. The legalization keeps
every cell of release 1.1 locked, and only the nets that the pass changes,
and the kept nets that cross its cells, are routed again.

Three faults of the tools were met on the way, each on r14's database:

- The first pass's route leaves guides only on the nets of its last round,
  and buffering on the routed result stopped with ``[ERROR RSZ-0074] Failed
  to build tree from global routes for pin 'fanout8820/X' and net
  'net8819' ... found route to 1 pins, expected 2``. A full global route
  gives no guides, because the global router leaves a net with wires alone
  (``Routed nets: 0``). Each net therefore takes back its guides from the
  first pass's global route (897 nets) or from release 1.1 (53,599 nets)
  where it has the same terminals there. 6 nets were left without guides.
- With those guides ``net8819`` still stopped the repair, so a net that
  RSZ-0074 names is held and the repair starts again. On r14p this
  happened twice, on ``_17794_``.
- A repair without the incremental global route crashed with ``Signal 11``
  in ``grt::GlobalRouter::addDirtyNet`` from a pin swap, as on r07's ECO
  trial, so the second pass keeps the incremental route and starts it
  ahead of the extraction.

3 r14p
======

The second pass on r14's database put 28 resized or moved cells of
release 1.1 back at their place, 15 of them with their old master (the 9
moved cells of r14 among them), and repaired setup again after each
return. The ECO stage's own figures are listed below.

======================================  ============
Figure                                  r14p
======================================  ============
func setup before and after repair      -0.362, +0.121
cells returned, with their old master   28, 15 (then 8 and 4)
new or resized cells                    36
changed nets                            111
kept nets crossing a changed cell       36
nets routed again in detail             147
first detailed route                    0 violations
rescue rounds                           1, nothing to route again
second pass from repair to GDS          28 min
======================================  ============

The ECO stage's report after the route read setup +0.143 ns in func and
capture at the slow corner, and the largest capacitance change on a net
that the pass did not route again was 12.3 fF on ``net9128`` (58.1 fF
before). The complete sign-off run on r14p's database passed 28 checks.
``slack`` and ``frozen`` failed only because their pending rows no longer
had anything to cover, and ``goals`` failed at ``nets_rerouted`` (1,056
against 541, open) and at the pending row of ``cells_moved`` (0 moved).
``record`` failed because ``runs/signoff.csv`` still held r14's figures.

==========================  ===========  ============  ============
Item                        Limit        r14           r14p
==========================  ===========  ============  ============
setup, func and capture     at least 0   -0.362 ns     +0.143 ns
hold, every mode, corner    at least 0   +0.018 ns     +0.015 ns
``ref_q[13]`` hold, shift   at least 0   +0.024 ns     +0.023 ns
cells_moved                 0            9             0
nets_rerouted               541          992           1,056
==========================  ===========  ============  ============

The worst hold on r14p is ``ref_mute_core[3]`` in func at the fast corner
(+0.015 ns, r14 +0.018 ns). Slack per mode and corner is listed below.

================  =========  ==========  =========  =========
Mode, corner      Setup r08  Setup r14p  Hold r08   Hold r14p
================  =========  ==========  =========  =========
func, slow           +0.120     +0.143      +0.195     +0.195
func, typ            +2.043     +2.034      +0.096     +0.096
func, fast           +2.882     +2.876      +0.044     +0.015
capture, slow        +0.120     +0.143      +0.195     +0.195
capture, typ         +2.043     +2.034      +0.096     +0.096
capture, fast        +2.882     +2.876      +0.044     +0.044
shift, slow         +16.983    +16.974      +0.178     +0.174
shift, typ          +17.858    +17.838      +0.084     +0.078
shift, fast         +18.172    +18.156      +0.026     +0.023
================  =========  ==========  =========  =========

4 r15a
======

r15a tried to keep the cells of release 1.1 in place already in the first
pass, with the same return of resized cells in its repair sessions. Setup
on the estimate reached +0.335 ns in func and +0.309 ns in capture, 7 cells
of release 1.1 were upsized in place and none moved, and 888 nets were
routed again in detail. Its first detailed route ended without
violations, but the route after the antenna repair stayed at 2 to 6
violations from its 4th to its 52nd iteration, at about 2 minutes each,
and the run was stopped. The cause was not traced. r14k, which gave
r14's moved cells their old master at their old place after the
legalization, had stalled in the same stage. The first pass was
therefore left as r14 ran it, and the return of cells is made in the
second pass only.

5 r15
=====

The clean run started at ``b524b3f`` in a fresh clone with an empty build
folder, ran ``make mute-signoff`` and, once the ECO's database was
written, ``make mute-handoff`` beside it. Its stages took the times below
(from the logs' dates), with a working-checkout sign-off run sharing the
machine in its first hour.

=================================  ===========  ===========
Stage                              Start        Minutes
=================================  ===========  ===========
release 1.1, flow to GDS           22:14        81
release 1.1, ECO stage             23:35        12
mute ECO, first pass to GDS        23:47        100
mute ECO, second pass to GDS       01:27        31
=================================  ===========  ===========

Release 1.1 was rebuilt with a final DEF and netlist identical to r08's
(MD5 ``806e31dd`` and ``980ce5e4``). The first pass repeated r14 to the
bit (final DEF MD5 ``4f371856``), and the second pass repeated r14p: the
same 28 cells returned, the same two holds of ``_17794_``, 36 new or
resized cells, 147 nets routed again in detail and setup +0.143 ns in the
ECO stage's report. The final DEF and netlist equal r14p's (MD5
``a0b35f41`` and ``ebde8011``), so r14p's complete sign-off run in
section 3 is a run on r15's database. ``runs/r15_eco.png`` shows r15's
layout in the colours of the README's picture, with the cells that release
1.1 lacks drawn in black and enlarged. They sit by the loop, the register
file and the window, next to the logic that they change.

``make mute-handoff`` built and read back every view of r15's database
(``runs/r15_handoff.txt``). ``signoff run --release`` on it gave
``SIGNOFF FAIL`` with 30 checks passed, and ``goals`` (nets_rerouted,
open) and ``record`` failed. ``record`` compares with
``runs/signoff.csv``, which still holds r14's figures, since a release run
may not write it (``runs/r15_release.txt``). The sign-off run of ``make
mute-signoff`` itself had not ended when this record was written.

Every own check passed on r15's database (``make mute-own-checks``):
``occ-sim-netlist``, ``shift-sim``, ``fourstate-netlist``,
``check-clocks``, ``check-utilization`` and ``check-topmetal2``. The
worst skew is 0.550 ns (``clk_core``, func and capture, slow corner), the
largest insertion delay 2.432 ns and the cfg-to-core offset in shift
0.490 ns (slow corner).

The complete sign-off run on r15's database was made again at
``4a3418d`` with ``--record`` (``runs/r15_record.txt``). It ended in
``SIGNOFF OPEN`` with 30 checks passed and only ``goals`` open on
nets_rerouted (1,056 against 541). Setup is +0.143 ns, hold +0.015 ns,
power 75.66 mW, and the regen-mute rows of ``runs/signoff.csv`` now hold
these figures in place of r14's.

6 Not run
=========

r14p and r15a are working-checkout runs. r14p's second pass started the
incremental route ahead of the extraction under another variable name than
``b524b3f``, which otherwise runs the same commands, and r15 repeated its
database to the bit. r15a's first pass was stopped and not signed off.
The hand-off of r15 stopped at ``b524b3f`` because the second pass did
not copy the chains' scan DEF, and it was run again on r15's database at
``dae870a``, which adds that copy. ``make mute-signoff`` at ``b524b3f``
reads the pending list of that commit, which still held the rows of
slack, frozen placement and cells moved, and ``signoff run --release`` was
run on r15's database at ``0d92add`` with the list of this record.
