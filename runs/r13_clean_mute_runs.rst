..
   ===========================================================================
   r13_clean_mute_runs.rst : clean runs of the reference mute ECO
   ===========================================================================

=============================================================
r13 and r14: clean runs of the reference mute ECO to sign-off
=============================================================

1 Runs
======

Four runs decided the state of release 1.2. Each clean run started in a
fresh clone with an empty build folder and ran ``make mute-signoff``, then
``make mute-handoff`` and ``signoff run signoff/regen_mute.toml
--release``, with 4 threads for the patch and repair sessions and 6 for the
detailed route and the finish. r13 and r14 ran at the same time on the
machine's 15 cores.

=====  ===========  =====================================================
Run    Commit       What ran
=====  ===========  =====================================================
r13    ``a8cbdae``  clean run, the proved patch of r11t with the repair
                    that reads the patch's nets at their estimate
r13p   working      the ECO-friendly patch (section 2), from synthesis to
                    the ECO placement, on r08's database
r14    ``f57a29e``  clean run with the ECO-friendly patch
r14k   working      r14's repaired database placed again with the routed
                    cells kept in place (section 5) and routed, stopped in
                    its first rescue round
=====  ===========  =====================================================

Both clean runs rebuilt release 1.1 with a final DEF and netlist
identical to r08's (MD5 ``806e31dd`` and ``980ce5e4``), in 107 and 103
minutes with the two runs sharing the machine.

2 The ECO-friendly patch
========================

On r11t and r13 the patch copied the whole register read path (about 150
gates) and removed about 150 routed gates, because synthesis merged the new
``REF_MUTE`` read into the read mux, and ``u_loop.hold1`` took a copy of 48
gates for the same reason. From ``f57a29e`` the patched RTL gives each
change to a routed register a net of its own with a ``keep`` attribute,
which is how RTL is written for an ECO:

- ``u_regs.read_change`` holds the read data change (the ``ID`` bits of
  release 1.2 and ``REF_MUTE``), and ``ref_mute_read`` the read of the new
  address. The read data register loads ``read_value ^ read_change`` and
  the release 1.1 read mux is left as it was.
- ``u_loop.head_muted`` feeds ``hold1 <= loop_hold || head_muted``.

``flow/eco_patch.py`` then takes a one-gate patch on the routed data net
unless its new gates, each counted once, outnumber those of a copy (the
count had been a tree count, which rejected the patch of ``hold1``), and
looks the XOR difference up across the netlist, because synthesis left the
kept ``read_change[4]`` without loads and built its function again inside
the cone. The bench of the patched copy passed 18 of 18, coverage and
mutants passed with the same three survivors as before, and the proof
closed in 3 rounds.

The patch script's report, r13 against r14, is summarized below.

==============================  ==========  ==========
Figure                          r13         r14
==============================  ==========  ==========
changed data pins, one gate     2 of 41     40 of 41
gates copied (resubstituted)    434 (66)    321 (49)
inverters added                 20          4
routed cells removed            225         9
new cells of the patch          502         373
proof rounds, counterexamples   3, 327      3, 67
==============================  ==========  ==========

3 Repair, placement and route
=============================

The repair sessions read the patch's unrouted nets at their placement
estimate (``5e844b5``). r13 repeated r12p's figures exactly. The ECO
stage's counts and times are listed below (times from the logs' dates).

====================================  ==============  ==============
Figure                                r13             r14
====================================  ==============  ==============
func setup before and after repair    -1.744, +0.298  -1.014, +0.239
capture setup before and after        -0.281, +0.309  -0.457, +0.334
new or resized cells                  555             406
changed nets                          987             601
kept nets crossing a changed cell     425             303
nets routed again in detail           1,412           904
first detailed route                  44 min          36 min
nets routed again in rescue rounds    21 and 22       45 and 2      
ECO stage from synthesis to GDS       114 min         86 min
====================================  ==============  ==============

Both routes ended without violations in the router's count and passed
sign-off's ``routing``, ``antenna``, ``drc`` and ``lvs``.

4 Sign-off
==========

Both runs ended in ``SIGNOFF FAIL`` with 28 checks passed, ``frozen`` and
``goals`` failed and ``slack`` open. ``bench``, ``gatesim``, ``equiv``,
``rtl``, ``structure``, ``crossings``, ``clocks``, ``electrical``,
``power``, ``ir``, ``drc`` and ``lvs`` passed on both.

=========================  ===========  ============  ============
Item                       Limit        r13           r14
=========================  ===========  ============  ============
setup, func and capture    at least 0   -0.135 ns     -0.362 ns
endpoints below 0          0            3             5
hold, every mode, corner   at least 0   +0.019 ns     +0.018 ns
``ref_q[13]`` hold, shift  at least 0   +0.019 ns     +0.024 ns
cells_moved                0            13            9
nets_rerouted              541          2,018         992
cell area                  \-           920,360 um2   921,010 um2
=========================  ===========  ============  ============

Sign-off counted 537 cells added, 225 removed and 18 resized on r13, and
389 added, 9 removed and 17 resized on r14 (the patch and the repair's
buffers), of 55,821 and 55,888 placed cells. Slack per mode and corner is
listed below against release 1.1's database (r08).

================  =========  =========  =========  =========  =========  =========
Mode, corner      Setup r08  Setup r13  Setup r14  Hold r08   Hold r13   Hold r14
================  =========  =========  =========  =========  =========  =========
func, slow           +0.120     -0.135     -0.362     +0.195     +0.195     +0.195
func, typ            +2.043     +2.036     +2.037     +0.096     +0.096     +0.096
func, fast           +2.882     +2.878     +2.878     +0.044     +0.044     +0.018
capture, slow        +0.120     -0.135     -0.362     +0.195     +0.195     +0.195
capture, typ         +2.043     +2.036     +2.037     +0.096     +0.096     +0.096
capture, fast        +2.882     +2.878     +2.878     +0.044     +0.044     +0.044
shift, slow         +16.983    +16.965    +16.987     +0.178     +0.166     +0.175
shift, typ          +17.858    +17.840    +17.845     +0.084     +0.072     +0.081
shift, fast         +18.172    +18.159    +18.161     +0.026     +0.019     +0.024
================  =========  =========  =========  =========  =========  =========

``ref_q[13]`` had +0.026 ns on r08. r14's worst hold is
``ref_mute_core[3]`` in func at the fast corner (+0.018 ns), the new
registers that take ``REF_MUTE`` into clk_core. The largest capacitance
change on an untouched net was 23.7 fF on ``u_res_fifo.storage[7][14]``
(64.4 fF before) on r13 and 26.6 fF on ``res_i[7]`` (125.6 fF before) on
r14, both from coupling to the new routes.

``make mute-handoff`` built and read back every view on both databases.
On r14 (``runs/r14_handoff.txt``) the Liberty views agree with flat timing
within 1.3 ps, the SDC views give the database's setup and hold at the slow
corner to 0.1 ps, and the chains equal those in ``handoff/mute``. These
views are of a database that is not signed off.

``signoff run --release`` on r14's database ended in ``SIGNOFF FAIL``
with 29 checks passed and ``frozen``, ``slack`` and ``goals`` failed, since
the release bars admit no open item (``runs/r14_release.txt``).

5 Causes and fixes
==================

Setup. Both misses start at ``run_core`` and run through the routed
residual acceptance decode to the new ``u_loop.mute_count`` registers. On
r14 the routed ``fanout3014`` (drive 1, now 73.5 fF) feeds the new
``eco_mute_cell_254`` (a NAND3 of drive 1 with 0.72 ns of delay into 41
fF). The repair sessions read +0.239 and +0.298 ns on the estimate and the
routed layout 0.43 to 0.60 ns less. The ECO stage's own report after the
route reads the same figures as sign-off, so a repair round on the routed
ECO database, with the extracted wires, is the next fix. Not done.

Moved cells. The setup repair upsized routed buffers on long wires
(``wire8342`` to ``wire8352``, for example from ``sg13g2_buf_4`` to
``sg13g2_buf_8``) and one gate. Where the larger cell did not fit, the
legalization moved it, up to 72 um, which ``frozen`` and ``cells_moved``
count. Eight other routed cells were upsized in place, which the
checks accept. From
this commit ``flow/eco.tcl`` gives such a cell its old master back at its
old place when ``ECO_KEEP_PLACEMENT`` is set, which ``make mute-eco``
does, and legalizes the new cells around it again. On r14k the 9 cells
of r14 kept their place and their old master through the legalization,
and 900 nets were routed again in detail. The first route left 81 kept
nets without a wire and 9 violations (r14: 45 and 0), and the first rescue
round stayed at 76 violations (53 shorts and 14 spacing errors on Metal2)
through five iterations of about 10 minutes each. It was stopped as not
converging, and its cause was not traced. The fix is therefore not yet
shown on a routed database.

Nets routed again. The goal is 541 (1% of 54,132 nets). Three attempts
missed it: r09 (997, with a patch that the proof later showed wrong),
r11t and r13 (2,105 and 2,018 with the proved patch) and r14 (992 with
the ECO-friendly patch). r14's 373 new cells bring about 400 new nets, the
routed nets that take their loads and the kept nets that cross them add
the rest. The patch is close to the function's own size: 48 new
registers, the 30-bit hold counts with their decrement and select, and 32
gates at the filter output. The item stays open with r14's figure.

6 Not run
=========

r13p and r14k are working-checkout runs, and neither reached a routed
database. r13's release run was stopped, since r13 is not a release
candidate. No run has repaired setup on the
routed ECO database, so release 1.2 is neither signed off nor declared.
