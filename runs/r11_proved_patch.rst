..
   ===========================================================================
   r11_proved_patch.rst : reference mute ECO with a proved patch
   ===========================================================================

=====================================================
r11: reference mute as a functional ECO, patch proved
=====================================================

1 Runs
======

r10 showed that the signatures of ``flow/eco_patch.py`` took changed
functions in the register read path as unchanged. From ``9a3c1d4`` the
script proves each patch against the resynthesized netlist before it is
used (plan section 9). Two runs used it.

- r11 is a clean run of ``make mute-signoff``, then ``make mute-handoff``
  and ``signoff run --release``, started at ``9a3c1d4`` in a fresh clone
  with an empty build folder. It stopped in the ECO's detailed route.
- r11t is the ECO of the same patch in the working checkout, on r08's
  final database. Its patch and repair sessions ran the scripts of
  ``9a3c1d4`` and its route those of ``9d1e7d1``. Sign-off checks ran on
  its databases one group at a time.

Both ran with 4 threads for the patch and repair sessions and 6 for the
detailed route and the finish.

2 Release 1.1 rebuilt
=====================

r11 rebuilt release 1.1 from the RTL in 85 minutes (10:02 to 11:27). Its
final DEF and netlist are identical to r08's (MD5 ``806e31dd`` and
``980ce5e4``), so the ECO started from release 1.1's database in both runs,
and r11's patch script wrote the same edits as r11t's, byte for byte.

3 The proof
===========

The first round's patch came from the signatures alone, as on r10. ABC
compared 15,612 points over 7,031 sources and found 39 of them different.

- 13 registers had been taken as copies of others with equal signatures,
  but their next states differ: ``u_regs.flags_clear`` (11 bits, the
  clear-on-write pulses of ``FLAGS``, which decode different bits of one
  write), ``u_filter.product_q[125]`` against ``[124]`` and
  ``u_loop.error2[17]`` against ``[16]`` (a sign and the bit below it,
  apart only on overflow). Each shows on both sides, so 26 points.
- ``u_regs.ref_mute[5:0]``, ``s_axi_bresp[1]`` and ``s_axi_rdata[5:0]``
  differed, because their copies used routed nets that agree with the
  new ones on every pattern but not on a write or read of ``REF_MUTE``.

The 39 counterexamples joined the patterns, no register was taken as a
copy any more, and the second round left 12 points different (the same
registers, now through other look-alikes). Their counterexamples and the
assignments one input away from each gave 288 patterns, and the third
round's patch was proved, 3 rounds and 327 counterexamples in all, about
2 minutes. No point was left undecided.

The proved patch against r09's is listed below.

==========================================  ==========  ==========
Figure                                      r09         r11, r11t
==========================================  ==========  ==========
changed registers                           38          41
new registers (scan flip-flops)             48          48
registers taken as copies of another        50          0
gates copied from the new netlist           240         434
of them by resubstitution                   54          66
inverters added                             \-          20
routed cells removed                        85          225
buffers for fanout over 8                   11          21
new cells                                   318         502
changed nets                                571         952
kept nets crossing a new cell               280         380
nets routed again in detail                 851         1,332
==========================================  ==========  ==========

The changed registers are r09's 38 with ``s_axi_rdata[5:4]`` and
``s_axi_bresp[1]``. The read path of the register file is copied whole
where r09 patched four bits with one gate each, which accounts for most
of the growth, and the routed gates of the old read path are removed.

4 Route
=======

r11 and r11t routed the same database the same way up to the rescue
rounds. The detailed route ended with 0 violations after its antenna
round. The first rescue round routed again 38 kept nets that the router
had taken up. In the session of the route (r11, and r11t's first attempt)
it ended at 6 Metal2 violations (5 shorts, 1 spacing) after 20
iterations, and the second round, on the 22 nets of those violations,
stopped with signal 11 in its third iteration. r11 stopped there at the
same point as r11t's first attempt, so the crash repeats. Each rescue
round now runs in a session of its own (``9d1e7d1``), and a round that
stops is repeated once with 4 threads. With that, r11t's first round ended
at 27 violations, the second round routed 32 nets again and ended at 0,
and the third found nothing to do, 69 kept nets routed again in all. The
route took 96 minutes on 6 threads (42 for the route and its antenna
round, 39 and 14 for the two rescue rounds), the fill, reports and GDS 7.

5 Results of r11t
=================

Sign-off's ``structure``, ``equiv`` and ``gatesim`` ran on r11t's database
after its global route, whose netlist is the final one less fill and
antenna diodes (``--only structure,equiv,gatesim``). All three passed:
``structure`` 7 of 7, ``equiv`` 6 of 6 (compared with ``scan_en`` at 0)
and ``gatesim`` 24 of 24 runs on the netlists. This closes r10's fault in
the register read path.

``signoff run signoff/regen_mute.toml --only frozen,slack,goals`` on
r11t's final database passed ``frozen`` (no routed cell moved, the 225
removed cells excepted) and failed ``slack`` and ``goals``. Its slack per
mode and corner is listed below against release 1.1's database (r08),
read by ``--only slack`` on that database in the same session.

================  ==========  ==========  ==========  ==========
Mode, corner      Setup r08   Setup r11t  Hold r08    Hold r11t
================  ==========  ==========  ==========  ==========
func, slow            +0.120      -1.992      +0.195      +0.314
func, typ             +2.043      +2.037      +0.096      +0.177
func, fast            +2.882      +2.878      +0.044      +0.095
capture, slow         +0.120      -1.992      +0.195      +0.314
capture, typ          +2.043      +2.037      +0.096      +0.177
capture, fast         +2.882      +2.878      +0.044      +0.100
shift, slow          +16.983     +16.967      +0.178      +0.165
shift, typ           +17.858     +17.843      +0.084      +0.074
shift, fast          +18.172     +18.162      +0.026      +0.020
================  ==========  ==========  ==========  ==========

Setup fails at ``u_loop.mute_count`` (5 endpoints, -1.992 ns at
``mute_count[14]``). The path runs from the residual FIFO's read pointer
through the routed pair decode into nine new cells of the patch, each of
drive strength 1 on wires of 27 to 50 fF (``eco_mute_cell_109`` takes
0.64 ns, ``eco_mute_cell_110`` 0.75 ns). The repair sessions read +0.115
ns and left these paths alone, because the new nets had no wire yet and
``read_spef`` of the extracted layout gave them no wire capacitance, where
the placement estimate gave 30 fF. From ``5e844b5`` the nets without a
wire take their placement estimate into the extracted file. On r11t's
patch the func session then reads -1.744 ns before repair and +0.298 ns
after it (estimate), which was not routed. Hold on the reference outputs
stays the thinnest margin: ``ref_q[13]`` in shift at the fast corner has
+0.020 ns in sign-off, against +0.026 ns on r08 and +0.024 ns on r09.
No cell of the patch lies on that path. The output budget counts from the
mean clock arrival at the registers, which the new clock sinks move, and
the change was not traced further. The ECO's own extraction read +0.002 ns
there. ``runs/r11t_worst_paths.txt`` holds both paths.

``runs/r11t_eco.png`` shows r11t's layout in the colours of the README's
picture, with every cell that release 1.1 lacks drawn as a black square
(enlarged by 6 um). Besides r09's places by the register file, the loop
and the scheduler, the copied read path sits in the register file's
region under the north pins.

The largest capacitance change on an untouched net was 21.5 fF on
``coef_rdata[21]`` (107.7 fF before), from coupling to the new routes,
among 13,689 of 53,096 untouched nets that changed by more than 1 aF.

The ECO routed 1,332 nets again in detail, 952 changed nets and 380 kept
nets that cross a new cell, and the rescue rounds 69 more. Sign-off's
``nets_rerouted`` is 2,105, and its count of cells added is 529 (the 502 of the patch and the repair's
buffers). The goal is 541. A patch of this size cannot meet it: the 502 new
cells bring about 500 new nets, 271 routed nets take new loads, and the 225 removed cells
change the nets that fed them. Meeting the goal would need a patch of
about half the size, so the item stays open with its cause.

6 The repair with estimated nets (r12p)
=======================================

r12p repeated r11t's patch and repair sessions and its placement, with
the scripts of ``a9cb0db``, as far as the global route. The func session
read -1.744 ns of setup before repair and +0.298 ns after it, and capture
read -0.281 ns and +0.309 ns, all on the placement estimate of the new
nets. Capture first stopped (``ODB-0372``, an attempt to disconnect a pin
of a net held for func), because the func paths were held for the whole
session. They are now free during setup repair and held for hold repair
only. Shift needed no repair (hold +0.014 ns at the fast corner on the
estimate). The placement then counted 555 new or resized cells and 987
changed nets, and 425 kept nets crossing a new cell, 1,412 nets to route
again in detail. The design was not routed, so these figures are
not sign-off's.

7 Not run
=========

r11 produced no final database, so its sign-off run failed on missing
files, and ``make mute-handoff`` and the release run had nothing to read.
On r11t, the complete sign-off run, the own checks (``shift-sim``,
``check-clocks``, ``occ-sim-netlist``, ``fourstate-netlist``, utilization
and TopMetal2), DRC and LVS, power and drop were not run. r12p was not
routed. Release 1.2 has no clean run
that reached sign-off.
