..
   ===========================================================================
   r05b_eco_rework.rst : the ECO stage reworked on the r05 database
   ===========================================================================

===========================================
r05b: the ECO stage reworked on r05's base
===========================================

1 Run
=====

The ECO stage was run again on the routed base database of r05 (frozen RTL
``4fed963``), in a work folder of its own, while its scripts were changed
step by step. The base database is r05's and was not rebuilt. The sessions
ran on 4 threads and the detailed route on 6.

2 Cause of the r05e setup miss
==============================

r05e, the ECO variant of r05, missed setup by 0.341 ns on two endpoints
from ``sym_pair[2]`` to ``u_ingress.accepted_count``. Its record blamed the
buffer that the shift session had put at the ``clk_core`` port. That buffer
did add 0.45 ns of insertion, but an input budget counts from the mean clock
arrival, so it moves the launch and the capture alike. The path itself shows
the cause. In the database of r05e the port net ``sym_pair[2]`` drives a
delay cell, ``hold9466`` (``sg13g2_dlygate4sd3_1``), that hold repair put
there in the shift session, where the port is timed on ``scan_clk`` with the
tester's budget and ``clk_core`` is no clock. The first trial of this run
(ECO with the clock-port fix) repeated it with ``hold9495``:

.. code-block:: text

                            3.750    6.179 v input external delay
     2    0.029    0.057    0.036    6.215 v sym_pair[2] (in)
     1    0.032    0.197    0.786    7.001 v hold9495/X (sg13g2_dlygate4sd3_1)
     5    0.039    0.206    0.314    7.318 v input2689/X (sg13g2_buf_1)
    ...
                                    -0.397   slack (VIOLATED)

Each mode is repaired in a session of its own, because an SDC read on top
of another keeps the first one's case analysis. A session therefore cannot
see the other modes' setup. The func session now lists the nets of every
func path with less than 1.0 ns of setup slack (about one delay cell at the
slow corner), and the capture and shift sessions hold those nets with
``set_dont_touch`` while they repair. With a bound of 0.5 ns the list missed
``sym_pair[2]`` (168 nets), and the delay cell came back. With 1.0 ns (635
nets) it did not.

3 Routing of the ECO
====================

Two ways of keeping the routed wires were tried, and both failed.

- Detailed routing over the kept wires stopped at once on wires that the
  router had written itself, at the off-grid SRAM pins, on nets that the ECO
  had not touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1959.84, 1277.77)
    end=(1960.32, 1235.22), layer Metal2 on net net299

- With the wires of every net on an SRAM or block pin removed as well (1,402
  nets), the router's first pass over the kept wires counted 309,940
  violations at 80% of the die after 4 minutes 43 seconds, and the run was
  stopped.

The stage now keeps the global route instead. The incremental global router
reads the routed database's guides for every net, each net that the repair
changed is made again under its own name so that the router takes it, and
the changed nets are routed globally around the rest. Every signal wire is
then removed, and the design is routed again in detail along those guides,
with the flow's antenna repair, fill and finish. Before, a fresh global
route gave every net new guides.

4 Results
=========

The table below compares the slow-corner func setup slack that the ECO's
own extraction gives at each step. On the unchanged database that
extraction agrees with sign-off (-0.073 ns in both, a recovery check). A
dash means the step was not measured.

=========================================  ===========  ===========  ===========
Step                                       No hold of   Hold under   Hold under
                                           func nets    0.5 ns       1.0 ns
=========================================  ===========  ===========  ===========
before the ECO                             -0.073 ns    -0.073 ns    -0.073 ns
after the func session                     +0.327 ns    +0.327 ns    +0.327 ns
after the shift session, before routing    \-           -0.120 ns    +0.388 ns
after the detailed route                   -0.397 ns    \-           +0.198 ns
=========================================  ===========  ===========  ===========

With the hold of func nets the ECO's report after the route reads as
follows (``eco_timing.rpt``; fanout counts the antenna diodes, which
sign-off leaves out):

.. code-block:: text

    mode     corner  setup_ns   hold_ns   slew    cap fanout
    func     slow      0.198     0.301      0      0      8
    func     fast      2.715     0.090      0      0      8
    capture  slow      0.198     0.308      0      0      8
    capture  fast      2.715     0.090      0      0      8
    shift    slow     16.799     0.299      0      0      8
    shift    fast     18.153     0.073      0      0      8

The new detailed route took 0.19 ns of the 0.388 ns that the repair left,
which the setup margin of 0.30 ns was set to cover. The ECO changed 114
cells and 189 nets. The sign-off command was not run on this variant,
because the rebuilt run r06 carries the same ECO and went through the
complete sign-off run. The detailed route with antenna repair took about 45 minutes on 6
threads beside other jobs.
