..
   ===========================================================================
   r18_bench_sweep.rst : seed sweep of the bench and sign-off again
   ===========================================================================

====================================================
Run r18, seed sweep of the bench and sign-off again
====================================================

1 Runs
======

A sweep of every bench run over other seeds, after release 2.1 was signed
off, found failures in the benches of releases 2.0 and 2.1. Their causes
lie in the bench (design review section 7, verification section 11). The
bench was corrected, and both releases were signed off again with it on
their r17 databases. The runs are listed below.

=====  ===========  ==========================================================
Run    Commit       What ran
=====  ===========  ==========================================================
r18s   ``0ce2155``  ``scripts/bench_sweep/bench_sweep.py`` on the committed
                    benches of release 2.0 and of release 2.1's patched copy,
                    seeds 1 to 32 at clk_core 8.333 and 7.692 ns
r18    ``22f993e``  a fresh clone with a copy of r17's build folder: ``make
                    signoff``, ``make change-signoff CHANGE=restart`` and
                    ``make change-handoff CHANGE=restart``
=====  ===========  ==========================================================

2 Failures and their causes
===========================

The sweep of the committed benches failed in one run at most seeds on both
releases (``runs/r18_sweep_before.txt``):

.. code-block:: text

   FAIL run 6 clk_core 8.333 ns seed 12: BENCH FAIL 175125.8 ns after a core reset
        in the resume: egress 55.323 MS/s after the resume is below 99.5
   731 passed, 37 failed (12 runs, 32 seeds, clk_core 8.333,7.692 ns)     release 2.0
   720 passed, 48 failed (12 runs, 32 seeds, clk_core 8.333,7.692 ns)     release 2.1

The run is ``reset_cfg`` then ``resume_resets``, and its committed seed 4
passes at 8.333 ns. Probe lines in a scratch copy of the RTL and bench
printed every transfer at the ``ref_`` port, every residual written, and
every issue and grant. At seed 12 the core reset was released at
168,247.4 ns on the clk_core side and 168,250.8 ns on the clk_smp side, and
the bench's converter model, switched off through the reset, still drove
``ref_ready`` high:

.. code-block:: text

   DBG 168355786 tb uncounted take pair 0
   DBG 168365786 tb uncounted take pair 1
   DBG 168510786 smp res pair 2 keep 1 fetch 6 wr_rst 1
   DBG 168550786 smp res pair 0 keep 1 fetch 7 wr_rst 1

Pairs 0 and 1 therefore lost the residual of their first sample, and their
first residual released fetch 7 with ``d`` of 1, the lost-residual case of
specification section 3.6. At seed 13 the first new sample came at
168,357.1 ns, after the model was on again, and pair 0's first residual
carried fetch 6. The design's counts restarted together in both seeds. The
drain at the end counts 22 samples and names pairs 4 and 5 short, because
it splits the total from pair 0.

With only that fix, seeds 41 to 60 found a second failure at seeds 49 and
60 on both releases (``reset_smp`` then ``mute_smp_reset``, "pair 5 sent
only zeros after the reset"). Probes showed pairs 4 and 5 fetching rows
103 to 107 and 148 to 153 after the reset, which the case ``latency4``
never loads, so their taps were 0.

3 Bench changes
===============

The converter model holds ``ref_ready`` low while it is off, the reset
tests load every row of the case's set that the case leaves out, and
``resume_resets`` gains a core reset with the converter pulling through it
after seven open-loop fetches (verification section 11.3). The changes are
in ``tb/regen_tb.sv`` and in ``eco/restart/30_tb.patch``. The new trial
failed on a scratch RTL copy that keeps owed residuals, at seeds 4 and 5:

.. code-block:: text

   BENCH FAIL 98848.8 ns after a core reset with the converter pulling: egress 55.323 MS/s
        after the resume is below 99.5
   BENCH FAIL 101428.8 ns after a core reset with the converter pulling: 2 residuals lost
        after the resume (lock bits 0f at 64 residuals)

4 Sign-off again
================

r18 ran in a fresh clone of ``22f993e`` with a copy of r17's build folder.
The first attempt, at ``cac68df``, started the flow again from synthesis,
although the flow stamps found every stage unchanged. The flow writes
``clock_period.txt`` from the constraints and compares their dates, and
the clone's files were newer than the copied file. The attempt was stopped
in global route, and ``scripts/flow_stamp.py`` now keeps that file and the
stage logs with their stages. In the second attempt every base stage and
release 2.0's ECO stage were kept, and only the GDS merge, which the flow
always repeats, ran again. Release 2.1's ECO stage was built again because
its bench patch and ``scripts/change.mk`` changed, and its final DEF equals
r17's (MD5 ``6c349976d1cd1f7edb60e7a66ce2831a``). Release 2.0's DEF is
r16's (``555d1d36fa10ac63c909b912f95f9067``).

The figures of r18 are listed below against those of r17, from the
sign-off reports and the own-check logs.

======================================  ==============================  ==============================
Figure                                  r17                             r18
======================================  ==============================  ==============================
release 2.0 verdict                     SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed
release 2.1 verdict                     SIGNOFF PASS, 31 passed         SIGNOFF PASS, 31 passed
own checks                              every one                       every one, the sweeps included
bench sweep, 32 seeds, 2.0 and 2.1      not run (37 and 48 of 768 fail  768 and 768 of 768
                                        on these benches)
bench and gatesim, each release         18 of 18, 24 of 24              18 of 18, 24 of 24
branches covered, 2.0 and 2.1           386 and 387 of 388              386 and 387 of 388
mutants caught, each release            29 of 30, 18 of 20              29 of 30, 18 of 20
setup, hold, 2.0                        +0.0013, +0.055 ns              +0.0013, +0.055 ns
setup, hold, 2.1                        +0.0037, +0.055 ns              +0.0037, +0.055 ns
2.1 frozen, nets routed again           0 changes, 14                   0 changes, 14
2.1 power, IR drop                      74.08 mW, 0.18%                 74.08 mW, 0.18%
simulation of the 12 runs, 2.0 and 2.1  5.4 and 9.3 s                   4.2 and 6.8 s
======================================  ==============================  ==============================

``make change-handoff CHANGE=restart`` built and read back every view, and
its LEF file is byte-identical to r17's. The list of changed mask layers
names the same nine layers (Metal1 to Metal5, Via1 to Via4). ``signoff run
--release`` on the r18 databases gave SIGNOFF PASS with 32 passed for
release 2.1 and 31 passed for release 2.0 (``runs/r18_release.txt``). A CI run of ``.ci/run`` in a
fresh clone of ``43c3f90`` with an empty ``HOME`` passed 14 of 14 steps,
the two sweeps included, in 20 min 13 s beside the release run.

5 Not checked
=============

The sign-off of both releases ran on r17's databases, not from an empty
build folder. The flow's inputs are unchanged since r17, which the stamps
confirm. A sweep of the reset point of ``rst_cfg_n`` or ``rst_smp_n`` alone
was not made beyond the seeds, and the fetches of rows that the bench never
writes were traced only in part (verification section 11.4).
