..
   ===========================================================================
   r16_release20.rst : release 2.0 from RTL on release 1.1's floorplan
   ===========================================================================

============================
Run r16, release 2.0 respin
============================

1 Change
========

Release 2.0 is built from RTL on release 1.1's floorplan, pins, macro
places, power grid and clock structure. Its RTL holds the reference mute of
release 1.2 in ordinary form and the new resume rule of specification
section 3.6, in which each residual carries the fetch that it releases.
The flow adds 240 spare cells with their tie cells in twelve regions before
detailed placement (plan section 10). The runs are listed below.

=====  ==========  ==================================================
Run    Commit      What ran
=====  ==========  ==================================================
r16a   working     release 1.2's RTL merged, no spares, through global
                   route, 4 threads
r16b   working     release 2.0 RTL (released fetch count) with 12
                   spare regions, through placement, 4 threads
r16    f749af2     ``make signoff`` in a fresh clone with an empty
                   build folder, then ``make handoff`` and ``signoff
                   run --release`` in the same clone
=====  ==========  ==================================================

2 Trials
========

r16a showed that the mute costs the flow nothing that it can see before
the route. After clock tree synthesis and repair the flow's own estimate
gave setup +0.20 ns and hold +0.08 ns, both at the repair margins, and the
global route had no overflow (24.8% of the routing resource used, 3.74 m
of wire against 3.78 m in release 1.1 as rebuilt by r15).

r16b placed the release 2.0 RTL with the spare cells. The spare script
reported one line per region and the total below.

.. code-block:: text

   spare_cells.tcl: sched        27     450.0  clk_core_g  -   1146.3  932.4 ...  131
   spare_cells.tcl: ingress      27     450.0  clk_core_g  -    215.4  543.8 ...  107
   spare_cells.tcl: regs         27     450.0  clk_cfg_g   register_file ...     367
   spare_cells.tcl: 324 cells, 5399.7 um2, 48 of them flip-flops

Detailed placement moved every cell by its diamond search, with no
failure. The project's checks passed on the placed database:

=====================  =============================================
Check                  Result
=====================  =============================================
``check-placed``       47 passed, placed setup slack -0.040 ns at
                       ``u_nco.operand_rate[21]`` (limit -0.42 ns)
``check-chains``       26 passed, 8 chains of 851 or 852 flip-flops,
                       2 lockup latches, spares off the chains
``check-floorplan``    50 passed
``check-utilization``  5 passed, 52.88% (775,397 um2 of cells with
                       324 spare cells, 452,671 um2 of macros, 2,322,418
                       um2 of L core), against 52% +/- 1
=====================  =============================================

Utilization rose from release 1.1's 51.9% by the mute's registers and
hold counts, the released-fetch counts (4 bits on 16 residual FIFO words,
5 loop stages and 12 pair counters) and the 5,400 um2 of spare cells. The
chain views of r16b (``regen.chains``, ``regen.scandef`` and, traced on
its placed database by ``scripts/handoff_chains.tcl``, ``regen.scan``)
are committed in ``handoff/``, since the sign-off command's ``rebuilt``
check compares them with those that a clean run builds.

3 Clean run r16
===============

r16 started at ``f749af2`` in a fresh clone, with nothing pulled in during
the run. The flow took 2 h 15 min (detailed route 88 min, four rounds of
antenna repair with a route after each). The global route had no overflow,
and the flow's estimate after it gave setup +0.21 ns and hold +0.08 ns.
The detailed route ended with no violation. The ECO stage found nothing
over a limit in any mode and handed the routed base database over
unchanged, as in release 1.1.

.. code-block:: text

   eco_repair: func    before       slow setup   0.001 hold   0.368
   eco_repair: shift   before       fast setup  18.156 hold   0.022
   eco: 0 new or resized cells, 0 changed nets
   eco: the repair changed nothing, and the routed database is handed over unchanged

The sign-off run of ``make signoff`` ended in ``SIGNOFF PASS`` with 30
checks passed and ``frozen``, ``levels``, ``faults`` and ``record`` not
applicable (``runs/r16_signoff.txt``). It recorded its figures in
``runs/signoff.csv``. Every own check that ``make signoff`` runs passed
after it.

.. code-block:: text

   PASS  slack        51 of 51 items passed, 639 s
   PASS  lvs          12 of 12 items passed, 1393 s
   PASS  gatesim      24 of 24 items passed, 1780 s
   PASS  mutants      2 of 2 items passed, 2204 s
   PASS  drc          3 of 3 items passed, 3813 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS regen: 30 passed; not applicable: frozen, levels, faults, record

=====================  ====================================================
Own check              Result on r16
=====================  ====================================================
``occ-sim-rtl``        252 passed
``occ-sim-netlist``    252 passed
``shift-sim``          8 passed, every chain shifts through its 851 or
                       852 flip-flops
``fourstate-rtl``      32 passed
``fourstate-netlist``  32 passed
``check-clocks``       240 passed, skew 0.563 ns (clk_smp, func and
                       capture, slow corner), insertion 2.422 ns (clk_core),
                       cfg-to-core offset 0.499 ns (func, slow corner)
``check-utilization``  5 passed, 52.88% with the 324 spare and tie cells
``check-topmetal2``    1 passed, no TopMetal2 shape
=====================  ====================================================

4 Release 2.0 against release 1.1
=================================

The sign-off figures of the two releases are compared below, release 1.1
from r08 and release 2.0 from r16, both from the sign-off command's own
extraction with 5% OCV (``runs/r08_worst_paths.txt``,
``runs/r16_worst_paths.txt``).

=========  ==============  ==============  ==============
Mode       Check, corner   Release 1.1     Release 2.0
=========  ==============  ==============  ==============
func       setup, slow     +0.120 ns       +0.001 ns
func       hold, slow      +0.195 ns       +0.369 ns
func       hold, fast      +0.044 ns       +0.103 ns
capture    setup, slow     +0.120 ns       +0.001 ns
capture    hold, slow      +0.195 ns       +0.376 ns
capture    hold, fast      +0.044 ns       +0.103 ns
shift      setup, slow     +16.983 ns      +17.069 ns
shift      hold, slow      +0.178 ns       +0.236 ns
shift      hold, fast      +0.026 ns       +0.055 ns
=========  ==============  ==============  ==============

The worst setup path of release 2.0 runs from ``run_core`` to
``u_nco.operand_rate[21]`` (+0.0013 ns), the load enable of the NCO's
operand registers, which was also r16b's worst placed path. It meets the
limit with almost no margin. The worst hold of release 2.0 is the shift
output ``ref_i[6]`` at the fast corner (+0.055 ns). ``ref_q[13]``, release
1.1's worst hold (+0.026 ns), is no longer among the five worst shift hold
paths at the fast corner, so its slack is above +0.076 ns.

The other figures of the two releases are listed below.

==============================  =================  =================
Figure                          Release 1.1 (r08)  Release 2.0 (r16)
==============================  =================  =================
cells other than fill           55,506             57,086
placed cells (sign-off)         \-                 57,080
standard-cell area              914,857 um2        942,013 um2
synthesized cells               53,182             54,277
starting utilization            51.9%              52.88%
wire length                     2.83 m             2.88 m
power, workload run             75.26 mW           74.89 mW
worst skew                      0.560 ns           0.563 ns
worst insertion delay           2.424 ns           2.422 ns
cfg-to-core offset in shift     0.486 ns           0.466 ns
static IR drop, worst rail      0.069%             0.175%
==============================  =================  =================

``signoff run --release`` on r16's database, in the same clone after
``make signoff`` had recorded its figures, gave ``SIGNOFF PASS`` with 31
checks passed, ``record`` among them (``runs/r16_release.txt``). Release
2.0 is declared at ``f749af2``.

The hand-off views of r16 were built and read back by ``make handoff``
(``runs/r16_handoff.txt``). Its LEF was compared with release 1.2's,
whose outline and pins the sign-off command's frozen check had held equal
to release 1.1's, by a scratch script that parses each ``SIZE`` and every
``PIN`` with its direction, use, layers and rectangles. Both have the
2,116.80 x 1,512.00 um outline with the same notch and the same 225 pins
with identical shapes, so release 2.0 is footprint- and pin-compatible
with release 1.1. The script failed, as it must, on a copy of the LEF
with one pin moved by 0.48 um.

The new and changed paths were also timed in a scratch session on each
final database (the ECO stage's extraction and parasitics, without the
sign-off derates, so the figures are lower than the sign-off command's
and only comparable with each other). The worst slack to the inputs of
each group is listed below in ns.

==========================  =======  ===========  ===========  ===========  ===========
Endpoints                   Mode     1.1 setup    2.0 setup    1.1 hold     2.0 hold
                                     slow         slow         fast         fast
==========================  =======  ===========  ===========  ===========  ===========
``ref_q[13]``               shift    +22.633      +22.364      +0.008       +0.096
``ref_*`` outputs           shift    +21.980      +22.232      +0.008       +0.066
``u_sched.grant_held``      func     +4.482       +4.226       +0.891       +1.032
``u_sched.fetch_count``     func     new          +3.833       new          +0.887
``u_loop.fetch*``           func     new          +3.204       new          +1.156
``u_slope.taken``           func     new          +5.758       new          +0.912
residual FIFO words         func     +7.085       +7.146       +0.131       +0.107
``u_loop.mute_count``       func     new          +4.526       new          +0.871
``u_filter.sample_*``       func     +3.834       +3.719       +0.830       +0.685
``u_sched.grant_held``      capture  +1.570       +0.838       +0.169       +0.156
``u_filter.sample_*``       capture  +1.916       +0.749       +0.112       +0.134
==========================  =======  ===========  ===========  ===========  ===========

The 240 spare cells, with their 84 tie cells, have no timed path, since
every input is tied (the same session found none to their 660 input
pins).

5 Not run
=========

r16a and r16b are working-checkout runs and were not signed off. r16b was
stopped in its global route when the clean run started, and r16a ran on
RTL that release 2.0 no longer has. The sign-off timer's reports list the
five worst paths of each mode, corner and check, so the exact sign-off
slack of ``ref_q[13]`` is not known beyond being above +0.076 ns. The
metal-only mapping onto the spare cells (``ECO_SPARES=1``, plan section
9) was shown on copies of r16b's placement and clock-tree databases, not
on r16's routed database, and no sign-off run was made of a mapped
change. The number of spare cells outside their fence after placement was
not counted. A first ``signoff run --release`` started before
``make signoff`` had written its record passed 30 checks and failed only
``record``, which compared with release 1.1's figures
(``runs/r16_release_first.txt``).
