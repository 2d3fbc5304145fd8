..
   ===========================================================================
   integration.rst : notes for placing the regenerator in a chip
   ===========================================================================

===========================
REGEN integration notes
===========================

1 Design
========

The regenerator is delivered as one hard block with an L-shaped outline. It
serves six carrier pairs. Its bounding box is 2,116.80 x 1,512.00 um, and
its southeast quarter (1,058.40 x 756.00 um) is left free for the converter
interface, which the block expects to sit in that notch. The block has one
supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The ports, registers and
timing of the block are given in the specification and the interface
description, and the floorplan and clocks in the implementation plan.

2 Clocks
========

The block needs the clocks listed below.

============  =========  ========================  =====================================
Clock         Frequency  Source                    Relation
============  =========  ========================  =====================================
``clk_core``  120 MHz    chip clock unit           main
``clk_cfg``   60 MHz     chip clock unit           synchronous 2:1 with ``clk_core``,
                                                   rising edges aligned
``clk_smp``   100 MHz    converter interface       asynchronous to the others
``scan_clk``  25 MHz     tester pin                test modes only
============  =========  ========================  =====================================

Paths between ``clk_cfg`` and ``clk_core`` are timed inside the block as
synchronous paths, with the two clocks aligned at the block pins and
``clk_cfg`` at exactly twice the ``clk_core`` period. Any offset between
the two pins that the chip's tree leaves must therefore come out of the
chip's own clock uncertainty. Inside the block each clock must reach its
registers within 0.6 ns of skew and 2.7 ns of insertion delay from the pin,
in every mode. The pre-route estimate on the first six-pair clock tree was
at most 0.332 ns and 2.414 ns, and the routed figures are recorded in
``runs/``. The Liberty views carry the measured insertion delay for
balancing the chip's tree.

3 Resets and start-up
=====================

Each of ``rst_core_n``, ``rst_cfg_n`` and ``rst_smp_n`` may be asserted at
any time and in any order, and must be held for at least the minimum length
of specification section 4.2. A reset also clears logic in the other clocks
(the crossing FIFOs and the command handshake), so all three functional
clocks should run while any reset is asserted. No port accepts a transfer
while the logic behind it is in reset, so a master only has to wait for its
ready signal after a release.

The start-up sequence is as follows.

1. Start the three functional clocks, assert all resets for at least their
   minimum length, and release them in any order.
2. Write ``RATE_NOM``, ``LOOP_GAIN``, ``RES_LATENCY``, ``RING_DELAY``,
   ``LOCK_THRESH`` and ``TIMEOUT`` as far as they differ from their reset
   values.
3. Load both roll-off sets, row by row, through ``COEF_ROW``,
   ``COEF_WDATA0`` to ``COEF_WDATA4`` and ``COEF_CMD``, and select one with
   ``CTRL.ROLLOFF``.
4. Let the decoders deliver symbols and set ``CTRL.RUN``. Each pair starts
   consuming once its ring holds ``RING_DELAY`` symbols.
5. Let the converter interface pull the reference and return residuals.

Clearing ``CTRL.RUN`` stops the fetches but does not flush the crossing
FIFOs. Before the next start, either the converter interface keeps pulling
until ``ref_valid`` stays low, or a reset of ``rst_core_n`` or
``rst_smp_n`` clears both FIFOs.
``RES_LATENCY`` and ``RING_DELAY`` are changed only while ``RUN`` is 0 or
``CTRL.LOOP_HOLD`` is set. A core reset keeps the coefficients, and a
register reset returns every register to its reset value, which clears
``RUN``.

4 Test modes
============

The block has eight scan chains from ``scan_in[n]`` to ``scan_out[n]``,
stitched by location and balanced in length, with a lockup latch at every
change of clock domain. The tester drives the test controls as listed
below. ``scan_clk`` is stopped low around every change of ``scan_mode`` or
``scan_en``, so that no clock multiplexer switches while its inputs
differ. The clk_cfg multiplexer switches on ``scan_mode`` and has no gate
ahead of it, so ``scan_mode`` must also change while ``clk_cfg`` is low or
stopped.

=========  ===========================================================================
Step       Tester action
=========  ===========================================================================
Entry      With every reset inactive, ``scan_clk`` stopped low and ``clk_cfg``
           low, set ``scan_mode``. It stays high in shift and capture, and the
           resets are held inactive throughout.
Shift      Raise ``scan_en``, then clock ``scan_clk`` at up to 25 MHz for the
           chain length and stop it low.
Capture    Set ``scan_cap_core`` or ``scan_cap_smp``, never both in one window,
           lower ``scan_en`` and keep it low for at least the capture window of
           specification section 6.1. The domain's controller gives exactly two
           functional pulses. Raise ``scan_en`` again before the next shift.
Exit       Lower ``scan_en``, then ``scan_mode`` while ``scan_clk`` and
           ``clk_cfg`` are low, and assert every reset, because shift leaves
           arbitrary state in every register.
=========  ===========================================================================

The clk_core and clk_smp domains capture in separate windows, and paths
between them are not timed in capture mode. Paths between the clk_cfg
domain and either fast domain are not timed in capture mode either, so a
capture of the clk_cfg domain (a ``scan_clk`` pulse in the window) should
have a window of its own, or the pattern generator must mask the flip-flops
that those paths reach.

5 Power
=======

The supply pins are the block's vertical TopMetal1 straps. TopMetal2 is not
used inside the block and is free for the chip grid, which connects to the
straps with TopVia2 where it crosses them. The static drop inside the block
is held to 3% of the supply on each rail, measured from the TopMetal1 pins
at the power of the sustained workload. The drop of the chip grid down to
those pins adds to it, so the chip team assigns the block its share of the
chip's budget, and the block's grid is checked against that share.

6 Pins
======

Each interface has its own side of the L, as listed below.

============================  ===============================================
Side                          Ports
============================  ===============================================
west edge                     ``sym_``
north edge, near its centre   ``s_axi_``, ``scan_``, ``clk_core``,
                              ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
notch, horizontal edge        ``res_``
notch, vertical edge          ``ref_``
notch, inner corner           ``clk_smp``, ``rst_smp_n``
============================  ===============================================

Every output is driven by a flip-flop through a buffer, and every input ends
at a flip-flop. The port budgets assume an ``sg13g2_buf_4`` driving each
input and 10 fF on each output, with the external delays listed below for
each clock.

============================  ==========  ================
Ports                         Clock       External delay
============================  ==========  ================
``sym_``                      clk_core    3.75 ns
``res_``, ``ref_``            clk_smp     3.5 ns
``s_axi_``                    clk_cfg     8.3 ns
``scan_``                     scan_clk    16 ns
============================  ==========  ================

7 Hand-off views
================

The views are built from the routed database by ``make handoff``, and each
view that is written from the database comes from an OpenROAD session of its
own with four threads. ``FINAL_ODB``, ``FINAL_GDS``, ``FINAL_V`` and
``CHAINS`` name the database, the layout, the netlist and the chain file
(from the flow's results by default, with ``regen.scandef`` beside the chain
file), and ``HANDOFF`` names the output folder (``build/handoff`` by default).
The target stops if an input or a view is missing or empty, or if a
read-back check fails. It ends by writing ``MANIFEST``, which gives the size
and SHA-256 of every view and of every input, with the input's path. ``make handoff-self-test``
plants a missing database, an empty view, an obstruction in the notch and a
fast Liberty view that is slower than the slow one, and each of them must
stop the target.

The views and the way each is made are listed below. CORNER is ``slow``,
``typ`` or ``fast`` (slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C), and
MODE is ``func``, ``shift`` or ``capture``.

===========  ======================  =====================================================
View         File                    Made by
===========  ======================  =====================================================
GDS          ``regen.gds``           copy of the flow's ``6_final.gds``, with the SRAMs'
                                     own layouts
LEF          ``regen.lef``           ``write_abstract_lef`` with the notch cut out
                                     (section 7.1)
Netlist      ``regen.v``             copy of the flow's ``6_final.v`` (section 7.3)
LVS netlist  ``regen_pg.v``          ``write_verilog -include_pwr_gnd`` without the fill
                                     cells (section 7.3)
SPEF         ``regen_CORNER.spef``   ``extract_parasitics`` with the platform's
                                     ``IHP_rcx_patterns.rules`` (section 7.2)
Liberty      ``regen_CORNER.lib``    ``write_timing_model``, one session for each corner
                                     (section 7.2)
SDC          ``regen_MODE.sdc``      ``write_sdc`` after ``constraints/MODE.sdc`` is read
                                     (section 7.2)
Scan chains  ``regen.chains``,       copies of the stitcher's files in the flow's results
             ``regen.scandef``
===========  ======================  =====================================================

The kit characterizes its SRAMs for the fast corner at -55 C rather than
-40 C, and the fast corner of the block uses those macro models.

7.1 Abstract
------------

``write_abstract_lef`` gives the bounding box as the size of the block
(``SIZE 2116.8 BY 1512``) and obstructs the notch on every layer, as if the
block were a rectangle. The notch (x from 1,058.40 to 2,116.80 um, y from 0
to 756.00 um) is therefore cut out of every obstruction, and an ``OVERLAP``
obstruction of two rectangles describes the L. A placer that reads
``OVERLAP`` keeps other cells out of the L only, so the converter interface
can be placed in the notch. A tool that ignores ``OVERLAP`` takes the whole
bounding box as the block. The remaining obstructions are the block's own
shapes on Metal1 to TopMetal1, without bloat. TopMetal2 has none and is free
for the chip grid.

The pins of the abstract are listed below by edge. A signal pin on a
horizontal edge is on Metal2, and one on a vertical edge is on Metal3.

=======================  ====  =========  ==============================================
Edge                     Pins  Layer      Ports
=======================  ====  =========  ==============================================
west                     17    Metal3     ``sym_``
north                    131   Metal2     ``s_axi_``, ``scan_``, ``clk_core``, ``clk_cfg``,
                                          ``rst_core_n``, ``rst_cfg_n``
notch, horizontal edge   38    Metal2     ``res_``, ``clk_smp``, ``rst_smp_n``
notch, vertical edge     37    Metal3     ``ref_``
vertical straps          2     TopMetal1  ``VDD``, ``VSS``
=======================  ====  =========  ==============================================

The read-back loads the technology LEF and ``regen.lef`` into a new OpenROAD
session with ``read_lef``. It checks that the ``OVERLAP`` rectangles leave
exactly one notch, that no other obstruction reaches into it, that every
signal pin lies on an edge of the L on the layer of that edge, that the
supply pins are on TopMetal1 alone, and that the signal pins are exactly
those of the typical Liberty view.

7.2 Timing views
----------------

Each Liberty view is written in a session that holds only that corner's
Liberty files (the platform's standard cells and the kit's SRAM views) and
that corner's SPEF, because with several corners loaded the fast view takes
the slow corner's delays. The session reads the SPEF before
``constraints/func.sdc``, so that the port budgets are placed against the
extracted tree, and the clocks are propagated. The model gives each clock
pin's insertion delay as its minimum and maximum clock tree path, and
``VDD`` and ``VSS`` are written as pg_pins on a voltage map of the corner's
supply.

``write_timing_model`` would count the driving cell of every input into
each arc, the clock ports' included. The session therefore ignores the
``set_driving_cell`` of ``constraints/environment.tcl``, and the chip's own
drivers apply. On r03 the ``sg13g2_buf_4`` driver would have added about
75 ps to the insertion delay and the clock-to-output delay of ``clk_core``
at the fast corner. The 5% derates of the same file are part of the arcs.

The parasitics follow sign-off. The nominal rules are extracted for every
corner, and their capacitance is scaled by 1.12 for the slow corner (max RC)
and by 0.88 for the fast corner (min RC), with the resistance unchanged.
The SPEF views of r03 were compared once with sign-off's extraction. The
typical one is the same file after the header, and the slow and fast ones
give the same net capacitances within rounding.

The read-back reads each Liberty view with ``read_liberty`` in OpenSTA,
instantiates the block in a small netlist and reports two of its arcs. The
clock-to-output delay must fall from slow to typ to fast. The setup of an
input is its data path less the clock insertion, so it is negative here and
rises towards the fast corner. The views of r03 gave the figures below
(rise and fall, at the smallest load of the tables).

=======  ===================  ===================  =========================
Corner   ``clk_core``         ``clk_core`` to      ``s_axi_wdata[0]`` setup
         insertion, max (ns)  ``sym_ready`` (ns)   to ``clk_cfg`` (ns)
=======  ===================  ===================  =========================
slow     2.147 / 2.342        2.67 / 2.63          -1.47 / -1.41
typ      1.374 / 1.524        1.68 / 1.65          -0.95 / -0.91
fast     0.968 / 1.041        1.12 / 1.11          -0.65 / -0.64
=======  ===================  ===================  =========================

The SDC views are written after each mode's SDC has been read on the
database with the slow Liberty files and SPEF. Each port budget therefore
names, as ``-reference_pin``, the register nearest the mean clock arrival of
the built tree at the slow corner, and at other corners it follows that
register's own latency. The read-back requires such budgets in every mode
(392 in func and capture and 424 in shift for r03). The SDC views keep the
driving cells. Read back once on r03 with the slow SPEF, the func and
capture views gave sign-off's setup slack (-0.217 ns, 15 endpoints), and the
shift view its output hold slack (-0.030 ns).

7.3 Netlists
------------

``regen.v`` is the flow's ``6_final.v``, which is written without
physical-only cells. It contains no fill cells (78,726 in the layout) and no
antenna diodes (1,112 ``sg13g2_antennanp``), keeps the tie cells, and serves
simulation and timing. ``regen_pg.v`` keeps the antenna diodes and the
supply connections and leaves out only the fill cells, which contain no
device, so it can be compared with ``regen.gds`` by LVS.

8 Neighbours
============

The decoders deliver symbols on ``sym_`` with a pair index from 0 to 5. A
symbol for pair index 6 or 7 is accepted and discarded. At two samples per
symbol each pair takes 8.33 Msymbol/s at full egress. Once a pair
consumes, its ring holds about ``RING_DELAY`` symbols, so a decoder may
deliver up to ``RING_DELAY`` symbols late before the pair underruns, and
up to the rest of the ring's 64 symbols early before ``sym_ready`` holds it
back.

The converter interface pulls the reference on ``ref_`` in strict pair
order, at up to one sample per ``clk_smp`` cycle (100 MS/s in all). It
returns one residual on ``res_`` for every sample that it consumed, in the
same pair order and without back-pressure. Residual ``r`` of pair ``p`` must
be presented after the converter has consumed sample ``r + RES_LATENCY`` of
that pair and before it consumes the next one. ``RES_LATENCY`` is therefore
set to the number of that pair's samples consumed between a sample and its
residual, which must be 1 to 15. A residual that arrives at another depth is
matched with the wrong slope sign and steers the loop the wrong way. Residuals
for pair index 6 or 7 are ignored.
