..
   ===========================================================================
   runs.rst : table of flow and sign-off runs
   ===========================================================================

==========
REGEN runs
==========

1 Runs
======

Each run that decided something has a record beside this table. Slack is
the worst setup slack (WNS) and its total (TNS) at the slow corner in func
mode, hold is the worst hold slack at either corner, overflow is global
routing overflow, and area is standard-cell area without the macros. A dash
means the stage was not reached. From r03 on, slack is the sign-off
command's, with its own extraction, in every mode (for r05 the worst is a
recovery check), and area counts the antenna diodes but no fill. r05e is
the ECO stage's output of r05, r05b the reworked ECO stage on r05's base
(slack from the ECO's own extraction, no sign-off run), r06 the base
variant of the clean run (sign-off slack, electrical and clock checks only),
r06e1 its first ECO pass, through the complete sign-off run, and r06e3 its third ECO pass
(slack from the ECO's own extraction, no sign-off run). r07 and r08 are clean runs of the
flow with the shift clock balance, in which the ECO handed the base database over unchanged
(complete sign-off runs), and r07d the ECO stage on r07's base with a setup repair (slack from
the ECO's own extraction). The DRC column counts the router's violations and, from r03 on,
the kit's deck in the sign-off run. r09t is a trial of the functional ECO
with a made-up patch (the router's count after its route), and r09 the
reference mute of release 1.2 as a functional ECO on r08's final database,
through a complete sign-off run of ``signoff/regen_mute.toml``. r11 is a
clean run of the reference mute ECO with the proved patch, stopped by a
router crash in the ECO's detailed route, and r11t the same ECO in the
working checkout (sign-off's slack check only, DRC the router's count).
r12p repeats r11t's repair with the patch's nets estimated, to global route.
r13 and r14 are clean runs of the reference mute ECO through a complete
sign-off run, r13 with r11t's patch and r14 with the ECO-friendly patch,
r13p that patch in the working checkout as far as the ECO placement, and
r14k r14's repaired database placed again with the routed cells kept in
place, stopped in the route's first rescue round at 76 violations. r14p is
the second pass of the reference mute ECO on r14's database in the working
checkout (complete sign-off run), r15a the first pass with the cells of
release 1.1 kept in place in the working checkout, stopped in its route at
2 to 6 violations, and r15 the clean run of both passes. r16a is a trial
of release 2.0's flow on the RTL with the mute merged, before the resume
fix and the spare cells (working checkout, slack from the flow's own
estimate after global route), and r16b the release 2.0 RTL with the spare
cells through placement (the project's ``check-placed`` slack). r16 is
the clean run of release 2.0 at ``f749af2`` through ``make signoff``
(SIGNOFF PASS), in which the ECO handed the base database over unchanged.
r17 is a clean run of release 2.0 at ``5495cbb`` (the first row, SIGNOFF
PASS with r16's figures and DEF) followed in the same build folder by the
metal-only change of release 2.1 at ``75dedd3`` (the second row, its
complete sign-off run). r17a is the first metal-only form on a copy of
r16's database, stopped in its route at one short, and r17b the final form
on that copy through a complete sign-off run. r18 is the sign-off of
releases 2.0 and 2.1 again at ``22f993e`` with the corrected bench, on a
copy of r17's build folder in which every flow stage was kept (2.0's row)
and 2.1's ECO stage was built again to r17's DEF (2.1's row). r19a is
a trial of release 2.2's first RTL form in the working checkout (slack
from the flow's own estimate after global route), and r19 the clean run of
release 2.2 from ``9d5b3a5`` through ``make signoff`` at ``8f604d2``
(SIGNOFF PASS), in which the ECO stage repaired shift hold at the fast
corner.

=====  ==========  ===========  ========  ========  =======  ========  =====  ============  ==========================
Run    Pairs       Stage        WNS (ns)  TNS (ns)  Hold     Overflow  DRC    Area (um2)    Record
=====  ==========  ===========  ========  ========  =======  ========  =====  ============  ==========================
r01    8           placement    -12.77    n/a       -0.26    \-        \-     853,467       r01_trial_8pairs.rst
r02    6           route        +0.547    0         -1.031   0         0      878,173       r02_six_pairs_routed.rst
r03    6           final        -0.217    -1.766    -0.068   0         0      \-            r03_six_pairs_final.rst
r04    6           final        -0.262    -5.696    -0.035   0         0      885,378       r04_placement_repair.rst
r05    6           final        -0.073    -0.469    +0.004   0         0      884,504       r05_frozen_rtl.rst
r05e   6           ECO          -0.341    -0.562    +0.068   0         0      886,572       r05_frozen_rtl.rst
r05b   6           ECO          +0.198    0         +0.073   0         0      \-            r05b_eco_rework.rst
r06    6           final        +0.027    0         +0.029   0         0      915,469       r06_clean_signoff.rst
r06e1  6           ECO          +0.338    0         +0.098   0         0      917,230       r06_clean_signoff.rst
r06e3  6           ECO          +0.336    0         +0.093   0         0      \-            r06_clean_signoff.rst
r07    6           final        +0.120    0         +0.026   0         0      914,857       r07_clock_balance.rst
r07d   6           ECO          +0.256    0         +0.008   \-        0      \-            r07_clock_balance.rst
r08    6           final        +0.120    0         +0.026   0         0      914,857       r07_clock_balance.rst
r09t   6           ECO trial    \-        \-        \-       \-        8      \-            r09_reference_mute.rst
r09    6           ECO (mute)   +0.021    0         +0.024   \-        0      919,567       r09_reference_mute.rst
r11    6           ECO route    \-        \-        \-       \-        \-     \-            r11_proved_patch.rst
r11t   6           ECO (mute)   -1.992    n/a       +0.020   \-        0      \-            r11_proved_patch.rst
r12p   6           ECO global   \-        \-        \-       \-        \-     \-            r11_proved_patch.rst
r13    6           ECO (mute)   -0.135    -0.234    +0.019   \-        0      920,360       r13_clean_mute_runs.rst
r13p   6           ECO place    \-        \-        \-       \-        \-     \-            r13_clean_mute_runs.rst
r14    6           ECO (mute)   -0.362    -0.747    +0.018   \-        0      921,011       r13_clean_mute_runs.rst
r14k   6           ECO route    \-        \-        \-       \-        76     \-            r13_clean_mute_runs.rst
r14p   6           ECO (mute)   +0.143    0         +0.015   \-        0      \-            r15_second_pass.rst
r15a   6           ECO route    \-        \-        \-       \-        6      \-            r15_second_pass.rst
r15    6           ECO (mute)   +0.143    0         +0.015   \-        0      \-            r15_second_pass.rst
r16a   6           global rt.   +0.20     0         +0.08    0         \-     \-            r16_release20.rst
r16b   6           placement    -0.040    \-        \-       \-        \-     \-            r16_release20.rst
r16    6           final        +0.001    0         +0.055   0         0      942,013       r16_release20.rst
r17    6           final        +0.001    0         +0.055   0         0      942,013       r17_release21.rst
r17    6           ECO (2.1)    +0.004    0         +0.055   \-        0      942,013       r17_release21.rst
r17a   6           ECO route    \-        \-        \-       \-        1      \-            r17_release21.rst
r17b   6           ECO (2.1)    +0.004    0         +0.055   \-        0      942,013       r17_release21.rst
r18    6           final        +0.001    0         +0.055   0         0      942,013       r18_bench_sweep.rst
r18    6           ECO (2.1)    +0.004    0         +0.055   \-        0      942,013       r18_bench_sweep.rst
r19a   6           global rt.   +0.17     0         +0.07    0         \-     \-            r19_release22.rst
r19    6           final        +0.147    0         +0.080   0         0      937,094       r19_release22.rst
=====  ==========  ===========  ========  ========  =======  ========  =====  ============  ==========================
