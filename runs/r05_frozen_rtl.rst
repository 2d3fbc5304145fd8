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

================  ========  ====================  ===========  ==================
Stage             Cells     Setup slow (ns)       Hold (ns)    Other
================  ========  ====================  ===========  ==================
placement         49,952    -0.089 (check-placed) \-           800,170 um2 of
                                                               cells, 53.9% of
                                                               the L with macros
clock tree        \-        TNS 0 after repair    544 hold     3.8 minutes
                                                  buffers
global route      53,431    +0.208 after repair   47 hold      0 overflow
                                                  buffers
detailed route    53,446    \-                    \-           0 violations,
                                                               0 antenna, 58 min
================  ========  ====================  ===========  ==================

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
