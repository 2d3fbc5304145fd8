..
   ===========================================================================
   r04_placement_repair.rst : setup repair at placement and the first ECO
   ===========================================================================

=============================================
r04: setup repair at placement and first ECO
=============================================

1 Run
=====

The flow ran from synthesis to the final database on 6 threads from commit
``9019854``. It differs from r03 in three points. The crossing FIFO writes
the word at its write pointer whenever there is room, so the storage enable
no longer waits for ``res_valid`` and the owed-residual test. The flow SDC
adds the tester's shift budgets on the functional ports, so that the flow
repairs their hold paths on ``scan_clk``. A hook after placement buffering
sources the block constraints again and repairs setup.

2 Placement
===========

The stock placement buffering splits every net above the fanout limit of 8
with ``sg13g2_buf_1``, and no setup repair follows before the clock tree. On
r03's placement the worst path ran from ``u_sched.issue_select`` through 14
such buffers to ``u_nco.operand_rate``, 14.3 ns long:

.. code-block:: text

        4    0.797    7.168 ^ fanout2872/X (sg13g2_buf_1)
        4    0.892    8.060 ^ fanout2871/X (sg13g2_buf_1)
        8    0.690    8.750 ^ fanout2870/X (sg13g2_buf_1)
        ...
             0.000   14.295 v u_nco.operand_rate[19]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)

The first attempt at repair in the resize stage stopped at -3.82 ns
(``RSZ-0062``), on lockup-latch paths into ``u_res_fifo.storage`` that exist
only in shift. The stage reads the SDC written at the floorplan, before the
stitcher added the latches, so the lockup rule of ``constraints/chains.tcl``
was missing. With the block constraints sourced again the repair reached
0.00 ns with 58 resized cells and 3 buffers.

==========================  ==============  ==============
Placement, slow corner      r03             r04
==========================  ==============  ==============
WNS, flow SDC               -6.39 ns        +0.027 ns
placed cells                49,915          49,837
==========================  ==============  ==============

3 Later stages
==============

The clock tree was repaired to 0 ns setup TNS with 328 hold buffers, global
routing had no overflow (setup +0.045 ns after repair, 77 hold buffers),
and detailed routing ended with 0 violations and 0 antenna violations in
48 minutes.

4 Sign-off timing before the ECO
================================

``signoff run --only timing`` on the final database (``r04_timing.txt``)
gave the misses below.

==================================  ===========================================
Check                               Tool's figure
==================================  ===========================================
setup, func and capture, slow       -0.262 ns, 44 endpoints,
                                    ``u_sched.issue_select`` to
                                    ``u_nco.operand_rate``
output hold, shift, fast            -0.035 ns on ``s_axi_rdata``, 15 endpoints
                                    (r03: -0.068 ns, 34)
capacitance, slow                   11 pins over 300 fF, worst 375.8 fF
slew, slow                          3 pins over 2.507 ns, worst 2.675 ns
port buffers                        13 ports meet logic directly: scan_in and
                                    scan_out, which the stitcher joins to the
                                    chains after the ports were buffered
==================================  ===========================================

5 ECO stage
===========

The ECO stage repairs each sign-off mode in a session of its own, with the
layout extracted by the platform's rules and the capacitance scaled as the
sign-off command does. Its own timer agreed with sign-off before repair
(-0.262 ns setup in func). After the three sessions it read +0.101 ns setup
and +0.101 ns hold at the fast corner, with 137 new or resized cells and 255
changed nets.

Rerouting only the changed nets failed on r03's database. The detailed
router stopped on wires that end off the grid at SRAM and block pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(51.36, 261.24)
   end=(50.88, 305.34), layer Metal2 on net net447

With those nets' wires removed as well, the first pass of the incremental
route reported 392,849 violations. The stage therefore removes every signal
wire after legalization and routes the design again globally, and the
flow's own detailed-route, fill and finish stages complete the ``eco``
variant. On r04 the new global route had no overflow. Port buffers were
added to the repair after this run.
