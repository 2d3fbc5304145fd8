..
   ===========================================================================
   r19_release22.rst : release 2.2 from RTL, the ring read in each S0
   ===========================================================================

==================================
Run r19, release 2.2 respin
==================================

1 Change
========

Release 2.2 is built from RTL on release 2.0's floorplan, pins, macro
places, power grid and clock structure. Its RTL holds release 2.1's start
without a drain (until now the patch ``eco/restart/10_rtl.patch``) and a
new way for the windows to take their symbols. Each pair used to refill a
one-symbol prefetch register through the ring's single read port, granted
round robin, three cycles from request to register. When several pairs
refilled at once, a refill could land after the advance that needed it,
although the symbol had been accepted four or more edges before the
fetch's S0 (specification section 3.2). The advance then took a zero with a
false underrun, and the deficit logic discarded the due symbol. Now each
fetch reads its pair's oldest symbol in its own S0, and the word enters
window entry 0 in S3 (specification section 7), so the read port has one
user and never waits. The runs are listed below.

=====  ==========  ==========================================================
Run    Commit      What ran
=====  ==========  ==========================================================
r19a   working     the first form (read in every cycle) through placement,
                   clock tree and global route in the working checkout, 6
                   threads
r19    9d5b3a5,    ``make finish eco`` in a fresh clone with an empty build
       then        folder, then, moved to ``8f604d2`` (bench and documents
       8f604d2     only, every stage kept), ``make signoff``, ``make
                   handoff``, the placed-database checks and ``signoff run
                   --release``
=====  ==========  ==========================================================

2 Trial r19a
============

The first clock tree of r19a stopped in ``flow/cts.tcl``:

.. code-block:: text

   cts_tree: u_ring.u_sram clock pins A_CLK,B_CLK held off the tree, 12 capture registers
   Error: cts.tcl, 90 cts.tcl: no branch of u_ring.u_sram has room for 2 clock pins

The script hangs each macro's clock pins on the branch of its capture
registers, on the first net with room for all of its pins under the
fanout limit of 8. The new placement left every leaf net of the ring's 12
read registers, and the net above the most common one, with 7 or 8 sinks,
so no net took both ring pins. Each pin now takes the first net with room
on its own. In r19 ``A_CLK`` and ``B_CLK`` joined two leaf nets of the
read registers' branch:

.. code-block:: text

   cts.tcl: u_ring.u_sram A_CLK joins clknet_7_36__leaf_clk_core_g (fanout 8)
   cts.tcl: u_ring.u_sram B_CLK joins clknet_leaf_10_clk_core_g (fanout 8)

r19a placed with setup slack +0.066 ns (``check-placed``), and its global
route had no overflow with setup +0.17 ns and hold +0.07 ns in the flow's
estimate. The design review of the change (design review section 8, X9)
found that the first form read the ring in every cycle, also while
``RUN`` was 0. The read was conditioned on ``RUN`` and r19a was stopped in
its detailed route.

3 Clean run r19
===============

r19 started at ``9d5b3a5`` in a fresh clone with an empty build folder.
The flow took 77 minutes on 6 threads, 38 of them in the detailed route.
The global route had no overflow (25.9% of the resource used), and the
flow's estimate after it gave setup +0.21 ns and hold +0.08 ns. The
detailed route and the antenna repair ended with no violation.

The ECO stage found shift hold short at the fast corner and repaired it
on the routed database:

.. code-block:: text

   eco_repair: shift   before       fast setup  18.097 hold  -0.011
   eco_repair: shift   hold         fast setup  18.097 hold   0.100
   eco: 61 new or resized cells, 123 changed nets
   ECO on 6_final.odb: 61 new or resized cells, 123 changed nets, 437 nets routed again

The clone was then moved to ``8f604d2``, which adds the bench test
``symbol_deadline`` and documents, and ``make signoff`` kept every flow
stage by its stamps. It ended in ``SIGNOFF PASS`` with 29 checks passed
(``runs/r19_signoff.txt``). ``lock`` was not applicable there, since the
clone had no locked copy beside it, and the release run below passed it.
Every own check passed after it.

.. code-block:: text

   PASS  slack        51 of 51 items passed, 210 s
   PASS  lvs          12 of 12 items passed, 566 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  mutants      2 of 2 items passed, 1223 s
   PASS  drc          3 of 3 items passed, 1521 s
   SIGNOFF PASS regen: 29 passed; not applicable: lock, frozen, levels, faults, record

=====================  ====================================================
Own check              Result on r19
=====================  ====================================================
``occ-sim-rtl``        pass
``occ-sim-netlist``    pass
``shift-sim``          pass, every chain shifts through its 841 or 842
                       flip-flops
``fourstate-rtl``      pass
``fourstate-netlist``  pass
``check-clocks``       240 passed, skew 0.589 ns (clk_smp, func and
                       capture, slow corner), insertion 2.454 ns
                       (clk_core), cfg-to-core offset 0.453 ns (func,
                       slow corner)
``check-utilization``  5 passed, 52.56% with the 324 spare and tie cells
``check-topmetal2``    1 passed, no TopMetal2 shape
``bench-sweep``        768 of 768 (12 runs, seeds 1 to 32, both periods)
``check-placed``       47 passed, placed setup slack -0.036 ns at
                       ``u_res_fifo.rd_bin_q[4]`` (limit -0.42 ns)
``check-chains``       26 passed, 8 chains of 841 or 842 flip-flops, 2
                       lockup latches
``check-floorplan``    50 passed
=====================  ====================================================

4 Release 2.2 against release 2.0
=================================

The sign-off figures of the two layouts are compared below, release 2.0
from r16 and release 2.2 from r19. Release 2.1 has release 2.0's figures
within 3 ps (r17).

=========  ==============  ==============  ==============
Mode       Check, corner   Release 2.0     Release 2.2
=========  ==============  ==============  ==============
func       setup, slow     +0.001 ns       +0.147 ns
func       hold, slow      +0.369 ns       +0.330 ns
func       hold, fast      +0.103 ns       +0.096 ns
capture    setup, slow     +0.001 ns       +0.147 ns
capture    hold, fast      +0.103 ns       +0.096 ns
shift      setup, slow     +17.069 ns      +16.882 ns
shift      hold, fast      +0.055 ns       +0.080 ns
=========  ==============  ==============  ==============

The worst setup path of release 2.2 is the read of ``u_coef3`` into its
capture register (``A_DOUT[5]`` to ``read_data[5]``, +0.147 ns). The path
from ``run_core`` to the NCO's operand registers, release 2.0's worst at
+0.001 ns, is no longer the worst. The worst hold is the shift input
``scan_in[6]`` at the fast corner (+0.080 ns).

==============================  =================  =================
Figure                          Release 2.0 (r16)  Release 2.2 (r19)
==============================  =================  =================
synthesized cells               54,277             53,783
standard-cell area              942,013 um2        937,094 um2
starting utilization            52.88%             52.56%
wire length                     2.88 m             2.92 m
power, workload run             74.89 mW           73.57 mW
worst skew                      0.563 ns           0.589 ns
worst insertion delay           2.422 ns           2.454 ns
static IR drop, worst rail      0.175%             0.071%
flip-flops on the chains        6,810              6,730
==============================  =================  =================

The window lost its 72 prefetch flip-flops, the arbiter and the in-flight
tracking, which is most of the 80 fewer chain flip-flops. The skew of
clk_smp rose to 0.589 ns against the limit of 0.6 ns, with 11 ps left.

``make handoff`` built and read back every view (``runs/r19_handoff.txt``).
The abstract has release 2.0's size, notch and 223 signal pins on the same
edges, and each Liberty view is within 1.6 ps of flat timing at its
corner. The fast-corner shift hold of the views reads 0.056 ns against
the database's 0.080 ns, a difference that the read-back reports and does
not judge. ``regen.spares`` lists the 324 spare cells, none used, one of
them outside its fence as in release 2.0.

``signoff run --release`` in the same clone, after ``make signoff`` had
recorded its figures, gave ``SIGNOFF PASS`` with 31 checks passed,
``lock`` and ``record`` among them (``runs/r19_release.txt``).

5 Not done
==========

r19 is one clean run. The flow was not repeated at another commit to show
that the DEF repeats, and the scratch trial r19a used the first RTL form,
so its figures are not comparable. The bench runs at six pairs only, and
the eight-pair build was checked only by the design review's scratch probe
(design review section 8).
