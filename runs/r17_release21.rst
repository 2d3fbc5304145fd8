..
   ===========================================================================
   r17_release21.rst : release 2.1, a metal-only change on release 2.0
   ===========================================================================

=====================================================
Run r17, release 2.1 on release 2.0's spare cells
=====================================================

1 Change
========

Release 2.1 lets ``CTRL.RUN`` be cleared and set again without a drain by
the converter: while ``RUN`` is 0 both crossing FIFOs are held in reset
(specification section 3.6). The RTL change is one term at the FIFOs' raw
reset and the ``ID`` value (``eco/restart/10_rtl.patch``), made as a
metal-only ECO on release 2.0's final database with the spare cells that
release 2.0 placed. The runs are listed below.

=====  ==========  ==========================================================
Run    Commit      What ran
=====  ==========  ==========================================================
r17    5495cbb,    ``make signoff`` in a fresh clone with an empty build
       then        folder (release 2.0 again), then in the same clone and
       75dedd3     build folder, moved to ``75dedd3``, ``make change-signoff
                   CHANGE=restart``, ``make change-handoff``, ``make
                   change-paths`` and ``signoff run --release``
r17a   working     first metal-only form (six gates, ``ID`` 0x5247_4E34) on a
                   copy of r16's database, stopped in its route
r17b   working     the final form on a copy of r16's database, through a
                   complete sign-off run without ``--record``
=====  ==========  ==========================================================

2 Release 2.0 rebuilt
=====================

The first part of r17 is a clean ``make signoff`` of ``5495cbb`` (3 h 28 min
on a machine shared with the other runs). It gave SIGNOFF PASS with 30
checks passed and every own check passing, with the figures of r16:

.. code-block:: text

   figures: ... cell_area_um2=9.4201e+05 wire_length_um=2.8807e+06 power_mw=74.891
            period_ns=8.333 setup_slack_ns=0.001284 hold_slack_ns=0.055138 ...
   SIGNOFF PASS regen: 30 passed; not applicable: frozen, levels, faults, record

Its final DEF has the checksum of r16's (MD5 ``555d1d36fa10ac63c909b912f95f9067``),
and ``scripts/mask_compare.py`` finds none of the 35 layers of its GDS
different from r16's. The GDS files differ only in their header dates.
Moved to ``75dedd3``, the same clone rebuilt the ECO stage, because its
scripts (``flow/eco*``) changed. The stage found nothing over a limit and
handed the routed database over unchanged, as in r16.

3 Forms of the patch
====================

r17a took the change as first written, with ``ID`` 0x5247_4E34. The copy
was synthesized with the spare masters as its only gates. Copying the read
data cones took 106 gates, of which 79 found no spare. The difference form
of ``flow/eco_patch.py`` (one gate for the read of ``ID``, one per changed
bit) took six gates, at first two ``nor2b_1`` where the register region has
one, and with the region's counts as a limit a multiplexer and a tie 229
and 235 um away. Taking the masters with more spares left first gave six
gates on the register region's spares. Its route kept one Metal2 short
through ten iterations, at the pin of ``spare_regs_14`` (``or2_1``):

.. code-block:: text

   violation type: Short
       srcs: net:eco_restart_net_1 net:_37616_
       bbox = (1093.8200, 1238.9000) - (1094.0200, 1239.1000) on Layer Metal2

``_37616_`` is a kept net whose Metal2 wire runs over that pin, and the
router may not move a kept wire, so the route was stopped. Eight of the
register region's 20 spares have such a wire on a pin. With them left
out, no ``or2_1``, ``a21oi_1`` or ``mux2_1`` is usable, and 0x5247_4E34,
which clears two bits and sets one, needs five gates of the ``nor`` family
where three are usable. ``ID`` 0x5247_4E37 sets one bit only, and its patch
has four gates (plan section 9).

4 Route of the final form
=========================

r17b routed the 14 nets of the patch with every other wire kept. The router
ended with 0 violations, but one new net broke the antenna rule:

.. code-block:: text

   Net: eco_restart_net_3
     Pin:   u_regs.s_axi_rdata\[2\]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
       Layer: Metal5
         Cumulative area ratio:  209.81
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net runs 203 um from its spare (``xor2_1``) to the read data register
on Metal4 and Metal5. The kit's rule adds up the ratios of every layer
below the one where the driver joins the net, so the jumper repair of the
global router, which was tried first, left it in place. The route now
moves such a net's guides to Metal3 and below, where the driver joins it
on the layer of its wire. With that, ``check_antennas`` found no violation.

The first sign-off of r17b counted 82 nets routed again against 14. The
difference was 68 clock nets with a non-default rule, which the ECO takes
off for the route: the router wrote their kept wires back as
default-width segments (``TAPER`` in DEF) without moving a point. The
route now takes the wires of those nets again from the start database
after the rule is restored, and the count became 14. The chain views,
written again by the patch step with another header, differed from the
committed ones, so a change that joins no register to the chains now
copies them unchanged.

5 Results
=========

The figures of r17b and of the release run r17 are listed below.

===============================  ==============  ==============  ==============
Figure                           Release 2.0     r17b            r17
                                 (r16, r17)
===============================  ==============  ==============  ==============
Sign-off                         SIGNOFF PASS    30 passed,      SIGNOFF PASS,
                                                 rebuilt and     31 passed
                                                 record failed
Setup slack, slow corner         +0.0013 ns      +0.0037 ns      +0.0037 ns
Hold slack                       +0.055 ns       +0.055 ns       +0.055 ns
Power                            74.89 mW        74.08 mW        74.08 mW
Cells added, removed,            \-              0, 0, 0, 0      0, 0, 0, 0
resized, moved
Nets routed again                \-              14 (goal 14)    14 (goal 14)
Wire length                      2.8807 m        2.8820 m        2.8820 m
IR drop, VDD                     0.18%           0.18%           0.18%
Skew, insertion (check-clocks)    0.563, 2.422   not run         0.563, 2.423 ns
===============================  ==============  ==============  ==============

The final DEF of r17 has the checksum of r17b's, so the change builds the
same layout from a clean start. r17b failed only ``rebuilt``, the chain
views' header (section 4, since fixed), and ``record``, for which it was
not run with ``--record``. In r17 every check passed, the own checks too
(``occ-sim-netlist``, ``shift-sim``, ``fourstate-netlist``,
``check-clocks``, ``check-chains``, ``check-utilization``,
``check-topmetal2``), and ``signoff run --release`` on the same database
gave SIGNOFF PASS (``runs/r17_release.txt``). The lines of the sign-off run
are in ``runs/r17_signoff.txt``.

The slack of the change's paths and of the path that limits release 2.0
is listed below from the flow's extraction (``make change-paths``,
``runs/r17_paths.txt``), slow corner.

==========================  ===================  ===================
Path                        Release 2.0          Release 2.1
==========================  ===================  ===================
``CTRL.RUN`` to the FIFO    +7.08 ns, no hold    +5.99 ns, hold
reset, clk_core side        check (reset ports)  +0.91 ns
``CTRL.RUN`` to the FIFO    +7.08 ns             +5.99 ns (maximum
reset, clk_smp side                              delay, no hold)
read data bit 2             +2.19 ns, hold       +1.01 ns, hold
                            +0.80 ns             +1.55 ns
``run_core`` to the NCO     +0.0013 ns           +0.0037 ns
operand load
==========================  ===================  ===================

The spares taken and the free spares left in each region are listed below
from the hand-off's ``regen.spares`` (``runs/r17_handoff.txt``). The
register region has 16 left, of which 8 have a kept wire on a pin.

.. code-block:: text

   spare_regs_7   sg13g2_nor2_1   1116.960 1228.500  regs  eco_restart_net_5   55.8
   spare_regs_8   sg13g2_nor2_1   1072.800 1220.940  regs  eco_restart_net_1   79.3
   spare_regs_9   sg13g2_nor2b_1  1081.440 1220.940  regs  eco_restart_net_7  126.1
   spare_regs_15  sg13g2_xor2_1   1101.600 1228.500  regs  eco_restart_net_3  202.9
   free spares left: regs 16, every other region 20

``make change-handoff`` built and read back every view, the spare list
included. The abstract has release 2.0's size and the same 225 pins with
identical shapes, and every obstruction layer is identical but Metal4,
which has 3,759 rectangles against 3,755, where the change's wires run, so
the LEF file is not identical to release 2.0's. The chain views equal the
committed ones. ``regen.masks`` lists Metal1 to Metal5 and Via1 to Via4 as
changed and every other layer as the same.

6 Bench
=======

The new bench items (verification section 10) fail on the release 2.0 RTL,
8 of 18 items passing, with the old stream's samples first in the new one,
17 to 24 residuals lost and egress between 3.9 and 55.8 MS/s
(``runs/r17_restart_bench_20.txt``), and pass on release 2.1's, 18 of 18
with ``bench_min_restart_egress_msps`` 99.8. ``RUN`` was held low for the
minimum of three clk_cfg cycles. One cycle less cannot be made through the
register slave, which takes the second write at the third cycle. A
scratch probe outside the bench forced the register low for two cycles on
the release 2.1 RTL: with the converter running, one or two zero samples
of the old stream came out ahead of the new one, the comparison failed,
one to four residuals were lost and egress fell to 55 MS/s in three
trials; with the converter standing, no old sample came out.

7 Loose ends of release 2.0
===========================

The static IR drop rose from 0.065% and 0.069% (release 1.1, r08) to
0.175% in release 2.0 while the power fell. r08's IR reports were not kept,
so release 1.2's (r15, the placement and clock tree of release 1.1 with the
mute's cells: 0.06% on VDD and 0.07% on VSS, 0.78 mV worst on VDD) were
compared with r16's (0.18% and 0.09%, 2.1 mV worst on VDD). The average
drop is the same in both, 0.23 mV. The worst node of release 2.0 lies on
the VDD rail at y = 1,239.84 um between x = 1,091 and 1,162 um. East of
x = 1,091 um this stretch of rail has no via stack to the TopMetal1 strap,
because the strap at x = 1,167 um drops stacks only below ``u_coef2``'s
halo, so the stretch is fed through the one stack at x = 1,091 um, which
carried 62 uA in r16 against 34 uA in r15. Clock tree synthesis of release
2.0 placed three ``sg13g2_buf_16`` clock buffers of clk_core and a leaf
buffer of clk_cfg on the rows of that stretch, 135 uW in all, where release
1.2 had one leaf buffer of 24.5 uW:

.. code-block:: text

   rail y = 1239.84, lowest voltage in 20 um bins from x = 940 um
   r15  1.199727 ... 1.199694 (x 1080) 1.199687 (x 1100) ... 1.199687
   r16  1.199554 ... 1.199431 (x 1080) 1.197922 (x 1100) ... 1.197899
   cells on the stretch, r16: clkbuf_7_106__f_clk_core_g 47.7 uW,
     clkbuf_7_107__f_clk_core_g 45.9 uW, clkbuf_6_53_0_clk_core_g 25.5 uW,
     clkbuf_leaf_36_clk_cfg_g 12.6 uW

The drop stays 17 times below the limit of 3%. A metal-only change cannot
move those buffers, and the grid is part of the frozen base, so release
2.1 keeps it (0.175% in r17b).

``regen.spares`` now counts the spares that lie outside their fence, or
inside a fence that is not theirs. On r16's database (and r17's, which is
the same) 12 of the 324 spare and tie cells do so, all of the register
region, whose fence (``register_file``) they straddle at its top edge
y = 1,237.64 um: 4 lie in the ``axi_ports`` fence above it and 8 in no
fence. ``spare_regs_11``, ``_14`` and ``_18`` are among them.

8 Not done
==========

Release 2.1 uses no spare flip-flop, so ``check-clocks`` and
``check-chains`` saw no used spare register, and the treatment of one
(plan section 10.4) is still untested. The setup margin of ``run_core``'s
fanout, +0.0037 ns, waits for a respin, since a metal-only change can move
or size no cell. The scan test cannot observe the ``RUN`` term of the FIFO
reset (design review T5).
