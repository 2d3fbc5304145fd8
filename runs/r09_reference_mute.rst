..
   ===========================================================================
   r09_reference_mute.rst : functional ECO of the reference mute
   ===========================================================================

===============================================
r09 and r10: reference mute as a functional ECO
===============================================

1 Runs
======

Both runs apply release 1.2's patches (``eco/mute``) to release 1.1's final
database of r08, copied from that run's clean build into the working
build, where its content stamps match. They ran in the working checkout,
not from a fresh clone, with 4 threads for the ECO sessions and 6 for the
detailed route and the finish. Neither is a release run.

- r09t was a trial of the machinery with a made-up patch (the filter's
  I output forced to 0 under a flag loaded from two control copies), 852
  new cells in the reference FIFO's storage. Its detailed route ended with
  18 kept nets that the router had taken up and had no guide to route
  again, which led to the rescue rounds of ``flow/eco_route.tcl``.
- r09 is the first complete ECO of the reference mute, at commit
  ``f5d3645`` with the crossing rule of ``ECO_CROSSING=pins``, followed by a
  complete ``signoff run signoff/regen_mute.toml -j 6``.
- r10 is the same after the two faults that r09 showed were fixed, with
  the scripts of ``7561b09``.

2 The patch
===========

The patched copy synthesizes to 53,401 cells and 6,707 registers against
53,188 and 6,659 for release 1.1. ``flow/eco_patch.py`` matched every
register of release 1.1 by its next-state signature, with 50 registers
taken as copies of another (the core-side reset synchronizers of the two
crossing FIFOs, which the two syntheses kept under different names).

=========================================  ==========  ==========
Figure                                     r09         r10
=========================================  ==========  ==========
changed registers                          38          38
new registers (scan flip-flops)            48          48
data pins patched by one gate              4           4
gates copied from the new netlist          240         336
of them by resubstitution                  54          58
routed cells removed                       85          85
buffers for fanout over 8                  11          18
pins moved to a nearer copy of a signal    94          102
new or resized cells after repair          318         419
changed nets                               571         678
kept nets crossing a new cell              280         311
nets routed again in detail                851         989
kept nets routed again in rescue rounds    18          109 (round 1)
=========================================  ==========  ==========

The changed registers are the 32 filter output registers, which take the
mute, ``u_loop.hold1``, and ``s_axi_rdata[3:0]`` and ``s_axi_rresp[1]``,
which read ``REF_MUTE`` and the new ``ID``. The new registers are
``u_regs.ref_mute[5:0]`` (clk_cfg), ``ref_mute_core[5:0]``,
``u_sched.stage_mute[6:1]`` and ``u_loop.mute_count`` (six counts of five
bits). They joined the scan chains in seven segments of up to eight
(chain 0 the six clk_cfg registers, chains 1 to 6 the clk_core ones), and
the chains now hold 829 to 838 registers.

3 Faults found and fixed
========================

r09's sign-off run failed ``structure``, ``equiv``, ``rtl``, ``gatesim``
and ``constrained``, and ``power`` and ``ir`` could not run, all from two
faults of the patch.

- The resubstitution could take as an input a net that was still being
  built further up the same cone, which closed 35 combinational loops
  (``eco_mute_cell_104`` with ``eco_mute_resub_103`` among them). The
  netlist's workload failed with them (``OCCUPANCY0 reads 62 after 63
  symbols``), so power and drop had no activity. The resubstitution now
  leaves out nets still being built, and the script fails on any loop
  among the copied gates.
- One copied gate read the output port net ``s_axi_rdata[0]`` as a copy of
  its register's output. The func repair session then gave the port a
  buffer, whose output and the old port buffer both drove the port
  (``nets with drivers that can fight: s_axi_rdata[0]``). Port nets are no
  longer candidates.

A first route of r09's patch with only Metal1 over new cells counted as
crossing was stopped after five iterations of three minutes each with 448
violations left, because kept Metal2 wires sat on the new pins. The pins
rule stayed.

4 Results of r09
================

The complete sign-off run on r09 ended in SIGNOFF FAIL with 23 checks
passed. Besides the checks of the two faults above, ``goals`` failed on
``nets_rerouted`` and ``record`` found no row for ``regen-mute`` in
``runs/signoff.csv`` (the run had no ``--record``, which ``make
mute-signoff`` now passes). ``frozen`` passed with the 85 removed cells
excepted, DRC and LVS passed, and so did the timing, electrical, clock,
crossing and bench checks. The own checks on the r09 database gave
``shift-sim`` 8 of 8 chains, ``check-clocks`` 240 passed, utilization and
TopMetal2 passing, while ``occ-sim-netlist`` and ``fourstate-netlist`` could
not compile the netlist, because ``s_axi_rdata[0]`` had two drivers.

The sign-off figures against release 1.1 (r08) are listed below.

=======================================  ==============  ==============
Figure                                   r08             r09
=======================================  ==============  ==============
cells added, removed, resized, moved     \-              318, 85, 0, 0
nets routed again (``nets_rerouted``)    \-              997 (goal 541)
setup, func and capture, slow (ns)       +0.120          +0.021
hold, func, fast (ns)                    +0.044          +0.081
hold, shift, fast (ns)                   +0.026          +0.024
hold of ``ref_q[13]``, shift, fast (ns)  +0.026          +0.024
clock skew, own check (ns)               0.560           0.552
insertion delay, own check (ns)          2.424           2.429
cfg to core in shift, own check (ns)     0.486           0.506
cell area (um2)                          914,857         919,567
=======================================  ==============  ==============

The worst setup path moved to the operand registers of the NCO
(``run_core`` to ``u_nco.operand_rate[7]``, +0.021 ns, and
``u_sched.issue_select[0]`` to ``u_nco.operand_rate[4]``, +0.035 ns against
+0.244 ns on r08), because the mute logic loads ``run_core`` and the
``issue_select`` nets. The ECO repairs only what misses a limit, and these
paths met it. The reference outputs keep the thinnest hold margin, 24 ps on
``ref_q[13]`` in shift at the fast corner against 26 ps on r08, where the
patch changed only the clock arrivals that the budget counts from.
``runs/r09_worst_paths.txt`` holds the three worst paths of every report.

The ECO's own extraction moved 11,000 of the 53,506 untouched nets by more
than 1 aF, all through coupling to the new routes, and the largest change
was 26.6 fF on the input port net ``res_i[7]`` (125.6 fF before). Its
timing rests on that extraction.

The ECO stage took 46 minutes: synthesis of the copy 1 min, the patch and
its application 1 min and the three repair sessions 4 min on 4 threads,
legalization, global route and the choice of nets 3.5 min on 4 threads,
the detailed route with an antenna round and one rescue round 29 min and
the fill, reports and GDS 7 min on 6 threads.

``runs/r09_eco.png`` shows the r09 layout in the colours of the README's
picture, with every cell that release 1.1 lacks drawn as a black square
(enlarged by 6 um). The new cells sit by the register file, the loop and
the scheduler at the hub, with the filter output gates at the filter.

5 Results of r10
================

r10's patch has no combinational loop, so the patch grew to 393 new cells
with 85 removed, and 989 nets were routed again before the rescue rounds,
which took up 109 kept nets. A sign-off run with ``--only
structure,equiv,gatesim,constrained`` on r10's database after its global
route (the netlist is the final one less fill and antenna diodes) gave
``structure`` 7 of 7, but ``equiv`` found 8 of 6,708 registers different
from the resynthesized netlist (``s_axi_bresp[1]``, ``s_axi_rdata[5:0]``
and ``s_axi_rresp[1]``), and the netlist runs of ``gatesim`` failed in the register
read path (``STATUS lock 3e, expected 3f``, a read of 0x068 answered
``SLVERR``), while the synthesized netlist passed every run.

The cause is the signatures. With uniform random patterns a change that
shows only when the ten-bit read or write address equals ``REF_MUTE``'s
word meets about one pattern in a thousand, so ``s_axi_bresp[1]`` was taken
as unchanged and nets of the read path were matched to routed nets that
differ from them on those rare patterns. Three quarters of the patterns now
hold the sources at 1 with a probability of 1/8, 1/32 or 7/8, which shows
``s_axi_bresp[1]`` as changed, but the read data bits still come out
unevenly. Each match must be proved before it is used, which the script
does not do yet.

6 Not run
=========

A complete sign-off run and the own checks on r10's final database,
``make mute-handoff`` and ``signoff run --release`` were not run, because
the read path of the ECO netlist is known to be wrong. No clean run of
``make mute-signoff`` has been made, so release 1.2 has no released
database. The nets routed again stay above the goal.
