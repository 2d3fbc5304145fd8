..
   ===========================================================================
   r06_clean_signoff.rst : make signoff from a clean checkout
   ===========================================================================

=========================================
r06: make signoff from a clean checkout
=========================================

1 Run
=====

``make signoff`` was started from a fresh clone of commit ``d6717b3``, with
``build/`` a link to an empty folder under ``/var/cache``. The flow ran
from synthesis to the final database on 6 threads, the ECO stage on 4 (6
for its detailed route), and ``signoff run signoff/regen.toml --record``
with ``-j 6``. The RTL is the frozen ``4fed963``. Against r05 the flow
limits slew to 0.75 ns and keeps repair 20% inside the slew and
capacitance limits, the stitcher gates each ``scan_out`` with
``scan_mode`` and buffers the scan ports, and the ECO keeps the routed
database's global route and holds the nets of func setup paths in its
capture and shift repairs.

The ECO scripts were changed twice while the base flow ran, and both
changes were pulled into the clone before its ECO stage started (commit
``9ea692a``). The base flow reads none of the changed files, as its
content stamps show, so its results are those of a clean run of the later
commit.

2 Base flow
===========

The base flow took 87 minutes, an hour of it in detailed routing. The
table below gives its figures beside r05's.

==========================================  ==============  ==============
Figure                                      r05             r06
==========================================  ==============  ==============
placed WNS, flow SDC, slow corner           -0.089 ns       +0.019 ns
buffers inserted by placement repair        6,050           7,764
global route overflow                       0               0
detailed route violations                   0               0
==========================================  ==============  ==============

Sign-off timing and electrical checks on the base variant (``--only
slack,electrical,clocks``) compare with r05's base as follows.

==========================================  ===================  ===================
Class                                       r05 base             r06 base
==========================================  ===================  ===================
setup (worst check, slow corner)            -0.073 ns recovery   +0.027 ns
hold                                        +0.004 ns            +0.029 ns
pins over 300 fF                            10 (worst 416 fF)    0
pins over their slew limit                  4                    21, all SRAM
                                                                 ``A_DIN`` (worst
                                                                 0.687 ns against
                                                                 0.595 ns)
ports without a buffer                      12 scan ports        0
==========================================  ===================  ===================

The reset trees now meet recovery with room. The 21 SRAM write-data pins
are driven by hold delay cells (``sg13g2_dlygate4sd3_1``) that the repair
after the clock tree put in front of the macros, over wires of up to 224 um.

3 ECO, first pass
=================

The ECO changed 115 cells and 224 nets. The func session raised setup from
+0.027 ns to +0.321 ns and fast hold from +0.073 ns to +0.101 ns and listed
469 nets of func paths under 1.0 ns of setup slack, which the capture and
shift sessions held. Its own timing after the detailed route:

.. code-block:: text

    mode     corner  setup_ns   hold_ns   slew    cap fanout
    func     slow      0.338     0.331      1      0      5
    func     fast      2.826     0.100      0      0      5
    shift    slow     17.133     0.331      1      0      5
    shift    fast     18.118     0.098      0      0      5

4 Sign-off, first pass
======================

The complete run on the ECO variant ended as follows (``r06_signoff_first.txt``
holds the verdict):

.. code-block:: text

    FAIL  electrical   25 of 28 items passed, 297 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst
            u_coef_bank.u_coef0.g_sram.u_sram/A_DIN[15] 0.6609 ns (at most 0.5952)
    PASS  slack        51 of 51 items passed, 327 s
    PASS  drc          3 of 3 items passed, 2706 s
    SIGNOFF FAIL regen (not signed off): 29 passed; failed: electrical;
    not applicable: frozen, levels, faults, record

Setup is +0.338 ns (an SRAM read into ``u_coef3.read_data``) and hold
+0.098 ns (shift, fast corner). The ``sym_`` input paths that r05e missed
are no longer among the five worst ``clk_core`` paths, whose fifth has
+0.440 ns, so they keep more than +0.1 ns at the slow corner and no port
register was added to the RTL. The static drop was 0.921 mV (0.077%) on
VDD and 0.66 mV (0.055%) on VSS, and power on the workload 75.6 mW. Every
project check in ``make own-checks`` passed: controller simulation on RTL
and netlist, shift simulation through all 8 chains, four-state simulation
of RTL and netlist (32 of 32 each), clocks, utilization (51.89%) and
TopMetal2.

The one miss is an SRAM write-data pin driven by a hold delay cell
(``hold10780``, ``sg13g2_dlygate4sd3_1``) over about 224 um of wire. The
ECO's repair had left it inside the limit on the old route's parasitics,
and the new route took it back over. The ECO stage now puts a buffer at
every SRAM input whose slew is above 75% of the 0.595 ns limit, driving
that pin alone (8 pins on r06). That is the second pass below.

5 Clock skew figures
====================

The project's clock check counts every sink of each domain (flip-flops,
lockup latches, SRAM clock pins, clock gates, the controllers' sequencer
and ``scan_en`` synchronizer flops, reset synchronizers). On the first pass
the worst skew is 0.570 ns (clk_core, func and capture, slow corner, from
``u_coef_bank.taps[88]`` at 1.944 ns to ``u_occ_core.seq_second_q`` at
2.514 ns), which is also the largest insertion delay. Clock gates are
counted but left out of the skew, because they are the root of the gated
tree and sit 0.44 ns ahead of the leaves at the slow corner.

The sign-off command's ``clock_skew_ns`` figure (0.738 ns here, 0.749 ns
on r05e) is the spread of the late arrival over all sinks of one clock in
one mode and corner, and its worst case is ``scan_clk`` in shift, which
holds the core, cfg and smp domains together. On r05e it ran from the cfg
lockup latch ``scan_lockup_0_0`` (1.427 ns) to the core reset synchronizer
``u_rst_hs_core.stage2_q`` (2.176 ns), a pair in two domains. Split by
domain with the sign-off command's own arrivals, every domain meets
0.6 ns, as the table below shows for r05e. The split was made from the
sign-off reports of that run and is not part of any check.

=======  ======  =====================================  ==============  ==============
Domain   Sinks   Earliest and latest sink (ns)          Sign-off (ns)   Own check (ns)
=======  ======  =====================================  ==============  ==============
core     5,366   ``u_coef_bank.taps[22]`` 1.941,        0.235           0.479
                 ``u_rst_hs_core.stage2_q`` 2.176
cfg      366     ``scan_lockup_0_0`` 1.427,             0.148           0.314
                 ``u_regs.u_sync_lat_ack`` 1.575
smp      919     ``u_slope.history_i[38]`` 1.577,       0.167           0.362
                 ``u_slope.ref_q[11]`` 1.744
=======  ======  =====================================  ==============  ==============

The own check reads more because it measures from the earliest early
arrival to the latest late arrival under the 5% derates and includes the
SRAM clock pins.

6 Second and third ECO passes
=============================

The second pass (commit ``7dbafc0``) chose SRAM inputs for a buffer from
their slew after ``repair_design``. It buffered 8 pins, but not
``A_DIN[15]`` of ``u_coef0``, and its own report after the route still
showed that pin at 0.66 ns:

.. code-block:: text

    u_coef_bank.u_coef0.g_sram.u_sram/A_DIN[15]    0.60    0.66   -0.06 (VIOLATED)

``repair_design`` had brought the pin's estimate inside the bound, on
parasitics that the new route does not keep. The second pass was not
signed off. The third pass (commit ``7563d9d``) reads the slew of every
SRAM input on the routed layout before ``repair_design`` as well, and
buffered 62 pins in the func session. Its own report after the route:

.. code-block:: text

    mode     corner  setup_ns   hold_ns   slew    cap fanout
    func     slow      0.336     0.327      1      0      5
    func     fast      2.815     0.099      0      0      5
    shift    slow     17.127     0.327      1      0      5
    shift    fast     18.108     0.093      0      0      5

    u_coef_bank.u_coef0.g_sram.u_sram/A_DIN[15]    0.60    0.66   -0.07 (VIOLATED)

The pin was not among the 62. On the flow's own route it meets the limit
(it is not among the 21 pins that sign-off lists on the base variant), so
no reading before the new route marks it. The ECO's detailed route gives
the net a longer path each time, with the same guides. Each pass was run
in a work folder of its own from the clean run's base database. The second
and third passes were not run through the sign-off command, because their
own reports show the same miss, and the first pass remains the best
database.

7 Result
========

No pass gave SIGNOFF PASS. The best database is the first ECO pass, with
one pin over its slew limit by 0.066 ns and every other check and every own
check passing. The miss stands in ``signoff/pending`` with its figure and
cause. Three attempts at it, each at a different point of the ECO, missed
it. A fix that would hold is at the base flow: the hold repair after the
clock tree should not drive an SRAM input through a delay cell over a long
wire, or a buffer at the pin should follow every hold cell there. That
needs the flow again from the clock tree and was not run.

The release check (``signoff run --release``) was run on the first pass
and ended in SIGNOFF FAIL with 30 checks passed (``record`` now compares
with the first pass's figures and passes) and the same electrical item
failed, since a release allows nothing open. Its verdict is in
``r06_release.txt``. The hand-off views were built
from the first pass and read back (``r06_handoff.txt``). The worst paths
of each mode and corner are in ``r06_worst_paths.txt``.
