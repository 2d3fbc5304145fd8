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

3 Not run
=========

r16a and r16b are working-checkout runs and were not signed off. r16b was
stopped in its global route when the clean run started, and r16a ran on
RTL that release 2.0 no longer has.
