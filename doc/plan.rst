..
   ===========================================================================
   plan.rst : floorplan, clocking and budgets of the regenerator
   ===========================================================================

=========================
REGEN implementation plan
=========================

1 Design
========

The regenerator is placed and routed as one flat block on IHP SG13G2 with
OpenROAD-flow-scripts and the project's own Tcl steps. Its data flow sets
the plan. In every clk_core cycle a 144-bit coefficient row leaves five
macros and fans out across the 24 multipliers of the filter array, the ring
feeds the window of the pair in turn, and samples and residuals cross to
clk_smp at the converter interface. The macros therefore face a band across
the middle of the block, the scheduler, NCOs and filter array (the hub) sit
at the inner corner of the L, and each interface has an edge of its own.

The block serves six carrier pairs (``NUM_PAIRS`` = 6). Figures marked as
estimates rest on the kit's LEF and Liberty views. Measured figures name the
run that produced them, and its record is kept in ``runs/``.

2 Area
======

2.1 Macros
----------

The macro sizes below are taken from the kit's LEF views.

=================================  ================================  ==================  ==========
Instance                           Macro                             Size (um)           Area (um2)
=================================  ================================  ==================  ==========
``u_coef_bank.u_coef0..3.u_sram``  RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34     4 x 79,720
``u_coef_bank.u_coef4.u_sram``     RM_IHPSG13_1P_512x16_c2_bm_bist   236.80 x 191.34     45,309
``u_ring.u_sram``                  RM_IHPSG13_2P_512x16_c2_bm_bist   402.61 x 219.77     88,482
Total                                                                                    452,671
=================================  ================================  ==================  ==========

2.2 Cell count and number of pairs
----------------------------------

The cell count was first estimated for eight pairs, and these figures are
kept here as the history of the choice of ``NUM_PAIRS``. The flip-flop
estimate by unit is listed below. Scan replaces each flip-flop with its scan
twin, ``sg13g2_sdfrbpq_1`` (16.80 x 3.78 um, 63.5 um2) for the common one.

=========================  ===========  ===================================
Unit, eight pairs          Flip-flops   Contents
=========================  ===========  ===================================
Window                     1,250        12 symbols and a prefetch register
                                        per pair
FIFOs                      1,800        32 x 37 and 16 x 37 bits, pointers
NCO and loop               1,200        phase, rate, integrator and lock
                                        count per pair, pipeline
Filter                     700          product and adder tree registers
Registers                  600          register file, staging, hold row
Coefficient path           430          row capture, transport, mirror
Sign history               260          16 x 2 signs per pair
Other                      60           controllers, synchronizers
Total                      6,300        estimate
=========================  ===========  ===================================

Synthesis was expected to add about 22,000 logic cells. The flow then adds
cells by rule, which are listed below for eight pairs. Every flip-flop in the
kit has a reset pin, so a register without reset needs a tie cell, and the
Liberty fanout limit of 8 puts a buffer tree on every high-fanout net.

=============  ==============================================================
Count          Cells added by the flow, eight pairs
=============  ==============================================================
about 2,800    tie cells, one for each flip-flop without reset (FIFO
               storage, coefficient path, pipeline data)
about 900      clock tree buffers, about 6,300 sinks at fanout 8
about 900      ``scan_en`` tree
about 800      trees of the synchronized resets
223            port buffers, one for each port
about 5,600    total before timing and hold repair
=============  ==============================================================

The placed count was therefore estimated at 33,000 to 35,000 cells. The
first placement at eight pairs (run r01) held 54,761 cells, among them 6,831
scan flip-flops, 2,556 tie cells and 7,200 buffers, on 853,467 um2 of cell
area. ``NUM_PAIRS`` was then set to 6, the setting of the accepted range
nearest the plan (specification section 2). The six-pair placed count is
recorded in ``runs/``.

2.3 Outline
-----------

Utilization has one definition in this project. It is the area of the
standard cells and the macros over the area of the L-shaped core::

    utilization = (cell area + macro area) / L core area

The cell area counts every standard cell, antenna diodes included, except
fill, decap, tap and end cells, and the L core area is the area of the
rows. The starting
utilization is this ratio on the netlist as the floorplan step leaves it,
that is after the synthesis buffers are removed, tie cells are inserted and
every flip-flop is replaced by its scan twin, before any placement buffer
or repair. Its target is 52%. The same ratio on a later database is the
placed or final utilization, which grows with port buffers, the clock tree
and repair and has no target of its own. The flow's IFP-0104 figure
divides by the core bounding box and is not used.

The outline was fixed once, from the first six-pair synthesis (run r02).
The core is
inset by 10.08 um (21 sites) on the west and east sides and by 11.34 um
(three rows) on the south and north sides, so a bounding box of W x H gives
an L core of (W - 20.16)(H - 22.68) - WH/4. The notch corner (W/2, H/2) must
lie on the site (0.48 um) and row (3.78 um) grid. The derivation is given
below.

=============================================  =================  ==============
Quantity                                       Value              Basis
=============================================  =================  ==============
Cells after scan replacement and tie cells     0.747 mm2          first six-pair
                                                                  synthesis
Macros                                         0.453 mm2          section 2.1
Cells and macros                               1.200 mm2          sum
L core needed at 52%                           2.307 mm2          derived
Die bounding box, 1.4:1                        2,116.80 x         smallest on
                                               1,512.00 um        the grid
Notch (southeast quarter)                      1,058.40 x         derived
                                               756.00 um
L core                                         2.322 mm2          derived
Starting utilization                           51.7%              derived, r02
Placeable area outside the 40 um halos         1.62 mm2           estimate
Cell density outside the halos                 46%                estimate
=============================================  =================  ==============

The cell density outside the halos is a different quantity, the cell area
alone over the area that cells can take, and it is kept here only as a
check on placement.

The utilization of the frozen RTL was measured on the databases of run r05
with a short OpenROAD session that applies the definition above, against
452,671 um2 of macros and 2,322,418 um2 of L core. The figures are listed
below. The frozen RTL starts 0.2 points above the outline's 51.7%.

=========================  ===========================  ===========  ===========
Stage                      r05 database                 Cells (um2)  Utilization
=========================  ===========================  ===========  ===========
start (floorplan)          ``base/2_1_floorplan.odb``   752,383      51.9%
placed                     ``base/3_place.odb``         800,170      53.9%
final                      ``base/6_final.odb``         884,504      57.6%
final, ECO variant         ``eco/6_final.odb``          886,572      57.7%
=========================  ===========================  ===========  ===========

The die and core are drawn as rectilinear polygons. The earlier eight-pair
outlines are compared with the six-pair one in the table below. The plan's
first outline rests on the cell estimate of section 2.2 (0.63 mm2 of cells),
and run r01 sized its own from its synthesis with scan and tie cells in.

=====================  ======  =============  =====================  ==========  =============
Outline                Pairs   Cells and      Die bounding box (um)  L core      Utilization
                               macros (mm2)                          (mm2)
=====================  ======  =============  =====================  ==========  =============
first plan, estimate   8       1.083          2,004.48 x 1,428.84    2.074       52.2%
run r01                8       1.252          2,159.04 x 1,542.24    2.418       51.8%, 54.0%
                                                                                 placed
current                6       1.200          2,116.80 x 1,512.00    2.322       51.7%
=====================  ======  =============  =====================  ==========  =============

3 Floorplan
===========

3.1 Macros
----------

Every macro faces the band across the middle of the L. The north macros are
placed in orientation R0, which puts their pins on the south edge, and the
south macros in MX, which puts them on the north edge. The placement is
listed below.

======================  ==============================================  ======
Instance                Place                                           Orient
======================  ==============================================  ======
``u_coef0``             north edge, NW quadrant, west end               R0
``u_coef1``             north edge, NW quadrant, east of ``u_coef0``    R0
``u_coef2``             north edge, NE quadrant, west of ``u_coef3``    R0
``u_coef3``             north edge, NE quadrant, east end               R0
``u_ring``              south edge, SW quadrant, west end               MX
``u_coef4``             south edge, SW quadrant, east of ``u_ring``     MX
======================  ==============================================  ======

Each macro keeps a 40 um halo, and a channel of 40 um separates it from
the die edge and from its neighbour. Rows are cut from every halo, so no
cell is placed in one. On the six-pair outline the north pairs leave a gap
of 209 um between their halos at the centre line, and the halo of the south
pair ends 760 um from the west edge, which leaves 298 um beside the notch
for the reference side. The row of ``u_coef0`` leaves its pin edge about
1.4 mm from the hub, the longest distance in the block.

The kit's macros carry their signal pins on Metal2 at a bit pitch of
11.24 um, which is no multiple of the 0.48 um Metal2 track pitch, so no
origin puts every pin on a track. Each macro starts on the site grid and is
then shifted right by the part of a track, on the 5 nm manufacturing grid,
that puts the most signal pins on a track (the track's centre line inside
the pin). The shifts and counts are listed below. The floorplan check
recomputes the best count for each macro and fails where the placed origin
gives fewer.

======================  ========  ======================
Instance                Shift     Pins on Metal2 tracks
======================  ========  ======================
``u_coef0`` to ``3``    0.185 um  105 of 188
``u_coef4``             0.295 um  60 of 108
``u_ring``              0.015 um  126 of 216
======================  ========  ======================

3.2 Regions
-----------

The logic is placed by data flow in the regions listed below. The capture
strips, the AXI port registers and the register file are exclusive fences
sized from the cells that they take.

=====================  ===========================================  =================================
Region                 Place                                        Contents
=====================  ===========================================  =================================
Hub                    inner corner of the L                        ``u_sched``, ``u_nco``,
                                                                    ``u_filter``, ``u_slope``
Capture strips         just outside each macro's halo on its pin    registers driven directly by a
                       side, 50% dense                              macro's read data
Window                 SW quadrant, between ring and hub            ``u_window``
Ingress                SW quadrant, west edge above the ring        ``u_ingress``, symbol port
                                                                    registers
Residual side          NE quadrant, above the notch's               ``u_res_fifo``, ``u_loop``,
                       horizontal edge                              residual port registers
Reference side         SW quadrant, beside the notch's              ``u_ref_fifo``, reference port
                       vertical edge                                registers
AXI port registers     gap between the north macro pairs, 209 x     AXI port registers of ``u_regs``
                       263 um
Register file          directly below the AXI port registers,       other ``clk_cfg`` flip-flops,
                       between the north capture strips             70% dense
=====================  ===========================================  =================================

The gap between the north pairs (55,000 um2) takes about 100 AXI port
flip-flops (6,600 um2). The register file fence holds the other ``clk_cfg``
flip-flops and sits directly below the gap, which keeps the paths from
clk_cfg into the hub short. The logic of the
register file and staging (about 80,000 um2 as placed, estimate) is not
fenced, but it cannot enter the capture strips, because they are exclusive.

3.3 Pins
--------

Each interface has its own side, as listed below.

==============================  ======  ===================================================
Side                            Count   Ports
==============================  ======  ===================================================
west, above the ring            17      ``sym_``
north, over the gap             106     ``s_axi_``
north, west of the AXI ports    21      ``scan_``
north, centre                   4       ``clk_core``, ``clk_cfg``, ``rst_core_n``,
                                        ``rst_cfg_n``
notch, horizontal edge          36      ``res_``
notch, vertical edge            37      ``ref_``
notch, inner corner             2       ``clk_smp``, ``rst_smp_n``
all                             223
==============================  ======  ===================================================

4 Clocks
========

The clock roots and controllers are placed as listed below.

============  ==========================  ==============================  ===========================
Clock         Pin                         Controller                      Tree serves
============  ==========================  ==============================  ===========================
clk_core      north edge, centre          ``u_occ_core`` at the hub       datapath, macros, loop,
                                                                          FIFO core sides
clk_cfg       north edge, centre          ``u_mux_cfg`` at the hub        register file, AXI port
                                                                          registers
clk_smp       notch, inner corner         ``u_occ_smp`` at the corner     both notch-edge clusters
scan_clk      north edge                  the three multiplexers          every flip-flop in shift
============  ==========================  ==============================  ===========================

The targets below hold in func, shift and capture mode, and the insertion
delay includes the controller multiplexer. The measured figures are the
worst over every domain, mode and corner, from the clock check
(``make check-clocks``) on the first six-pair clock-tree database with wire
estimates from placement, so they are pre-route estimates.

=================================================  ========  ==========================  =============
Quantity                                           Target    Pre-route estimate          Routed
=================================================  ========  ==========================  =============
Skew within each domain                            0.6 ns    0.332 ns (clk_core, shift)  see ``runs/``
Insertion delay from the block pin                 2.7 ns    2.414 ns (clk_core, func,   see ``runs/``
                                                             slow corner)
=================================================  ========  ==========================  =============

Each macro and its capture registers hang on one branch, so that the common
path covers all but the last buffers. A 512x32 macro and its 32 capture
registers are 33 clock sinks, more than one leaf buffer may drive under the
fanout limit of 8, so they share a branch rather than a leaf. The clk_core
and clk_cfg trees are built to the same insertion delay, because paths
between them are timed as synchronous paths.

The sequencer and ``scan_en`` synchronizer of each controller are clocked
ahead of the gate, at about 0.55 ns, while the leaves behind the gate,
multiplexer and tree are reached at about 2.1 ns (estimates). Their branch
is delayed to the leaf latency after the tree is built, and they count in
the domain's skew.

The clk_cfg tree is smaller than the clk_core tree and has no pulse gate
ahead of it, so its leaves come early unless the tree is delayed. The cfg
to core paths are timed in func on clk_cfg and clk_core, and in shift on
scan_clk alone, which passes the cfg multiplexer on its own input. Two
delays therefore follow the tree. A chain of sg13g2_buf_2 below
``u_mux_cfg``, where both clocks pass, brings the cfg leaves to the mean
core arrival in shift (scan_mode and scan_en held at 1). Delay cells ahead
of the multiplexer's clk_cfg input then make up what remains in func. With
only the second delay, the cfg leaves came 0.45 to 0.6 ns ahead of the core
leaves in shift (run r06, 0.954 ns between the earliest and the latest of
the two domains at the slow corner), and hold repair padded every cfg to
core path. The clock check fails where a cfg sink and a core sink in shift
lie more than 0.6 ns apart.

5 Power grid and routing
========================

The grid uses the layers listed below. The kit's macros carry their
supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) as vertical Metal4 stripes
and block Metal1 to Metal4, so the core grid never reaches them without the
Metal5 straps.

==========  ==========  ======================  ===================================
Layer       Direction   Width and pitch (um)    Use
==========  ==========  ======================  ===================================
Metal1      horizontal  0.44, every row         rails along the rows
Metal5      horizontal  2.0, 20.0               straps over the macros, tied to
                                                their Metal4 supply pins
TopMetal1   vertical    4.0, 75.6 per pair      straps over the whole block, the
                                                block's supply pins
TopMetal2                                       not used, reserved for the chip
                                                grid
==========  ==========  ======================  ===================================

The rails reach the TopMetal1 straps through via stacks at each crossing,
and the Metal5 straps rise to them through TopVia1. The static drop is
limited to 3% of the supply on each rail (VDD and VSS). Inside a chip the
drop of the chip grid down to the block's TopMetal1 pins adds to the
block's own, so the 3% is then divided between the levels and the block is
held to its part. The measured drop and what it leaves for the chip are
given in the integration notes, section 5.3.

Signals are routed on Metal2 to TopMetal1, and Metal1 is used for pin access
and the rails. Over the macros only Metal5 and TopMetal1 are free.

6 Timing budgets
================

6.1 Core paths
--------------

The binding clk_core paths are estimated below at the slow corner
(slow_1p08V_125C) with a 5% derate, against 8.333 ns less 0.25 ns of setup
uncertainty, that is 8.083 ns. The stages are those of the pipeline in
specification section 7.

==================  =====  ==================================================  ==========  ==========
Path                Stage  Contents                                            Estimate    Margin
==================  =====  ==================================================  ==========  ==========
RAM read            S2     clock to output 6.4 ns, 6.72 ns with derate, wire   7.02 ns     1.06 ns
                           and setup of the capture register 0.3 ns
Row address         S1     row register at the hub to the macros' address      2.5 ns      5.6 ns
                           pins, up to about 1.4 mm
Row transport       S3     capture register to filter over about 1.4 mm,       2.5 ns      5.6 ns
                           mirror
NCO step            S0     32-bit add on the operand registers, row address    below       above
                           mirror                                              5.0 ns      3.1 ns
Multiply            S4     6 x 12 bits                                         3.5 ns      4.6 ns
==================  =====  ==================================================  ==========  ==========

The RAM read path has the least margin, and clock skew between a macro and
its capture registers counts against it in full, which is why they share a
branch. The NCO step cannot be split, because the loop needs the step and
the row address in one cycle. The next pair's phase and rate are therefore
loaded into operand registers in the cycle before its issue, which the fixed
issue order allows. The 5.0 ns estimate was made with an 8:1 state select
in front of the add, which this removes. The kit's slow Liberty asks for up
to 0.85 ns of hold at the macros' address and data pins, so hold buffers are
expected on those inputs.

The first placement at eight pairs (run r01) failed setup by 12.77 ns on
paths that the estimates above did not cover in full. The worst ran from the pair select
through the NCO add to the window shift enable, and others carried
``CTRL.RUN`` and ``RATE_NOM`` from clk_cfg to several hundred core registers,
or held the loop's read-modify-write or the filter's adder tree in one cycle.
The pipeline of specification section 7 separates them. The operands are
loaded a cycle ahead, the carry is registered and the window shifts in S1,
wide clk_cfg values reach the core through registered copies, the filter
forms partial sums in S5, and the loop update has five stages. The measured
slack of each path is recorded in ``runs/``.

6.2 Ports
---------

Each port budget counts from the mean clock arrival at the port registers,
with inputs driven by ``sg13g2_buf_4`` and outputs loaded with 10 fF. The
time left inside the block is derived below.

==================  =========  =========  ===========  ========  =============
Ports               Clock      Period     Uncertainty  External  Inside block
==================  =========  =========  ===========  ========  =============
``sym_``            clk_core   8.333 ns   0.25 ns      3.75 ns   4.33 ns
``res_``, ``ref_``  clk_smp    10.0 ns    0.30 ns      3.5 ns    6.20 ns
``s_axi_``          clk_cfg    16.667 ns  0.50 ns      8.3 ns    7.87 ns
``scan_``           scan_clk   40.0 ns    1.20 ns      16 ns     22.8 ns
==================  =========  =========  ===========  ========  =============

The time inside the block covers the port buffer, the wire and the setup of
the port register for an input, and the clock to output, wire and buffer for
an output. Port registers are placed next to their pins.

6.3 Loop latency
----------------

The loop latency of at most 12 clk_core cycles is allocated below. It
counts from the clk_smp edge that captures a residual in the ``res_`` port
register, which is the residual FIFO's write, to the edge that starts S0 of
the fetch that uses its correction.

=============  ==============================================================
Cycles         Part
=============  ==============================================================
3              write pointer through the two synchronizer stages to the
               FIFO head, the empty flag being combinational
5              acceptance to the rate and grant written (loop stages L1 to
               L5)
4              grant to S0 of the fetch, the wait for the pair's turn
               included
12             total
see ``runs/``  measured
=============  ==============================================================

The crossing takes at most 3 cycles because the Gray code launched by
clk_smp meets the first stage at the first or second clk_core edge and the
second stage one edge later. Residuals arrive in pair order at 100 MS/s and
the scheduler can issue at 120 MS/s, so in steady state the scheduler is
already waiting at pair ``p`` when ``p``'s grant is written.

Release 2.0 keeps this allocation. The fetch that a residual releases
(specification section 3.6) travels with the residual through the FIFO and
the loop stages, and the comparison with the pair's fetch count sits in the
grant's next-state logic at the end of L5, where the grant was written
before, so no cycle is added. A scratch simulation outside the bench, on
an earlier form of the release 2.0 scheduler with the same loop stages,
measured 7 cycles from the first core edge after the capture, 2 for the
crossing, 5 for L1 to L5 and none of waiting, the same as on release 1.2.
The scheduler's latency assertion holds the limit in every bench run, in
which a failed assertion fails the run. The limit holds while every pair
is in step (specification section 6.4).

7 FIFO depths
=============

The reference FIFO holds 32 entries. After the credit window, fetch ``j`` of
a pair waits for the pair's residual ``j - RES_LATENCY - 4``, so each pair
has four samples between issue and consumption beyond those held inside the
converter. At six pairs these are 24 samples in the pipeline, the FIFO, its
pointer crossing and the egress register, 8 fewer than the credit of 32, so
the credit is not expected to stop a gated fetch in steady state. The four
samples of a pair last 24 clk_smp cycles (28.8 clk_core cycles) at 100 MS/s,
against about 26 clk_core cycles from the consumption of a sample to the
arrival at egress of the sample that its residual steers (residual port 2,
loop latency 12, pipeline 8, pointer crossing 4, estimates). The bench's
``workload`` run measured 100 MS/s of egress at ``RES_LATENCY`` 2, and its
``latency`` run held at least 99.5 MS/s at ``RES_LATENCY`` 14 (sign-off run
of the groups lock, design, bench, coverage and mutants on the RTL).

The residual FIFO holds 16 entries, more than two residuals per pair.
Residuals never arrive faster than samples are consumed, and the FIFO backs
up only while the residual at its head waits for its pair's previous grant
to be used. That is expected to take at most one scheduler round of about 7
clk_core cycles (6 residuals), and the second round covers the pointer
crossing. A residual that is lost although the converter goes on leaves its
pair one sample short until the next start (specification section 3.6),
and the backlog behind it may then fill the FIFO, which normal operation
never reaches.

8 Repair and ECO
================

The flow repairs timing at three points, each with the flow SDC, in which
``scan_mode`` and ``scan_en`` are free so that shift paths are repaired as
well. After placement buffering, setup is repaired to a margin of 0.1 ns,
because the buffering splits every net above the fanout limit of 8 with the
smallest buffer and leaves chains of slow stages on wide selects. After the
clock tree and after global routing, setup is repaired to +0.20 ns and hold
to +0.08 ns, because sign-off extracts with 12% more capacitance at the slow
corner and 12% less at the fast one than the flow's own extraction.

The macros' own hold time is 0.606 ns at the slow corner and 0.241 ns at
the fast one, so hold repair puts delay cells on most SRAM inputs. A delay
cell that drives a long wire into an SRAM pin breaks the macros' slew limit
of 0.595 ns in the extracted layout (run r06: 21 pins), while the
global-route estimate reads the same pins at down to half of that. After
the last hold repair, at global route, each SRAM input whose driver sits
more than 60 um from the pin, or whose estimated slew is above 40% of the
limit, gets an sg13g2_buf_2 of its own just outside the halo and capture
strip, which drives only the last stretch. The pin's antenna diode moves to
the buffer's output net.

The flow SDC also limits every net's slew to 0.75 ns, and repair keeps 20%
inside the slew and capacitance limits. The limit is the flow's alone and
is not a sign-off figure. Without it the fanout trees of the synchronized
resets were built from the smallest buffer at 1.1 to 1.5 ns a stage, and
the core reset reached the window registers 7.2 ns after its synchronizer
(run r05, recovery -0.073 ns at sign-off).

The last misses are repaired by the ECO stage on the routed database. Each
sign-off mode (func, capture, shift) is repaired in a session of its own,
with that mode's SDC and the layout extracted and scaled as sign-off does.
A session repairs only what is over a limit, so a database that meets
every limit passes through unchanged, and the flow then hands the base
variant's views over as the ``eco`` variant. Where slew or capacitance is
over its limit, a session repairs both with a margin of 25%. It adds a
buffer at each port that meets logic directly (in func mode only, where
every clock is defined), puts a buffer at each SRAM input whose slew is
above 75% of the macros' limit, and, where setup or hold is missed, repairs
setup to 0.30 ns and hold to 0.10 ns. The capture and shift sessions keep
their repairs off the nets of func paths with less than 1.0 ns of setup
slack, because they cannot see func setup.

Only new and resized cells are then legalized. The changed nets are routed
globally around the kept guides of every other net. The detailed router
keeps the wires of every net that has no guides, so the changed nets, the
nets on moved cells and the nets whose wires cross a new, resized or moved
cell below Metal4 lose their wires and keep their guides, and every other
net loses its guides and keeps its wires. Those kept wires are taken from
the routed database, because the repair sessions' extraction rewrites every
wire in an ordered form that the router misreads at off-track SRAM pins
(DRT-1010). The clock nets' non-default
rules are taken off for that route and put back after it, because the
router flags its own kept clock wires against the wider spacing at the
cell pins beside the rails (108 reports on r06). Antenna repair, fill and
finish then complete the ``eco`` variant, which sign-off reads. The ECO
reports how many nets it routed again and the largest change of extracted
capacitance on a net that it did not route (``make eco-demo`` repairs setup
on a database that meets it, in a variant of its own, to show the stage).

9 Functional ECO
================

A change to a released block whose layout must stay is made as a
functional ECO on the released final routed database, so that the released
RTL and scripts still build the release. The change's RTL, model, cases and
testbench edits are patches in ``eco/CHANGE``, which ``make change-copy
CHANGE=name`` applies to a copy in ``build/``. The flow's own synthesis
step synthesizes that copy in the change's variant, and
``flow/eco_patch.py`` works out the edits that turn the routed netlist into
the new one. The start database is ``CHANGE_START``, by default the final
database of the ECO stage (section 8). Release 1.2 added the reference mute
to release 1.1 this way (``eco/mute`` at ``b524b3f``), and the figures below
are that change's. Release 2.0 carries spare cells (section 10), which a
later change can use.

Both netlists are simulated with the same 8,192 random values on every
register output, input port and macro output, which gives each net a
signature. Three quarters of the values are biased towards 0 or 1, so that
a register compared with a constant (an address decode) meets a match now
and then. Registers that synthesis merged differently in the two runs are
taken as one source where their data, reset and clock signatures are
equal. A register whose data signature differs has changed. For each
changed or new register the script copies the new netlist's fan-in gate by
gate and stops at every net whose function, or its inverse, the routed
netlist already has with the same sources. Before a gate is copied it tries
one gate on two nets that are already available, and a changed data pin
first tries one gate on its routed net and one new net, because synthesis
builds the logic around a change differently from the first run. The new
net is sought in the pin's fan-in and, for an XOR, across the netlist among
nets of the same sources, and the gate is taken unless the new gates that
it needs, each counted once, outnumber those of a copy. The gate keeps the
routed fan-in in place, so the patched RTL gives each change to a routed
register a net of its own (``keep``), such as the read data change and
``head_muted``. With these, 40 of the 41 changed data pins take one gate,
and 9 routed cells are removed where the copy of the whole read path had
removed 225.
Synthesis buffers are not copied. Routed gates that then drive nothing are
removed. Only buffered copies of one routed net are offered to the
placement as equivalents.

Signatures only propose the patch, and run r10 showed that they can take a
changed function behind a ten-bit decode as unchanged. Each proposal is
therefore proved before it is used. The patched routed netlist and the new
netlist are written as two combinational networks over the same sources,
and ABC compares every register's data and reset pin, every input of a
macro or clock gate and every output port other than scan in one miter
(``fraig``, then a SAT call on each point left). Registers taken as one
source, and the equivalents offered for one routed net, are compared with
each other in the same miter. Each counterexample takes one of the lowest
pattern positions, and a point that differs a second time adds the
assignments one input away from its counterexample, since a decode that
is met once has look-alikes that synthesis may have merged with it. The
patch is then worked out again. The script fails if a point is left
undecided or no proved patch is found in 12 rounds.

``flow/eco_functional.tcl`` applies the edits to the routed database with
fill taken out. Each new cell is placed at the mean of the placed cells on
its nets and legalized with every routed cell locked, and the script fails
if a routed cell has moved. A pin that may take any of several buffered
copies of one signal (a reset, a select) takes the nearest copy with fewer
than eight loads. A new register hangs on the nearest clock leaf of its
domain with fewer than eight sinks, takes the nearest scan enable net with
room, and is inserted in the scan chain after the nearest register of its
own domain, so that no chain gains a change of domain. The chain views are
written again with the new positions. A net of the patch over the fanout
limit of 8 drives its loads through buffers, and a routed net that the
patch took over the limit hands only its new loads to a buffer.

A change that must stay in the metal layers sets ``ECO_SPARES = 1`` in its
``eco/CHANGE/settings.mk`` and is made from the spare cells of section 10.
Its copy is synthesized with the spare masters as the only gates (every
other gate is ``DONT_USE``), so that whatever the patch copies is already
in those masters, and the patch takes no more gates of a master than one
region holds. Where a changed data pin finds no one-gate patch in its own
fan-in, the difference between its routed and its new next state is built
by one gate from nets of the routed fan-in, and a second gate (an XOR, an
AND with an inverted input, an OR, or a multiplexer to a tie) joins it to
the routed data net, so that pins with the same difference share the first
gate. Among patches of equal size, masters with more spares left are
taken first.

After the new cells have their starting places, each of them, fanout
buffers included, takes the place of the nearest unused spare of its
master, which is a spare whose output is open and whose inputs other than
the clock are on the spares' tie nets. The spare keeps its name and place,
so that the base layers hold the same cells under the same names, and
``eco_spares.rpt`` gives the new cell that it stands for with its distance.
A new register takes only a spare flip-flop whose clock comes from the same
net ahead of the tree as the leaves of its domain, and it keeps that clock
pin and stays off the chains. A new tie cell hands its loads to a spare tie
net with room. A cell that the patch leaves without loads stays in place,
and fill is not taken out. The step fails and writes no database when a new
cell has no spare of its master within reach of its starting place, when a
cell is added, or when a cell of the start database is removed, moved or
given another master.
The reach is 150 um unless a change sets ``ECO_SPARE_REACH`` with its
reason. That distance adds 26 fF of wire, with which the weakest spare
(``o21ai_1``, three loads) switches in 0.55 ns at the slow corner, inside
the flow's 0.75 ns slew limit less its 20% margin. The spares used and the
tie nets that they left are dont_touch when the step ends.

A metal-only change has no repair session and no second pass, because no
cell may be added, sized or moved, so its timing is closed by the route
alone. The route step (``ECO_METAL_ONLY``) keeps fill and legalizes
nothing, routes only the nets whose connections the patch changed, keeps
every other wire as the start database has it, and adds no diode. The
kit's antenna rule adds up the ratios of every layer below the one where a
net's driver joins it, so a jumper does not help, and a net in violation is
routed again with its guides moved to Metal3 and below on the layer of the
same direction, where its driver joins its wire. After the route every
kept net with a non-default rule takes its wire again from the start
database, because the router writes kept wires back as default-width
segments while their rules are off for the route.

The ECO stage of section 8 then completes the change with release 1.1's
final database as its base. Its repair sessions repair only what misses a
limit, and its route keeps the wire of every net that the change does not
touch. The repair reads the extracted layout, in which the patch's nets
have no wire yet, so those nets take their placement estimate instead.
With hundreds of new cells, a kept wire is routed again only where it
runs on Metal1 over a new or moved cell or on Metal2 within 0.3 um of one of
its signal pins, since the router can route around a kept wire elsewhere. A
kept net whose wire the detailed router has taken up around the new routes
gets a global route of its own and is routed alone afterwards, with every
other wire kept, in a session of its own for each round.

The placement estimate of the new nets misses their routed delay (r14:
setup +0.239 ns before the route and -0.362 ns after it), and the
legalization moves routed cells that the repair upsized where they no
longer fit (r14: 9 cells, up to 72 um). A second pass of the same stage,
the ``CHANGE_post`` variant, therefore starts from the first pass's routed
result. Each cell of release 1.1 that differs from release 1.1 in master or
place is put back at its place, and where its new master does not fit
there beside the other cells of release 1.1, it takes its old master back
and is held. The routed result is then repaired on its extracted wires, and
setup is repaired again after each such return. The legalization keeps
every cell of release 1.1 locked and moves only cells of the ECO, buffers
of release 1.1 are never removed, and only what the pass changes is
routed, with the first pass's result as its base. The
first pass's route leaves guides only on the nets of its last round, so
each net takes back its guides from the first pass's global route or from
release 1.1, where it has the same terminals there. Buffering builds its
trees from those guides and can stop at a net whose guides miss a load
(RSZ-0074). Such a net is held and the repair starts again.

A change is signed off by its own configuration,
``signoff/regen_CHANGE.toml``, with the locked limits. It reads the patched
copy's design and its synthesized netlist, and its ``[frozen]`` table,
written by ``make change-frozen``, holds the ports, pins, pin order, outline
and the place of every cell of the start database that the change does not
remove. The removed cells are listed with their reason. The goals of the
ECO are no moved cell and fewer than 1% of the nets routed again. Release
1.2 met the first and missed the second with 1,056 nets against 541
(release notes in the integration notes, section 9.3).

Release 2.1 (``CHANGE=restart``) is the first metal-only change. It takes
the register region's spares (``ECO_SPARE_REGION = regs``), because the
registers that it changes, the read data port registers and the crossing
FIFOs' reset synchronizers (synthesis shares one of each clock between both
FIFOs), lie above the register file. Of that region's 20 spares, 8 have a
kept wire of another net on a pin (``spare_regs_1`` to ``_4``, ``_10``,
``_11``, ``_14`` and ``_16``), which leaves no ``or2_1``, ``a21oi_1`` or
``mux2_1``. The proved patch has four gates, counted below by master
against the region's usable spares, with the distance of the spare that
each gate took (``eco_spares.rpt``).

==============  =====  =============  ==========  ===================================
Master          Patch  Usable spares  Left after  Spare taken, distance from the gate
==============  =====  =============  ==========  ===================================
``nor2_1``      2      2              0           ``spare_regs_7``, 56 um (``RUN`` or
                                                  ``scan_mode``), ``spare_regs_8``,
                                                  79 um (read of ``ID``)
``nor2b_1``     1      1              0           ``spare_regs_9``, 126 um (raw reset)
``xor2_1``      1      1              0           ``spare_regs_15``, 203 um (read data
                                                  bit 2)
==============  =====  =============  ==========  ===================================

The ``ID`` of release 2.1 is 0x5247_4E37. The next value in sequence,
0x5247_4E34, clears two bits of the read data and sets one, which needs a
gate for the read of ``ID`` and one for each bit. The region's usable
spares hold one ``nor2b_1`` and one ``xor2_1`` and nothing else that
clears a bit on its own, so the value was chosen to set one bit only.
Four forms were tried before. A copy of the read data cones from the
spare-master netlist took 106 gates, of which 79 found no spare. The
difference form (one gate for the read of ``ID``, one per bit) took six
gates in the region's mix, but the route of that form met a kept Metal2
wire on the pin of ``spare_regs_14`` (``or2_1``), which no iteration
cleared (run r17a). With the spares that have such a wire left out, the
value 0x5247_4E34 needs five gates of the ``nor`` family where three are
usable. The read data register lies 203 um from its spare, beyond the
default reach, and its gate drives that one register pin, so the change
sets a reach of 220 um (``eco/restart/settings.mk``). The weakest master
that it uses reaches 0.6 ns output slew at the slow corner at 44 fF, which
leaves 40 fF, or 230 um of wire.

The goal on ``nets_rerouted`` follows from the patch and its spare mapping,
before any route. The patch makes 4 new nets. Six routed nets gain or lose
a pin: the read data net of bit 2, which now feeds the XOR, the two decode
nets of the read of ``ID``, ``ctrl_run`` and a buffered copy of
``scan_mode``, which gain a load, and the raw reset net, which drives the
``nor2b_1`` in place of both synchronizer pins. The four spares leave four
tie nets. The goal is therefore 14 nets, and every other net keeps its
wire.

10 Spare cells
==============

Release 2.0 carries spare gates and flip-flops, so that a later fix can be
made in the metal layers alone. ``flow/spare_cells.tcl`` inserts them after
the scan chains are stitched and before detailed placement, from
``flow/detail_place.tcl``. Each region below gets the same set of cells
next to its own logic, and ``make handoff`` lists every spare cell with its
place in ``regen.spares``.

10.1 Mix
--------

The mix follows release 1.2's functional ECO. Its final database holds 404
cells that release 1.1 lacks: the 373 cells of the proved patch, 23 buffers
added by repair and 8 antenna diodes. The patch's cells are counted by
function below, next to the spares of one region.

==============  ==========  ========  ==========  =========================================
Function        Release     Share of  Spares per  Masters
                1.2 patch   gates     region
==============  ==========  ========  ==========  =========================================
Flip-flops      48                    4           ``sg13g2_sdfrbpq_1``
NAND, NOR       162         50%       6           ``nand2_1`` (2), ``nand3_1``,
                                                  ``nor2_1`` (2), ``nor2b_1``
AOI, OAI        85          26%       4           ``a21oi_1`` (2), ``o21ai_1`` (2)
Inverters       41          13%       2           ``inv_1`` (2)
AND, OR         23          7%        1           ``or2_1``
XOR, XNOR       14          4%        1           ``xor2_1``
MUX             0           0%        1           ``mux2_1``
Buffers         0                     1           ``buf_2``
Total           373                   20
==============  ==========  ========  ==========  =========================================

The gates keep the patch's proportions at drive strength 1. The
multiplexer is added for the data flow, because a fix in a datapath unit
most often selects between two operands, which takes one ``mux2_1`` where
gates would take three. The buffer is added because release 1.2 needed 23
buffers from repair beyond its patch, and a metal-only change cannot add
one. Each region also holds six ``sg13g2_tielo`` and one ``sg13g2_tiehi``
for the spares' inputs.

10.2 Count and area
-------------------

Twelve regions of 20 spares and 7 tie cells give 240 spare cells, 48 of
them flip-flops, and 324 cells in all. The figures are derived below. The
trial figures come from the first ten regions on a copy of release 1.1's
placement. The scheduler and ingress regions were added after the review
of release 2.0 (REGEN design review, section 5), and the last row is
release 2.0's own floorplan with all twelve.

==================================  ============  ===========================
Quantity                            Value         Basis
==================================  ============  ===========================
Area of one region's cells          450.0 um2     LEF sizes
Area of all spare cells             5,399.6 um2   twelve regions
Starting utilization without them   51.89%        release 1.1, floorplan
Starting utilization with them      52.08%        ten regions, trial
Placed utilization without them     55.15%        release 1.1, placed
Placed utilization with them        55.34%        ten regions, trial
Starting utilization of release     52.88%        twelve regions, r16b
2.0 with them                                     (``check-utilization``)
==================================  ============  ===========================

Area does not bound the count, since each region adds only 0.02 points.
The count is set by what a metal-only change is for. It repairs a small
fault in one unit, a few gates and up to four bits of state in a region.
A change of release 1.2's size (373 cells, 30 new flip-flops in the loop
alone) cannot be made from spares and needs a respin, and a set large
enough for it would stay unused in every other unit.

10.3 Regions
------------

A unit's region is its registers, found by instance name, because synthesis
keeps the unit's name on registers only. The clk_smp logic on the notch
edges is every clk_smp register that lies nearer to that edge than to the
other one, which on the horizontal edge includes the residual FIFO's
storage and the slope's sign history. The spares are placed around the
centroid of the region's registers, in rows of 40 um, and detailed
placement legalizes them. The regions and the figures of a trial on a copy
of release 1.1's placement are listed below (distance of each spare from
its starting centre after detailed placement).

=========  ================  =========  =========  ===========  ============
Region     Registers         Clock      Count      Centre (um)  Distance,
                                                                mean / max
=========  ================  =========  =========  ===========  ============
window     ``u_window.*``    clk_core   1,281      509, 902     13.5 / 29.4
filter     ``u_filter.*``    clk_core   584        566, 904     14.1 / 26.4
loop       ``u_loop.*``      clk_core   577        1642, 1077   15.4 / 28.6
nco        ``u_nco.*``       clk_core   501        1170, 1075   13.8 / 27.1
slope      ``u_slope.*``     clk_core   434        733, 654     17.5 / 29.6
regs       ``u_regs.*``      clk_cfg    361        1049, 1219   14.8 / 33.4
sched      ``u_sched.*``     clk_core   \-         not in the   \-
                                                    trial
ingress    ``u_ingress.*``   clk_core   \-         not in the   \-
                                                    trial
res_fifo   ``u_res_fifo.*``  clk_core   21         1482, 810    13.1 / 24.6
ref_fifo   ``u_ref_fifo.*``  clk_core   1,213      739, 425     15.6 / 35.1
res_edge   horizontal edge   clk_smp    863        1644, 877    15.8 / 26.4
ref_edge   vertical edge     clk_smp    61         1025, 589    17.2 / 32.4
=========  ================  =========  =========  ===========  ============

The fences of section 3.2 are exclusive. A region whose registers lie
most often in a fence puts its spares in that fence if it has room, and
any other region keeps them outside every fence. Only the regs region is
fenced, since its clk_cfg registers lie most often in the register file
fence. Its spares start five rows inside that fence's north edge, 65 um
from the centroid of all of its registers (1051, 1284), which lies in the
AXI port fence. Detailed placement does not hold a cell to its fence, and
the margin keeps the spares inside it. The other regions keep their
spares outside every fence. The trial did not count the spares that lie
outside their fence after detailed placement.

10.4 Connections
----------------

The spare flip-flop is the scan flip-flop that the design uses. Its pins
are connected as listed below.

=========  ==============================  ===================================================
Pin        Connection                      Reason
=========  ==============================  ===================================================
CLK        the region's clock net before   the tree balances the spares with the region's
           the tree (``clk_core_g``,       registers, and a change needs no new clock branch
           ``clk_cfg_g``, ``clk_smp_g``)
RESET_B    ``sg13g2_tiehi``                held inactive; a change can move it to the region's
                                           synchronized reset
D          ``sg13g2_tielo``                the spare holds 0 after its first clock edge
SCE, SCD   ``sg13g2_tielo``                the spare stays off the scan chains
Q          open
=========  ==============================  ===================================================

Every input of a spare gate is tied low and its output is open. Each tie
cell drives at most 8 pins, the fanout limit. The spare flip-flops are kept
off the scan chains, so using one leaves the chains, ``regen.chains``,
``regen.scandef`` and ``regen.scan`` unchanged. The cost is test coverage.
The 48 spare flip-flops are never scan-tested, and a flip-flop that a change puts to
use can be observed only through the functional registers that it feeds.
The chain check accepts a scan flip-flop off the chains only by its
``spare_`` name.

The spare gates, the tie cells and the tie nets are dont_touch, so that no
repair, buffer removal or clock tree step resizes or removes them. The
spare flip-flops become dont_touch at the end of the clock tree stage
(``flow/cts.tcl``), because clock tree synthesis and the balancing must
move their clock pins to a leaf, and OpenROAD refuses to reconnect a pin
of a dont_touch instance (ODB-0369). Their other inputs are on dont_touch
nets. A change unsets dont_touch on the cells and nets that it uses.

A spare flip-flop that a change puts to use is clocked by ``scan_clk`` in
shift with its scan enable tied low, so it captures functional data on
every shift edge. Test generation must then treat it as a non-scan
register, whose state is unknown during shift. A change that uses one
keeps its name, since the frozen base layers compare cells by name, so the
chain check still accepts it off the chains by that name. The change must
therefore list it as a non-scan register in its record, its ``regen.spares``
(where it is shown in use) and the test notes, with the lost coverage.
Release 2.1 uses no spare flip-flop.
