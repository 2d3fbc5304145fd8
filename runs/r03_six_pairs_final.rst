..
   ===========================================================================
   r03_six_pairs_final.rst : six pairs to the final database
   ===========================================================================

=======================================
r03: six pairs to the final database
=======================================

1 Run
=====

The flow ran from synthesis to the final database on 6 threads from commit
``d327b6c``: the six-pair RTL with the owed-residual drop, the supply
connection before detailed placement, the lockup-latch rule skipped before
stitching, and the finish hook that keeps the L outline's system
obstructions. The stages are listed below. Slack is the flow's own, with
the flow SDC, from the repair logs of each stage.

================  ========  =======================  ===========  ================
Stage             Cells     Setup slow (ns)          Hold (ns)    Other
================  ========  =======================  ===========  ================
placement         49,915    -6.39 (func SDC)         \-           53.7% of the L
clock tree        \-        +0.061 after repair      +0.050       474 hold buffers
global route      53,490    -0.328, +0.021 after     +0.050       0 overflow
                            repair
detailed route    \-        \-                       \-           0 violations,
                                                                  0 antenna
================  ========  =======================  ===========  ================

Detailed routing took 48 minutes (12,074, 2,708, 2,313, 73, 0 violations,
then antenna repair and 16, 13, 0). Nothing is routed on TopMetal2.

2 Findings
==========

At placement the worst path is ``run_core`` to ``u_nco.operand_rate``
(-6.39 ns). ``run_core`` is the core copy of CTRL.RUN and clears about 480
registers, and placement repair drove it through a chain of minimum-size
buffers. The repair after the clock tree removes it. The clk_smp side
misses by 0.99 ns at placement on the residual FIFO words, the path from
the ``res_`` ports through the new owed-residual test, which the later
repair also meets. Both remain above the placement target of -0.42 ns, so
the next RTL change is to fan ``run_core`` out from registered copies per
unit and to keep the owed-residual flag off the FIFO word enables.

The clock tree met 0.6 ns of skew and 2.7 ns of insertion on placement
estimates in func and shift (worst clk_core 2.637 ns and 0.279 ns).

3 Sign-off timing
=================

The sign-off command's timing group ran on the final database
(``r03_timing.txt`` keeps its output). It extracts parasitics itself and
times every mode at the slow, typical and fast corners. Its results are
listed below.

=============  ==============  =================================================
Check          Result          Worst item
=============  ==============  =================================================
clocks         27 of 27        tree built, clock-pin slew and port registers
                               near the mean arrival in every mode and corner
sdc            35 of 35
constrained    26 of 26
exceptions     3 of 3          36 exceptions, 1,280 excepted endpoints
slack          46 of 51        setup -0.217 ns in func and capture at the slow
                               corner (15 of 13,529 endpoints,
                               ``u_sched.issue_select`` to
                               ``u_nco.operand_phase``); output hold
                               -0.068 ns on ``s_axi_rdata`` in shift
electrical     15 of 28        13 pins over 300 fF and 4 over the slew limit,
                               worst 460 fF at the slow corner, where antenna
                               diodes add capacitance
=============  ==============  =================================================

Register hold passes in every mode and corner, so the hold misses at the
SRAM inputs that r02 showed with the flow's own single-corner extraction do
not appear in sign-off timing. The setup miss sits in the NCO operand load
(the next pair's state select ahead of issue), and the output hold miss is
the AXI read data in shift, where the port's minimum output delay of 0 ns
meets an early launch.

4 Complete sign-off run
=======================

The final report's layout images stopped the finish step on r03 (GUI-0111,
a timing pin of a clock-tree dummy load without a net), so no GDS was
written in the run itself. With the images left out, the finish step wrote
the GDS of the same database, and the complete ``signoff run`` was made on
it with the RTL and configuration of a later commit (``r03_signoff.txt``
keeps its output). The verdict is SIGNOFF FAIL, with 24 checks passed. The
kit's DRC deck (3 of 3) and LVS (12 of 12), routing, antennas, the power
grid, static IR drop, the macros, placement, equivalence, crossings and the
netlist simulations pass. The failures were:

=============  =====================================================  ==============================
Check          Tool's line                                            Follow-up
=============  =====================================================  ==============================
structure      2 constant outputs (``s_axi_bresp[0]``,                allowed with their reasons
               ``s_axi_rresp[0]``), 4 unread inputs (address bits     in the configuration
               1:0)
mutants        25 of 30 caught (at least 85%)                         new bench checks, 27 of 30
rtl            3,027 of 6,641 registers' next states differ           the RTL had changed since
               from the RTL (the crossing FIFO's storage)             synthesis (FIFO word enable)
record         runs/signoff.csv has no row for regen                  written by the last run
slack          as section 3                                           ECO stage
electrical     as section 3                                           ECO stage
=============  =====================================================  ==============================

The whole run took 72 minutes with four jobs, most of it in the DRC deck.

5 Not checked
=============

The project's own post-layout checks were first run on this database, with
the results below.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
occ-sim-netlist        252 passed, 0 failed
shift-sim              8 of 8 chains, 829 to 830 flip-flops each
check-clocks           109 passed; worst clk_core skew 0.593 ns and insertion
                       2.517 ns (func, slow corner, extracted parasitics)
check-utilization      47.40% of the L core less the macros (57.65% with them)
check-topmetal2        no TopMetal2 shape, no violation
fourstate-netlist      28 passed, 4 failed (``scan_out`` unknown after reset in
                       functional mode, listed in the verification plan)
=====================  ==============================================================
