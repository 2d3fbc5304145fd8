..
   ===========================================================================
   r07_clock_balance.rst : shift clock balance, SRAM inputs and ECO route
   ===========================================================================

===================================================
r07 and r08: shift clock balance and SRAM inputs
===================================================

1 Runs
======

Both runs are ``make signoff`` from a fresh clone, with ``build/`` a link
to an empty folder under ``/var/cache``, 6 threads for the flow, 4 for the
ECO sessions and ``-j 6`` for the sign-off run. The RTL is the frozen
``4fed963``.

- r07 started from ``6c835a3``. The SRAM input rule of ``742a194`` was
  pulled into the clone while global routing ran, before the stage's hook
  read it, and ``3ffe161`` (the new hand-off chains) before the sign-off
  run. Its content stamps match those commits.
- r08 started from ``6548b6b``, with the pending list emptied. The ECO
  scripts of ``02433be`` were pulled in before its ECO stage, and
  ``7487097`` before its sign-off run. None of the base stages reads a file
  that changed between those commits, and ``7487097`` changes the ECO only
  past the point where an unchanged database is handed over.

2 Cause
=======

In shift every domain runs on ``scan_clk`` through its controller
multiplexer. The flow delayed ``clk_cfg`` ahead of ``u_mux_cfg``, where
``scan_clk`` does not pass, so on r06 the cfg leaves reached ``scan_clk``
0.45 to 0.6 ns ahead of the core leaves (1.332 to 1.675 ns against 1.772 to
2.286 ns at the slow corner). Hold repair padded the cfg to core paths,
among them the coefficient write data into the SRAMs, and the macros' own
hold time (0.606 ns slow, 0.241 ns fast) pads every SRAM input as well.
``runs/r06_shift_hold_paths.txt`` gives the path from
``u_regs.coef_wdata[15]`` into ``u_coef0`` ``A_DIN[15]`` on the r06
databases. With the hold cells removed in a session on the clock-tree
database, the path misses hold by 0.573 ns at the slow corner and
0.266 ns at the fast one (placement estimates), and on the routed base it
carries two ``sg13g2_dlygate4sd3_1`` cells for +1.112 and +0.433 ns.

On the r06 base, 104 of the 144 coefficient ``A_DIN`` pins were driven by
a hold delay cell, and six were over the macros' 0.595 ns slew limit in the
base variant's own extraction (worst 0.626 ns at ``u_coef0``
``A_DIN[17]``). The pending item's 0.661 ns at ``A_DIN[15]`` was measured
on the ECO variant, whose new detailed route lengthened that net.

3 Fixes
=======

- The clock tree step adds a chain of ``sg13g2_buf_2`` below ``u_mux_cfg``,
  where both clocks pass, until the cfg leaves meet the mean core arrival
  in shift, and then delay cells ahead of the multiplexer's ``clk_cfg``
  input for what remains in func. ``check-clocks`` judges the largest
  distance between a cfg and a core sink under ``scan_clk`` in shift
  against 0.6 ns. On the stored r06 results it fails at 0.954 ns (slow).
- After the last hold repair, at global route, each SRAM input whose driver
  sits more than 60 um away, or whose estimated slew is above 40% of the
  limit, gets its own buffer outside the halo and capture strip.
- Each SRAM is shifted by the part of a track that puts the most signal
  pins on a Metal2 track (section 3.1 of the plan). ``check-floorplan``
  fails on an origin moved by half a track.
- The ECO repairs only what misses a limit and hands the routed database
  over unchanged when nothing does.

4 Base flow
===========

The table below compares the base variants of r06 and r07.

==============================================  ==============  ==============
Figure                                          r06             r07
==============================================  ==============  ==============
cfg leaves in shift, slow corner (ns)           1.332-1.675     1.798-2.210
core leaves in shift, slow corner (ns)          1.772-2.286     1.724-2.212
cfg to core offset in shift, slow / fast (ns)   0.954 / 0.446   0.486 / 0.236
hold cells after the tree                       620             426
hold cells after global route                   17              55
hold cells on SRAM inputs at global route       134             86
SRAM input buffers                              none            228
global route overflow                           0               0
detailed route violations                       0               0
base flow time                                  87 min          85 min
==============================================  ==============  ==============

The r06 cfg-to-core offset comes from the clock check's stored results of
r06's ECO variant. The base variant's sign-off figures compare as follows
(r06 base: ``--only slack,electrical,clocks``, r07: the complete run).

==============================================  ===================  ===================
Class                                           r06 base             r07 base
==============================================  ===================  ===================
setup, worst of every mode, slow corner         +0.027 ns            +0.120 ns
hold, worst of every mode and corner            +0.029 ns            +0.026 ns
SRAM input pins over 0.595 ns                   21 (worst 0.687 ns)  0 (worst 0.200 ns)
worst skew in a domain (own check)              0.570 ns             0.560 ns
largest insertion delay (own check)             2.514 ns             2.424 ns
==============================================  ===================  ===================

The worst hold is an output budget in shift at the fast corner
(``u_slope.ref_q[13]`` to ``ref_q[13]``, +0.026 ns), and the worst func
hold is the ring's read address at the fast corner (+0.044 ns).

5 Sign-off of r07
=================

The ECO's three sessions found nothing over a limit (setup +0.120 ns,
hold +0.008 ns in shift at the fast corner in the ECO's own extraction),
so the routed base database was handed over unchanged. The sign-off run
ended as follows.

.. code-block:: text

    FAIL  electrical   28 of 29 items passed, 319 s
            fail pending/slew/*/slow_1p08V_125C: nothing fails under the
            pending row regen:electrical:slew/*/slow_1p08V_125C: remove the row
    SIGNOFF FAIL regen (not signed off): 29 passed; failed: electrical;
            not applicable: frozen, levels, faults, record

Every other check passed, and so did every own check (``check-clocks``
240 passed). The only failure is the stale pending row, which was removed
for r08.

6 Sign-off of r08
=================

r08 rebuilt the database of r07. Its final DEF, less the date line, and its
netlist are identical to r07's. Its ECO again found nothing over a limit
and handed the base database over, and the ECO's report shows every slack
as the repair sessions read it on the base:

.. code-block:: text

    ECO on 6_final.odb: no change, the routed database is handed over unchanged

    mode     corner  setup_ns   hold_ns   slew    cap fanout
    func     slow      0.120     0.195      0      0      5
    func     fast      2.879     0.044      0      0      5
    capture  slow      0.120     0.195      0      0      5
    capture  fast      2.879     0.044      0      0      5
    shift    slow     16.886     0.090      0      0      5
    shift    fast     18.172     0.008      0      0      5

The sign-off run ended in SIGNOFF PASS (``runs/r08_signoff.txt``, figures
in ``runs/signoff.csv``, worst paths in ``runs/r08_worst_paths.txt``):

.. code-block:: text

    PASS  electrical   28 of 28 items passed, 307 s
    PASS  slack        51 of 51 items passed, 336 s
    PASS  drc          3 of 3 items passed, 2156 s
    SIGNOFF PASS regen: 30 passed; not applicable: frozen, levels, faults, record

Every own check in ``make own-checks`` passed, as listed below.

=====================  ====================================================
Check                  r08
=====================  ====================================================
``occ-sim-rtl``        252 passed
``occ-sim-netlist``    252 passed
``shift-sim``          8 of 8 chains
``fourstate-rtl``      32 passed
``fourstate-netlist``  32 passed
``check-clocks``       240 passed, skew at most 0.560 ns, insertion at most
                       2.424 ns, cfg to core in shift 0.486 ns (slow)
``check-utilization``  51.89% of the L core at the floorplan
``check-topmetal2``    no TopMetal2 shape
=====================  ====================================================

``check-placed`` on r08's placed database gave a placed setup slack of
+0.089 ns (47 passed). The ECO's fanout column counts the antenna diodes,
which sign-off leaves out. The scan chains were stitched again on the new
placement, so ``handoff/`` holds the new chain description, and the
sign-off command's ``rebuilt`` check passed on it.

7 Release check and hand-off
============================

``signoff run --release`` on r08's database, from the clean clone at
``7487097``, ended in SIGNOFF PASS (``runs/r08_release.txt``):

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS regen: 31 passed; not applicable: frozen, levels, faults

``make handoff`` on the same database read every view back within its
limits (``runs/r08_handoff.txt``). The Liberty views differ from flat
timing by at most 1.2 ps (limit 20 ps), the SDC views give the database's
own slow-corner setup and hold slack in every mode (0.0 ps apart), and the
chains, ``regen.scandef`` and ``regen.scan`` equal ``handoff/``. The same
two runs on r07's database gave the same verdict and the same read-back
summary, and the LEF and netlists of the two runs have the same checksums.

8 ECO stage on a real change (r07d)
===================================

``make eco-demo`` ran on r07's routed base database with the setup trigger
at 1.0 ns, so the func and capture sessions repaired setup to their 0.30 ns
margin. The first trial stopped in the repair session with a crash in the
global router's net callback at the first resize (signal 11 in
``addDirtyNet``), and the repair now runs inside an incremental global
route. The second trial routed incrementally but stopped on wires that the
router had written itself:

.. code-block:: text

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(43.68, 261.24)
    end=(44.16, 303.66), layer Metal2 on net net2522

All 16 such errors were on untouched nets at SRAM pins. The repair sessions
extract the layout, and the extraction rewrites every wire in an ordered
form. The same net routed without error from the unextracted database (a
trial session that resized one buffer, removed the guides of every other
net and routed in detail, 0 violations). The ECO therefore gives each kept
net its wire back from the routed database before the route. The third
trial left two shorts on Metal2 between a rerouted net and a kept wire
over a resized cell, so nets whose wires cross a new, resized or moved
cell below Metal4 are routed again as well. The fourth trial completed,
as follows.

==================================================  ==================
Figure                                              r07d
==================================================  ==================
new or resized cells                                6
changed nets                                        11
kept nets crossing a changed cell, routed again     49
nets routed again in detail                         60 of 54,132
detailed route, 6 threads                           6 minutes, 0
                                                    violations
untouched nets with identical wires                 54,072 of 54,072
untouched nets whose capacitance moved by > 1 aF    1,892
largest capacitance change on an untouched net      19.8 fF (net9259,
                                                    70.0 fF before)
func setup, slow corner, before and after           +0.120 / +0.256 ns
hold, worst of every mode and corner, after         +0.008 ns (shift,
                                                    fast)
==================================================  ==================

The wires were compared in an OpenROAD session, opcode by opcode, leaving
out the non-default rule markers that the route rewrote on 65 kept clock
nets. The capacitance of untouched nets moves through coupling to the 60
rerouted nets, which the extraction counts in each net's total. The ECO's
slack comes from its own extraction, and sign-off was not run on r07d. A
metal-only change would also need spare cells, and the block carries none.

9 Not run and open
==================

- The shift balance changes where a delay sits in the clock tree, not the
  plan's clock structure, and no new plan review was held for it.
- Hold is the thinnest margin: +0.026 ns at the fast corner in shift on the
  ``ref_q`` output budget, and +0.044 ns on the ring's read address in func.
- No origin puts every SRAM pin on a Metal2 track, so the track shift is a
  best phase, and the ECO restores the routed wires rather than relying on
  the pins.
- Sign-off was not run on the ECO demonstration r07d.
