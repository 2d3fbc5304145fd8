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
interface, which the block expects to sit in that notch (section 8.2). The
block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The ports,
registers and timing of the block are given in the specification and the
interface description, and the floorplan and clocks in the implementation
plan.

The layout figures below are from runs r05, r07 and r08 (release 1.1),
and releases 2.0 and 2.2 keep the same pins, supply straps and clock
structure (runs r16 and r19, ``runs/r16_release20.rst`` and
``runs/r19_release22.rst``). The figures were measured either
on the flow's final database (the base variant) or on the ECO stage's
output (the ECO variant, which the sign-off configuration reads, and which
equals the base variant in r07 and r08). Each figure names its run. The
pins and supply straps are the same in every run, and from r07 on the SRAMs
sit up to 0.295 um further east (their Metal2 track shift).

2 Clocks
========

2.1 Arrival at the pins
-----------------------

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
``clk_cfg`` at exactly twice the ``clk_core`` period (16.666 ns in the
constraints). Any offset between the two pins that the chip's tree leaves
must therefore come out of the chip's own clock uncertainty. The block
itself allows 0.25 ns of setup uncertainty on ``clk_core``, 0.30 ns on
``clk_smp``, 0.50 ns on ``clk_cfg`` and 1.20 ns on ``scan_clk``, and 0.05 ns
of hold uncertainty on each. ``clk_smp`` meets the other clocks only
through the crossing FIFOs and synchronizers, so its phase is free.

2.2 Insertion delay
-------------------

Inside the block each clock must reach its registers within 0.6 ns of skew
and 2.7 ns of insertion delay from the pin, in every mode. The measured
delays are listed below as the earliest and the latest arrival from the
block pin in ns, from the project's clock check (``make check-clocks``)
with the flow's extraction, on the final database of run r08 (the routed
base database, which the ECO handed over unchanged, ``make signoff`` from a
clean checkout).

=======  ============  ==============  ===========  ===========  ===========
Domain   Clock         Modes           Slow         Fast         Worst skew
=======  ============  ==============  ===========  ===========  ===========
core     ``clk_core``  func, capture   1.864-2.424  0.842-1.112  0.560
cfg      ``clk_cfg``   func            1.947-2.375  0.840-1.037  0.428
smp      ``clk_smp``   func, capture   1.348-1.823  0.589-0.818  0.474
core     ``scan_clk``  shift           1.724-2.212  0.776-1.034  0.488
cfg      ``scan_clk``  shift, capture  1.798-2.210  0.798-0.992  0.411
smp      ``scan_clk``  shift           1.405-1.757  0.626-0.807  0.353
=======  ============  ==============  ===========  ===========  ===========

Every row meets both limits. The latest ``clk_core`` sink is the
controller's sequencer (``u_occ_core.seq_shift_q``), whose branch is
balanced to the leaves. In shift the cfg and core sinks lie within
0.486 ns of each other at the slow corner (0.236 ns at the fast one). The
Liberty views carry the insertion delay of each clock pin for balancing the
chip's tree (section 7.2).

3 Resets and start-up
=====================

The resets are listed below. Each is synchronized into every clock that it
reaches, and the minimum lengths are derived in specification section 4.2.

==============  ================================================  =========
Reset           Clears                                            Minimum
==============  ================================================  =========
``rst_core_n``  core domain, both crossing FIFOs, the command     100 ns
                handshake
``rst_cfg_n``   registers, AXI slave, the command handshake,      100 ns
                and through ``CTRL.RUN`` both crossing FIFOs
``rst_smp_n``   sign history, both crossing FIFOs                 100 ns
==============  ================================================  =========

The resets may be asserted at any time and released in any order. Both the
assertion and the release of a reset are taken at the edges of the clocks
that it reaches, through two synchronizer stages, so a reset acts only while
those clocks run. All three functional clocks must therefore run for the
whole length of any reset. No port accepts a transfer while the logic behind
it is in reset, so a master only has to wait for its ready signal after a
release.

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

Clearing ``CTRL.RUN`` stops the fetches and empties both crossing FIFOs,
so the next start needs no drain by the converter interface (from release
2.1). ``RUN`` must stay 0 for at least three clk_cfg cycles before it is set
again. ``RES_LATENCY`` is changed only while ``RUN`` is 0, and
``RING_DELAY`` only while ``RUN`` is 0 or ``CTRL.LOOP_HOLD`` is set. A core reset
keeps the coefficients, and a register reset returns every register to its
reset value, which clears ``RUN``.

4 Test modes
============

The block has eight scan chains from ``scan_in[n]`` to ``scan_out[n]``,
stitched by location and balanced in length, with a lockup latch at every
change of clock domain. ``clk_core`` and ``clk_smp`` each pass through a
clock controller, which synchronizes ``scan_en`` with its own functional
clock and gives exactly two pulses of that clock in a capture window whose
enable is set. Both functional clocks must therefore run at their own
frequency throughout test mode. ``clk_cfg`` passes through a multiplexer
only, and its domain runs on ``scan_clk`` in shift and capture.

The tester drives the test controls in the steps listed below.
``scan_clk`` is stopped low around every change of ``scan_mode``,
``scan_en`` or a capture enable, so that no clock multiplexer switches
while its inputs differ. The clk_cfg multiplexer switches on ``scan_mode``
and has no gate ahead of it, so ``scan_mode`` must also change while
``clk_cfg`` is low or stopped.

=========  ===========================================================================
Step       Tester action
=========  ===========================================================================
Entry      With every reset asserted, ``scan_clk`` stopped low and ``clk_cfg``
           low, set ``scan_mode``. Then release the resets, which stay inactive
           through shift and capture.
Shift      Raise ``scan_en``, then clock ``scan_clk`` at up to 25 MHz for the
           chain length and stop it low.
Capture    Set ``scan_cap_core`` or ``scan_cap_smp``, never both in one window,
           lower ``scan_en`` and keep it low for at least the capture window of
           specification section 6.1 (80 ns). The selected controller gives two
           functional pulses one period apart, the first launching and the
           second capturing. ``scan_clk`` stays stopped in the window, and
           ``scan_en`` is raised again before the next shift.
Exit       With ``scan_en`` low and ``scan_clk`` stopped, assert every reset,
           lower ``scan_mode`` while ``clk_cfg`` is low, and hold the resets
           for their minimum length with the functional clocks running,
           because shift leaves arbitrary state in every register.
=========  ===========================================================================

The clk_core and clk_smp domains capture in separate windows, and paths
between them are not timed in capture mode. Paths between the clk_cfg
domain and either fast domain are not timed in capture mode either, so a
capture of the clk_cfg domain (a ``scan_clk`` pulse with ``scan_en`` low and
neither capture enable set) needs a window of its own, or the pattern
generator must mask the flip-flops that those paths reach.

In ``scan_mode`` each reset bypasses its synchronizer. Lowering
``scan_mode`` hands every reset back to its synchronizer, whose stages
still hold the inactive value from shift, so a domain can leave reset for
up to two edges of its clock before the asserted reset reaches it again.
The reset length after exit therefore counts from the moment the functional
clocks run.

5 Power
=======

5.1 Supply pins
---------------

The supply pins are the block's vertical TopMetal1 straps, 4.0 um wide. A
``VSS`` strap and a ``VDD`` strap 4.0 um apart form a group, and the groups
repeat every 75.6 um. Their positions were read from the ECO
variant of r05 and are listed below.

=======  ======  ===========================  ======================================
Rail     Straps  x of the straps (um)         y extent (um)
=======  ======  ===========================  ======================================
``VSS``  14      23.08 + 75.6 k, k = 0 to 13  11.12 to 1,500.88, full height
``VSS``  14      1,081.48 + 75.6 k            757.64 to 1,500.88, above the notch
``VDD``  14      31.08 + 75.6 k, k = 0 to 13  11.12 to 1,500.88, full height
``VDD``  14      1,089.48 + 75.6 k            757.64 to 1,500.88, above the notch
=======  ======  ===========================  ======================================

The x values give the left edge of each strap. Four ``VSS`` straps start at
y = 10.71 um and three end at 1,501.29 um. No strap enters the notch.
Inside the block the Metal1 rails and the Metal5 straps over the SRAMs rise
to these straps, and the block uses no TopMetal2.

5.2 Chip grid
-------------

The chip's TopMetal2 grid runs across the straps and connects to each strap
of its own rail with TopVia2 where it crosses it. With the kit's TopVia2
(0.9 um square, 1.06 um apart, 0.5 um of TopMetal1 enclosure) a 4.0 um strap
takes two vias side by side at each crossing. A horizontal TopMetal2 line
over the southwest quadrant crosses the 14 western straps of its rail, and
one above y = 757.64 um crosses all 28.

TopMetal2 is empty over the whole block (``check-topmetal2`` found no shape
on the base variant of r05, in ``runs/r05_own_checks.txt``, and none on the
ECO variant in a run for this note). The chip's lines must keep the kit's
wide-line rule TM2.bR: two TopMetal2 lines that run side by side for more
than 50 um, one of them wider than 5 um, must be at least 5 um apart. A
``VDD`` and ``VSS`` pair of wide TopMetal2 lines across the block therefore
needs 5 um between them. Because the block contributes no TopMetal2, the
chip's grid and fill must also bring the block's area to the kit's minimum
TopMetal2 density (TM2.c, 25%).

5.3 Static drop
---------------

The static drop inside the block is limited to 3% of the supply on each rail
(36 mV at 1.2 V), measured from the TopMetal1 straps at the power of the
sustained workload. Inside a chip the drop of the chip grid down to the
straps adds to the block's own, so the two levels share the 3%. The block's
share and what remains for the chip are listed below.

======  ======================  ======================  ====================  ====================
Rail    Block, sign-off ``ir``  Block, flow's report    Left for the chip     Left for the chip
        (r08)                   (r05 base)              (sign-off figure)     (flow's figure)
======  ======================  ======================  ====================  ====================
VDD     0.78 mV (0.065%)        7.3 mV (0.61%)          35.2 mV (2.93%)       28.7 mV (2.39%)
VSS     0.83 mV (0.069%)        2.2 mV (0.19%)          35.2 mV (2.93%)       33.8 mV (2.82%)
======  ======================  ======================  ====================  ====================

The sign-off figure was taken with ideal supplies at the 28 straps of each
rail and 75.3 mW of power on the bench's workload (``ir`` in the sign-off
run of r08, figures in ``runs/r07_clock_balance.rst``). The
flow's own report read larger drops on the base variant, and the difference
between the two analyses has not been traced. The block's figure assumes
every strap of a rail at one voltage, so the chip's drop must be taken at
the worst strap.

6 Pins
======

6.1 Pin map
-----------

Each interface has its own edge of the L. Every signal pin is a 0.20 x 1.00
um rectangle reaching 1.00 um into the block from its edge, on Metal2 along
a horizontal edge and on Metal3 along a vertical one. The pins are placed by
``flow/pins.tcl`` and locked. The north pins span y = 1,511.00 to 1,512.00
um, the pins on the notch's top edge y = 756.00 to 757.00 um, those on its
west side x = 1,057.40 to 1,058.40 um, and the west pins x = 0 to 1.00 um.
The centres below were read from the ECO variant of r05, as x along a
horizontal edge and as y along a vertical one, with the ports in the order
of increasing coordinate.

===========  =======  ============================================  =================  ======
Edge         Layer    Ports, in order                               Centres (um)       Pitch
===========  =======  ============================================  =================  ======
north        Metal2   ``scan_out[7]`` to ``[0]``,                   775.20 to 871.20   4.80
                      ``scan_mode``, ``scan_in[7]`` to ``[0]``,
                      ``scan_en``, ``scan_clk``,
                      ``scan_cap_smp``, ``scan_cap_core``
north        Metal2   ``s_axi_rdata[20]`` to ``[0]``,               894.24 to          2.88
                      ``bvalid``, ``bresp[1:0]``, ``bready``,       1,044.00
                      ``awvalid``, ``awready``,
                      ``awaddr[11]`` to ``[0]``, ``arvalid``,
                      ``arready``, ``araddr[11]`` to ``[0]``
north        Metal2   ``rst_cfg_n``, ``clk_cfg``, ``clk_core``,     1,051.20 to        4.80
                      ``rst_core_n``                                1,065.60
north        Metal2   ``s_axi_rdata[21]`` to ``[31]``,              1,072.80 to        2.88
                      ``rready``, ``rresp[0:1]``, ``rvalid``,       1,222.56
                      ``wdata[0]`` to ``[31]``, ``wready``,
                      ``wstrb[0]`` to ``[3]``, ``wvalid``
notch top    Metal2   ``clk_smp``, ``rst_smp_n``                    1,072.80 and       9.60
                                                                    1,082.40
notch top    Metal2   ``res_i[0]`` to ``[15]``,                     1,101.60 to        4.80
                      ``res_pair[0:2]``, ``res_q[0]`` to            1,269.60
                      ``[15]``, ``res_valid``
notch side   Metal3   ``ref_valid``, ``ref_ready``,                 564.90 to 716.10   4.20
                      ``ref_q[15]`` to ``[0]``,
                      ``ref_pair[2:0]``, ``ref_i[15]`` to
                      ``[0]``
west         Metal3   ``sym_i[0]`` to ``[5]``,                      320.04 to 387.24   4.20
                      ``sym_pair[0:2]``, ``sym_q[0]`` to
                      ``[5]``, ``sym_ready``, ``sym_valid``
===========  =======  ============================================  =================  ======

Within a row the ``s_axi_`` prefix is written once. The north edge holds
131 pins, the notch top 38, the notch side 37 and the west edge 17, which
are the 223 signal ports.

6.2 Port budgets
----------------

Every output is driven by a flip-flop through a buffer, and every input ends
at a flip-flop. The budgets of the sign-off constraints are listed below.
Each external delay counts from the mean arrival of the block's own tree of
that clock, which each mode's SDC names as the register nearest it, and the
inputs are driven by ``sg13g2_buf_4`` and the outputs loaded with 10 fF. The
time left inside the block is derived in implementation plan section 6.2.

==========================================  ============  ==============  ==============  ==============
Ports                                       Clock         Modes           Input max/min   Output max/min
==========================================  ============  ==============  ==============  ==============
``sym_``                                    ``clk_core``  func, capture   3.75 / 0 ns     3.75 / 0 ns
``res_``, ``ref_``                          ``clk_smp``   func, capture   3.5 / 0 ns      3.5 / 0 ns
``s_axi_``                                  ``clk_cfg``   func            8.3 / 0 ns      8.3 / 0 ns
``s_axi_``                                  ``scan_clk``  capture         8.3 / 0 ns      8.3 / 0 ns
``scan_in``, ``scan_out``                   ``scan_clk``  shift           16.0 / 0 ns     16.0 / 0 ns
``sym_``, ``res_``, ``ref_``, ``s_axi_``    ``scan_clk``  shift           16.0 / 0 ns     16.0 / 0 ns
==========================================  ============  ==============  ==============  ==============

No other port has a budget against a clock. ``scan_in`` and ``scan_out``
are bounded to 8.0 ns outside shift. The resets are
asynchronous and are bounded to 8.0 ns from the pin to the first stage of
each synchronizer, which keeps the spread between the domains small.
``scan_mode``, ``scan_en`` and the capture enables are held constant in
each sign-off mode.

Because the reference register follows the tree, a change of the tree moves
every budget of that clock. On r05 the mean ``clk_core`` arrival at the
slow corner was 2.297 ns on the base variant and 2.613 ns on the ECO
variant (``runs/r05_frozen_rtl.rst``), so the ``sym_`` budgets of the two
variants differ by 0.316 ns.

7 Hand-off views
================

The views are built from the routed database by ``make handoff``, and each
view that is written from the database comes from an OpenROAD session of its
own with four threads. ``FINAL_ODB``, ``FINAL_GDS`` and ``CHAINS`` name the
database, the layout and the chain file (from the flow's results by default,
with ``regen.scandef`` beside the chain file), and ``HANDOFF`` names the
output folder (``build/handoff`` by default). Each view is read back by a
check of its own, except the GDS, whose closing record alone is checked.
The target stops if an input or a view is missing or
empty, or if a read-back check fails. It ends by writing ``MANIFEST``, which
gives the size and SHA-256 of every view and of every input, with the
input's path, and ``record.txt``, which holds the read-back summary and the
manifest for ``runs/``. ``make handoff-self-test`` plants a missing
database, an empty view, an obstruction in the notch, a fast Liberty view
that is slower than the slow one, a Liberty arc that is missing, 30 ps off
or unreadable, an SDC view that sources a file, a slack 2 ps off and two
swapped chain positions, and each of them must stop the target.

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
Netlist      ``regen.v``             ``write_verilog`` without the fill cells
                                     (section 7.3)
LVS netlist  ``regen_pg.v``          ``write_verilog -include_pwr_gnd`` without the fill
                                     cells (section 7.3)
SPEF         ``regen_CORNER.spef``   ``extract_parasitics`` with the platform's
                                     ``IHP_rcx_patterns.rules`` (section 7.2)
Liberty      ``regen_CORNER.lib``    ``write_timing_model`` on the func SDC view without
                                     drivers, one session for each corner (section 7.2)
SDC          ``regen_MODE.sdc``      ``write_sdc`` after ``constraints/MODE.sdc`` is read,
                                     and for a change its ``eco/CHANGE/MODE.sdc``
                                     (section 7.2)
Scan chains  ``regen.chains``,       copies of the stitcher's files in the flow's results
             ``regen.scandef``       (section 7.4)
Scan test    ``regen.scan``          chains traced in the database, with the test
                                     protocol (section 7.4)
Spare cells  ``regen.spares``        ``scripts/spare_list.tcl``, every ``spare_`` cell with
                                     master, origin, orientation, region, use (free, tie
                                     or the net that it drives) and, when used, its
                                     distance from the gate that it stands for, then the
                                     spares outside their fence and the free spares of
                                     each region, read back against the database
Mask layers  ``regen.masks``         ``scripts/mask_compare.py``, for a change only: each
                                     layer of its GDS against the start's, changed or the
                                     same, failing a metal-only change on any other layer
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
the slow corner's delays. The session reads ``regen_func.sdc`` without its
``set_driving_cell`` lines, and the clocks are propagated. A driving cell
would be counted into every arc, the clock ports' included (about 75 ps of
``sg13g2_buf_4`` on the insertion and clock-to-output delay of ``clk_core``
at the fast corner on r03), and the chip's own drivers apply instead. The
model gives each clock pin's insertion delay as its minimum and maximum
clock tree path, and ``VDD`` and ``VSS`` are written as pg_pins on a voltage
map of the corner's supply.

``write_timing_model`` sets the SDC's port budgets, output loads and timing
derates aside. The arcs are therefore the corner's delays without the 5%
derates of ``constraints/environment.tcl``, and the chip's own derates must
cover the block as well. Each output pin's capacitance in the model is the
load of the port net inside the block, which a timer adds to the load on
the pin.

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

Each Liberty view is compared with flat timing at its corner by
``scripts/handoff_compare.py``. The flat session reads the corner's Liberty
files, ``regen.v`` and the corner's SPEF view into OpenSTA, sources
``constraints/func.sdc`` without its port budgets and drivers, and
propagates the clocks. For every input and clock it takes the latest data
arrival less the capture clock's latency, plus the setup time, and the
earliest one for hold, and for every output the latest arrival from each
clock edge. The script reads every line of the model, reads the output
tables at the SDC's load plus the pin's capacitance, and fails on a missing
arc, an unparsed line or a difference of more than 20 ps. Interpolation in
the tables leaves a few ps, while a driver counted into the clocks or a
second corner in the session moves arcs by 75 ps or more, and 20 ps is less
than half of the 50 ps hold uncertainty. The views of r08
(``runs/r08_handoff.txt``) gave the
differences below (model less flat timing), the last column against flat
timing with the derates, which is reported and not judged.

=======  ==========  ===============================================  ================
Corner   Largest     Arc                                              With the derates
=======  ==========  ===============================================  ================
slow     -1.2 ps     ``clk_cfg`` to ``s_axi_rdata[16]``, rising       -307.0 ps
typ      -1.1 ps     ``clk_cfg`` to ``s_axi_rdata[16]``, rising       -183.9 ps
fast     -1.1 ps     ``clk_cfg`` to ``s_axi_rdata[7]``, rising        -117.2 ps
=======  ==========  ===============================================  ================

Every corner has 258 setup, 228 hold and 152 clock-to-output arcs on r08
(168 on r05, before ``scan_out`` was gated by ``scan_mode``). The setup and
hold arcs agree with flat timing within 0.01 ps, and the largest difference
with the derates is the setup of ``res_pair[2]`` at every corner, where the
model is the smaller.

The SDC views are written by ``write_sdc`` after each mode's SDC has been
read on the database with the slow Liberty files and SPEF, so each is one
file that sources nothing. Each port budget names, as ``-reference_pin``,
the register nearest the mean clock arrival of the built tree at the slow
corner, and at other corners it follows that register's own latency. The
SDC views keep the driving cells. The read-back requires such budgets in
every mode (392 in func and capture and 424 in shift on r05), and fails if
a view sources a file, names a path of the build machine or calls a
procedure of the project. Each mode is then timed twice: on the database
with its own extraction and ``constraints/MODE.sdc``, and in a new OpenSTA
session that reads only the Liberty files of the cells and macros,
``regen.v``, the SPEF view and the SDC view. At the slow corner, where the
views are written, the worst setup and hold slack must agree within 1 ps.
At the fast corner ``constraints/MODE.sdc`` picks the fast corner's own
reference registers, so the views differ by the latency between the two
registers and the figures are only reported. The views of r08 gave the
worst slack below (ns, database and views).

=======  ======  =================  =================
Mode     Corner  Setup              Hold
=======  ======  =================  =================
func     slow    0.1196 / 0.1196    0.1947 / 0.1947
shift    slow    16.9828 / 16.9828  0.1778 / 0.1778
capture  slow    0.1196 / 0.1196    0.1947 / 0.1947
func     fast    2.8821 / 2.8915    0.0441 / 0.0441
shift    fast    18.1717 / 18.1717  0.0263 / 0.0264
capture  fast    2.8821 / 2.8915    0.0441 / 0.0441
=======  ======  =================  =================

On r05 a shift view written once by hand at the fast corner gave the
database's hold slack in the same read-back, so the fast corner needs views
of its own if its hold is to be judged on the views alone.

7.3 Netlists
------------

``regen.v`` and ``regen_pg.v`` are written from the database, without and
with the supply connections. Both leave out only the fill cells (78,600 in
the layout of r05), which contain no device, and keep the antenna diodes
(1,287 ``sg13g2_antennanp``) and the tie cells. They hold the same cells as
the database and the SPEF views, because the flow's ``6_final.v`` lacks the
antenna diodes and timing on it would miss their pin capacitance.
``regen.v`` serves simulation and timing, and ``regen_pg.v`` can be
compared with ``regen.gds`` by LVS.

7.4 Scan chains
---------------

``regen.chains`` and ``regen.scandef`` are the stitcher's files. They list
each chain's scan ports and its flip-flops in shift order with their
domains, and the lockup latch at each change of domain. ``regen.scan`` is
written from the final database by ``scripts/handoff_chains.tcl`` and gives
the test protocol of section 4 in short and, for each chain, its ports,
length, lockup latches and first and last flip-flop. The three files are
kept in ``handoff/``, and the target fails if a built one differs from its
copy there (the stitcher's comment lines aside).

The read-back traces every chain in the final database from ``scan_in[n]``
through each flip-flop's ``SCD`` and each lockup latch's ``D`` to
``scan_out[n]``, and requires the order, lengths and latches of
``regen.chains``. Buffers and delay cells on the way are passed, and so are
gates whose other inputs come from ``scan_mode``, ``scan_en`` or a tie
cell. A gate that enables ``scan_out`` with ``scan_mode`` therefore changes
neither file, and the self-test puts such a gate ahead of every scan
output in a copy of the database to show it. On r05 the eight chains hold
829 or 830 flip-flops and two lockup latches, on release 2.0 (r16) 851
or 852 flip-flops and two lockup latches, and on release 2.2 (r19) 841 or
842 flip-flops and two lockup latches. The port buffers of the ECO
stage lie between the chain ends and the ports. The 48 spare flip-flops of
release 2.0 are on no chain (plan section 10).

8 Neighbours
============

8.1 Decoders
------------

The decoders deliver symbols on ``sym_`` with a pair index from 0 to 5. A
symbol for pair index 6 or 7 is accepted and discarded. At two samples per
symbol each pair takes 8.33 Msymbol/s at full egress. Once a pair
consumes, its ring holds about ``RING_DELAY`` symbols, so a decoder may
deliver up to ``RING_DELAY`` symbols late before the pair underruns, and
up to the rest of the ring's 64 symbols early before ``sym_ready`` holds it
back. One ``sym_ready`` serves all pairs, so one full ring holds back the
symbols of every pair.

8.2 Converter interface in the notch
------------------------------------

The notch (x from 1,058.40 to 2,116.80 um, y from 0 to 756.00 um, 0.80 mm2)
is meant to hold the converter interface. The routed layout of the ECO
variant of r05 has no shape inside the notch on any layer (a KLayout count
made for this note), and no supply strap of the block enters it, so the
notch takes its supplies and any TopMetal2 from the chip. The abstract
cuts the notch out of every obstruction (section 7.1). The converter interface
drives ``clk_smp`` and ``rst_smp_n`` and returns residuals on ``res_``, all
at the notch's top edge, and pulls the reference on ``ref_`` at the notch's
west side (section 6.1). Its registers for these ports should sit near the
inner corner, because each direction has 3.5 ns of the 10 ns ``clk_smp``
period outside the block (section 6.2), counted from the mean arrival of
the block's ``clk_smp`` tree (section 2.2). The converter's own registers
must therefore be clocked close to that arrival.

The converter interface pulls the reference in strict pair order, at up to
one sample per ``clk_smp`` cycle (100 MS/s in all). It returns one residual
on ``res_`` for every sample that it consumed, in the same pair order and
without back-pressure. Residual ``r`` of pair ``p`` must be presented after
the converter has consumed sample ``r + RES_LATENCY`` of that pair and
before it consumes the next one. ``RES_LATENCY`` is therefore set to the
number of that pair's samples consumed between a sample and its residual,
which must be 1 to 15. A residual that arrives at another depth is matched
with the wrong slope sign and steers the loop the wrong way. Residuals for
pair index 6 or 7 are ignored.

9 Release notes
===============

The releases are listed below, oldest first, each with the commit that
declares it and the run whose database it is. A release is rebuilt by
``make signoff`` (release 1.2: ``make mute-signoff``) in a clean checkout
of its commit.

=======  ===========  =========================================  ===============  =============================
Release  Commit       Change                                     Run              Sign-off
=======  ===========  =========================================  ===============  =============================
1.0      ``98df6a2``  first release, six pairs, database built   r06, first ECO   not signed off, SRAM input
                      from ``9ea692a``                           pass             slew 0.661 ns (0.595 ns)
1.1      ``7487097``  flow only: shift clock balanced, SRAM      r08              SIGNOFF PASS, every own check
                      input buffers, SRAM track phase, ECO
                      route of crossing nets
1.2      ``b524b3f``  reference mute (``REF_MUTE``) as a         r15, sign-off    not signed off, 1,056 nets
                      functional ECO on release 1.1's database   figures of r14p  routed again (goal 541)
2.0      ``f749af2``  respin: mute in the RTL, open-loop resume  r16              SIGNOFF PASS, every own
                      fixed, spare cells                                          check; bench miss found after
                                                                                  sign-off (section 9.6)
2.1      ``75dedd3``  a start without a drain, metal-only on     r17              SIGNOFF PASS, every own
                      release 2.0's spare cells                                   check, base layers frozen;
                                                                                  bench miss found after
                                                                                  sign-off (section 9.6)
2.2      ``8f604d2``  every covered symbol taken (ring read in   r19              SIGNOFF PASS, every own
                      each fetch's S0), 2.1's start without a                     check
                      drain in the RTL, new layout from RTL
=======  ===========  =========================================  ===============  =============================

9.1 Release 1.0
---------------

Release 1.0 was declared on the database of run r06, the ECO variant's
first pass built from commit ``9ea692a``, and was released without
sign-off. Its one open item was the slew at an SRAM write-data pin
(``u_coef0`` ``A_DIN[15]``, 0.661 ns against the macro's 0.595 ns at the
slow corner), driven by a hold delay cell over a long wire
(``runs/r06_release.txt``).

9.2 Release 1.1
---------------

Release 1.1 differs from 1.0 in the flow alone. The shift clock is balanced
between the cfg and core trees, each SRAM input that hold repair left
behind a far driver gets a buffer at the pin, the SRAMs sit at the track
phase that puts the most pins on Metal2 tracks, and the ECO stage routes
again only the nets that it changes and those whose wires cross a cell that
it changes or moves.

``make signoff`` from a fresh clone (run r08, ``runs/r07_clock_balance.rst``)
ended in SIGNOFF PASS in func, shift and capture, with every project check
passing and nothing pending. The run started at ``6548b6b``, whose flow
stages read the same files as ``7487097``, and its ECO scripts were brought
to ``02433be`` before its ECO stage. ``7487097`` changes only the ECO's
route of changed nets, which a database with nothing to repair never
reaches. The ECO stage found nothing over a limit and handed the routed
base database over unchanged. ``signoff run --release`` on that database
gave SIGNOFF PASS (``runs/r08_release.txt``), and ``make handoff`` built
and read back every view (``runs/r08_handoff.txt``).

9.3 Release 1.2
---------------

Release 1.2 adds the per-pair reference mute (``REF_MUTE``, specification
section 3.10) as a functional ECO on release 1.1's final database, in two
passes. The first adds the patch's 373 cells, removes 9, repairs and
routes. The second puts every cell of release 1.1 back at its place,
repairs the routed result on its extracted wires and routes only what it
changes. Its sources were patches in ``eco/mute``, signed off by
``signoff/regen_mute.toml`` with the locked limits, a ``[frozen]`` table
and two goals (no cell of release 1.1 moved, under 1% of its nets routed
again).

The clean run r15 (``runs/r15_second_pass.rst``) rebuilt release 1.1
identically to r08 and both passes from a fresh clone of ``b524b3f``. The
complete sign-off run on r15's database (``runs/r15_record.txt``)
gave setup +0.143 ns, hold +0.015 ns and no moved cell, with every check
but one goal passing. The goal of routing under 1% of the nets again (541)
was missed by three patches (997, 2,018 and 992 nets), and the second
pass adds 64 to the last, 1,056 in all. The patch is close to the
function's own size (48 new registers, the 30-bit hold counts, 32 gates at
the filter output), and its new nets, the routed nets that take their
loads and the kept wires that cross the new cells add up to about 1,000.
Release 1.2 is therefore not signed off. ``make mute-handoff`` built and
read back every view (``runs/r15_handoff.txt``).

Releases 1.1 and 1.2 share the open-loop weakness of specification section
3.6 (verification section 8), which release 2.0 removes.

9.4 Release 2.0
---------------

Release 2.0 is a respin of release 1.1 on the same floorplan, pins, macro
places, power grid, clock structure and modes. The reference mute of
release 1.2 is part of the RTL, and ``ID`` reads 0x5247_4E33. Each
residual carries the fetch that it releases (specification section 3.6),
so a pair that open-loop fetches put ahead is back in step at its next
residual, no residual is lost and egress returns to the converter's rate
(99.8 MS/s or more in every bench run that measures it). A lost residual
(a protocol error) leaves its pair one sample short as before. The block
carries 240 spare cells with their tie cells in twelve regions for
metal-only changes (plan section 10), listed in ``regen.spares``.

``make signoff`` from a fresh clone of ``f749af2`` (run r16,
``runs/r16_release20.rst``) ended in SIGNOFF PASS with every own check
passing. Setup meets its limit by 1.3 ps at the slow corner, on the load
enable of the NCO's operand registers, and the worst hold is +0.055 ns.
``make handoff`` built and read back every view (``runs/r16_handoff.txt``),
and the abstract has release 1.1's outline and the same 225 pins with
identical shapes. Commits after ``f749af2`` change the functional ECO's
spare-cell mapping, which the release build does not run, and documents
and ``runs/``.

9.5 Release 2.1
---------------

Release 2.1 removes the drain before a start. While ``CTRL.RUN`` is 0 both
crossing FIFOs are held in reset, as during a reset of either converter or
core domain, so samples and residuals of the stream before a stop never
reach the next one, and the converter interface can stop pulling at any
time (specification section 3.6). ``RUN`` must stay 0 for three clk_cfg
cycles, which two writes of ``CTRL`` always give, clk_smp must run while
it is 0, and ``RES_LATENCY`` must be written 200 ns before the next start.
``ID`` reads 0x5247_4E37. Software of release 2.0 runs unchanged, since
the drain that it makes before a start finds the FIFOs empty.

The change is made in the metal layers alone, on four spare cells of the
register region (plan section 9), with ``make change-signoff CHANGE=restart``
on release 2.0's final database. Every cell of release 2.0 keeps its name,
master and place, fill included, and 14 nets are routed again, as the patch
predicts. The mask layers that differ from release 2.0 are Metal1 to
Metal5 and Via1 to Via4 (``regen.masks`` in the hand-off). The spare cells
taken and those left in each region are listed in ``regen.spares``.

Run r17 (``runs/r17_release21.rst``) rebuilt release 2.0 with ``make
signoff`` from a fresh clone of ``5495cbb``, with the DEF of r16, and then
ran ``make change-signoff CHANGE=restart`` at ``75dedd3`` in the same build
folder. It ended in SIGNOFF PASS with every own check passing, setup +3.7
ps on the path of release 2.0 and hold +0.055 ns, and ``signoff run
--release`` gave SIGNOFF PASS. ``make change-handoff`` built and read back
every view. The abstract has release 2.0's size and 225 pins with the same
shapes, and its Metal4 obstruction has 4 more rectangles, where the
change's wires run. A chip that routes Metal4 over the block should take
the 2.1 abstract.

9.6 Bench miss found after release 2.1
--------------------------------------

After release 2.1 was signed off, a sweep of the bench over other seeds
found that the benches of releases 2.0 and 2.1 failed at most converter
phases in one run (a core reset with ``RUN`` left set after open-loop
fetches, egress 55 MS/s) and at two of 100 seeds in another (a pair that
sent only zeros after a converter-side reset). Both faults lie in the
bench. Its converter model took samples while switched off without
returning their residuals, and the case left rows unwritten that the
reset tests reach (verification section 11, design review section 7).
The RTL, netlists and layouts of both releases are unchanged, and no
release follows from it.

The benches are corrected at ``22f993e``. With them the RTL of both
releases passes every run at seeds 1 to 100 and both clk_core periods, and
run r18 signed off release 2.0 and release 2.1 again on r17's databases
(``runs/r18_bench_sweep.rst``). A converter interface must hold
``ref_ready`` low while it returns no residuals, for example during its own
reset (specification section 3.6). An interface that ties ``ref_ready``
high through its own reset loses a residual for each sample that it takes
then, and the pair stays one sample short until the next start, the next
reset of either crossing FIFO or the pair's next open-loop fetch
(specification section 3.6).

9.7 Release 2.2
---------------

Release 2.2 repairs the symbol windows. In releases 1.0 to 2.1 each pair
refilled a one-symbol prefetch register through the ring's single read
port, and when several pairs refilled at once a refill could come too late
for an advance that specification section 3.2 covers. The pair then took a
zero with a false underrun, discarded the due symbol as late, and sent
twelve wrong samples. It was seen mostly at rates near one symbol per fetch
(``RATE_NOM`` 0xFC00_0000) after decoder pauses. In release 2.2 each fetch
reads its own symbol in its S0 (specification section 7), so every symbol
accepted four or more clk_core edges before the S0 of the fetch that needs
it is taken. ``ID`` reads 0x5247_4E38, and the register map and the rules
of use are those of release 2.1.

Release 2.2 is built from RTL with release 2.1's start without a drain in
its RTL and constraints, on the floorplan, pins, power grid and clock
structure of release 2.0, so every cell may differ from release 2.1 and
the abstract and timing views must be taken again. Release 2.1's
metal-only change (``eco/restart``) no longer applies to the sources. It
is kept as the record of that change and runs at ``8df45cd`` with ``make
signoff`` and then ``make change-signoff change-handoff CHANGE=restart``.

Run r19 (``runs/r19_release22.rst``) built release 2.2 in a fresh clone
with an empty build folder and ended in SIGNOFF PASS with every own check
passing, setup +0.147 ns, hold +0.080 ns, clk_smp skew 0.589 ns and
insertion 2.454 ns, and ``signoff run --release`` gave SIGNOFF PASS.
``make handoff`` built and read back every view. The abstract has release
2.0's size, notch and 223 signal pins on the same edges, and the eight
chains hold 841 or 842 flip-flops, so ``regen.chains``, ``regen.scandef``
and ``regen.scan`` of release 2.2 replace the earlier ones. The flow places
the 324 spare cells by the rule of release 2.0 (plan section 10), and none
is used.

