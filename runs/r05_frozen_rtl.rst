..
   ===========================================================================
   r05_frozen_rtl.rst : the frozen RTL to GDS, ECO stage and sign-off
   ===========================================================================

============================================
r05: frozen RTL to GDS, ECO and sign-off
============================================

1 Run
=====

The flow ran from synthesis to the final database on 6 threads, with the
RTL of commit ``4fed963`` (the RTL freeze) and the flow settings of commit
``0d590aa``. Against r04 the RTL restarts every pair at ``RATE_NOM`` after a
core reset with ``CTRL.RUN`` set (the bench's ``reset_core`` run had read
0x8000_0000 against 0x7FFF_C000), and the repair after the clock tree and
after global routing aims at +0.20 ns setup and +0.08 ns hold. The figures
of each stage are listed below, from the flow's own logs with the flow SDC.

================  ========  ======================  ===========  ==================
Stage             Cells     Setup slow (ns)         Hold (ns)    Other
================  ========  ======================  ===========  ==================
placement         49,952    -0.089 (check-placed)   \-           800,170 um2 of
                                                                 cells, 53.9% of
                                                                 the L with macros
clock tree        \-        TNS 0 after repair      544 hold     3.8 minutes
                                                    buffers
global route      53,431    +0.208 after repair     47 hold      0 overflow
                                                    buffers
detailed route    53,446    \-                      \-           0 violations,
                                                                 0 antenna, 58 min
================  ========  ======================  ===========  ==================

The flow's final report gave a worst static IR drop of 7.3 mV (0.61%) on
VDD and 2.2 mV (0.19%) on VSS.

2 Sign-off timing before the ECO
================================

``signoff run --only timing`` on the base variant's final database
(``r05_timing.txt``) passes setup and hold in every mode and corner. The
setup margin in the flow took the r04 miss of -0.262 ns away, and the
tester's budgets in the flow SDC the output hold miss in shift. What
remains is listed below.

================================  =============================================
Check                             Tool's figure
================================  =============================================
recovery, func, slow              -0.073 ns, 8 endpoints, ``u_rst_core`` to
                                  ``u_window.window`` reset pins
capacitance, slow                 10 pins over 300 fF, worst 416.1 fF
slew, slow                        4 pins over 2.507 ns, worst 2.705 ns
================================  =============================================

The project's own post-layout checks pass on this database
(``r05_own_checks.txt``): worst skew 0.506 ns (clk_core, func, slow) and
worst insertion 2.451 ns from the block pin, every chain shifts, both
controllers give two pulses per capture in the netlist, 47.31% of the L
core less the macros is standard cells, and there is no TopMetal2 shape.

3 ECO stage
===========

The ECO stage read the base variant's final database. Its repair sessions
gave the figures below on their own timer (extracted and scaled as
sign-off does, changed nets estimated), with 76 new or resized cells and
138 changed nets in all.

==========  ========================  ========================
Mode        Before (setup slow /      After (setup slow /
            hold fast, ns)            hold fast, ns)
==========  ========================  ========================
func        -0.073 / 0.087            +0.100 / 0.101
capture     +0.097 / 0.101            +0.164 / 0.101
shift       16.831 / -0.085           16.831 / 0.101
==========  ========================  ========================

The variant was then routed again from a fresh global route: 0 overflow,
detailed routing with 0 violations and 0 antenna violations after three
rounds of diodes (155, 11 and more). Its own report after the new route
read -0.374 ns of setup at the slow corner in func and capture.

4 Complete sign-off run
=======================

The complete ``signoff run`` (``-j 8 --record``) on the ECO variant
(``r05_signoff_eco.txt``) ends in SIGNOFF FAIL with 27 checks passed:
lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and
goals. The verdict's misses are listed below.

============  ==============================================================
Check         Tool's line
============  ==============================================================
slack         setup -0.341 ns in func and capture at the slow corner, 2 of
              13,531 endpoints, ``sym_pair[2]`` to ``u_ingress.accepted_count``
electrical    slew at ``u_coef2`` and ``u_coef1`` ``A_DIN`` 0.610 ns (the
              macro's limit 0.595 ns), capacitance at ``u_coef4``
              ``A_DOUT[5]`` 64.56 fF (limit 64 fF), slow corner (open, on the
              pending list)
============  ==============================================================

The setup miss was made by the ECO stage itself. Its shift session, in
which ``clk_core`` is held by case analysis and is no clock, put a port
buffer at ``clk_core``, so the buffer drives the root of the clk_core tree:

.. code-block:: text

     2  160.7758    0.5150    0.4464    0.4522 ^ eco_shift_port_0/X (sg13g2_buf_2)
     1   17.9832    0.0537    0.3197    0.7719 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)

That moves the mean clk_core arrival from 2.297 ns (base variant) to
2.613 ns at the slow corner, and the
``sym_`` input budget, taken from the mean arrival, moves with it. Port
buffers are now added only in the func session, where every clock is
defined (commit ``2a8a8ab``); the ECO has not been run again with that fix.
A later reading of the same path (record ``r05b_eco_rework.rst``) corrects
this diagnosis. The port buffer moves the capture registers by the same
amount as the budget's reference, and the miss comes from a hold delay cell
(``hold9466``, 0.79 ns) that the shift session put on ``sym_pair[2]``.
The project's clock check on the ECO variant fails on the port buffer, with
clk_core insertion of 2.796 ns (limit 2.7 ns) in func and capture at the
slow corner and 0.573 ns of skew, against 2.451 ns and 0.506 ns on the base
variant; the other 16 rows pass (107 of 109 items).

The static drop with ideal supplies at the 28 TopMetal1 pin shapes of each
rail was 1.12 mV (0.093%) on VDD and 0.72 mV (0.060%) on VSS, against the
3% limit. Power on the bench's workload was 75.0 mW. The run wrote its
figures to ``runs/signoff.csv``.

The sign-off command's ``clock_skew_ns`` figure reads 0.749 ns here and
0.755 ns on the base variant, while the project's own check reads at most
0.506 ns in any domain, mode and corner on the base variant.
The figure is not one of the command's limits (``clocks`` passes); the
difference between the two has not been traced.

The same complete run on the base variant's final database
(``r05_signoff_base.txt``) also ends in SIGNOFF FAIL with 27 checks passed.
It misses recovery by 0.073 ns on 8 endpoints (``u_rst_core`` to the window
registers' reset pins), capacitance on 10 pins and slew on 4 at the slow
corner, and the port-buffer rule on 12 scan ports, which the ECO stage
meets. Its ``record`` check compared it with the ECO run's figures and
failed, as expected for a different database.

The worst paths of each mode are in ``r05_worst_paths.txt``, and the
hand-off views built from the base variant, with their read-back, in
``r05_handoff.txt``.

5 Not checked
=============

``make signoff`` was not run from a clean checkout end to end. The ECO
stage has not been run with its fix for the clk_core port. The hand-off
views were built from the base variant only, and the DRC and LVS of the
hand-off GDS are those of the sign-off runs. The netlist four-state
simulation still reports ``scan_out`` unknown after reset.
