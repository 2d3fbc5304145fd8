# REGEN reference regenerator

REGEN regenerates the reference signal that a satellite payload's cancelling
demodulator subtracts from its converter stream. Decided symbols for six
carrier pairs are shaped by a root-raised-cosine polyphase filter (512
phases, 12 taps, two roll-off sets in five SRAM macros, the ring of symbols
in a sixth), and a per-pair timing loop steers each pair's phase from the
residual that the canceller returns. The block is one flat level, `regen`,
in IHP SG13G2 at 120 MHz, built with OpenROAD-flow-scripts and the
project's own Tcl hooks on an L-shaped outline.

![routed layout](runs/routed.png)

The picture shows the routed six-pair design of run r08: SRAMs in dark
grey, window blue, filter red, NCO green, loop yellow, slope cyan,
registers purple, FIFOs orange, other cells light grey. The southeast
quarter is the notch for the converter interface.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the
implementation plan in [doc/plan.rst](doc/plan.rst), the review results in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), integration notes and the
hand-off views in [doc/integration.rst](doc/integration.rst) and the runs in
[runs/runs.rst](runs/runs.rst).

## Status

Release 1.2 adds a per-pair reference mute (`REF_MUTE`, specification
section 3.10) as a functional ECO on release 1.1's final database. It is
declared at commit `b524b3f` and is **not signed off**, because the ECO
routes 1,056 nets again where its goal is 541 (1% of the nets). Its
sources are patches in `eco/mute`, and `signoff/regen_mute.toml` signs it
off with the locked limits. The patched bench passes with 100% of lines,
99.5% of branches and 29 of 30 and 18 of 20 mutants caught. The ECO script
proves its patch against the resynthesized netlist with ABC before the
patch is used, and the patched RTL keeps each change to a routed register
on a net of its own, so that 40 of the 41 changed data pins take one gate
(plan section 9).

The ECO runs in two passes (plan section 9). The first adds the patch's
373 cells, removes 9, repairs and routes. The second puts every cell of
release 1.1 back at its place, repairs the routed result on its extracted
wires and routes only what it changes. The clean run r15 (commit
`b524b3f`, record in [runs/r15_second_pass.rst](runs/r15_second_pass.rst))
rebuilt release 1.1 identically to r08 and both passes from a fresh clone,
to a database identical to that of the working-checkout run r14p. The
complete sign-off run on r14p passed 28 checks, among them bench, gate
simulation, equivalence, crossings, clocks, DRC, LVS, power and drop.
Setup is +0.143 ns, hold +0.015 ns and no cell of release 1.1 moved, and
every own check passed on r15's database.
`slack`, `frozen` and `goals` failed there only on pending rows that had
nothing left to cover, which have left the list, and on the open goal.
`make mute-handoff` built and read back every view of r15's database
([runs/r15_handoff.txt](runs/r15_handoff.txt)), and `signoff run
--release` on it gave SIGNOFF FAIL with 30 checks passed, failing on the
open goal and on `record`, whose figures in `runs/signoff.csv` are still
r14's ([runs/r15_release.txt](runs/r15_release.txt)). One item stays open
in `signoff/pending`. Three patches missed the goal of routing fewer than 1%
of the nets again (997, 2,018 and 992), and the second pass adds 64 nets
to the last. The patch is close to the function's own size (48 new
registers, the 30-bit hold counts, 32 gates at the filter output), and its
new nets, the routed nets that take their loads and the kept wires that
cross the new cells add up to about 1,000.

The open-loop weakness of specification section 3.6 (egress near 55 MS/s
after an open-loop fetch with the converter at full rate) is in release
1.1 and 1.2 alike. `make probe-open-loop` shows it and fails (verification
section 8).

Release 1.1 is declared at commit `7487097` and is **signed off**.
`make signoff` from a fresh clone (run r08, record in
[runs/r07_clock_balance.rst](runs/r07_clock_balance.rst)) ended in
SIGNOFF PASS in func, shift and capture, with every project check in
`make own-checks` passing and `signoff/pending` empty. The run started at
`6548b6b`, whose flow stages read the same files as `7487097`, and its ECO
scripts were brought to `02433be` before its ECO stage. `7487097` changes
only the ECO's route of changed nets, which a database with nothing to
repair never reaches. The ECO stage found nothing over a limit and handed
the routed base database over unchanged, so that database is the release. The sign-off run recorded its figures in
[runs/signoff.csv](runs/signoff.csv), and `signoff run --release` on the
same database gave SIGNOFF PASS ([runs/r08_release.txt](runs/r08_release.txt)).
Release 1.1 delivers the views of `make handoff` built from that database
and read back ([runs/r08_handoff.txt](runs/r08_handoff.txt)):
GDS, LEF with the notch, Liberty at the slow, typical and fast corners,
netlists with and without supply pins, SPEF per corner, standalone SDC for
func, shift and capture, and the scan-chain description with its test
protocol. Commits after `7487097` change only documents and `runs/`.

Release 1.1 differs from 1.0 in the flow alone. The shift clock is
balanced between the cfg and core trees, each SRAM input that hold repair
left behind a far driver gets a buffer at the pin, the SRAMs sit at the
track phase that puts the most pins on Metal2 tracks, and the ECO stage
routes again only the nets that it changes and those whose wires cross a
cell that it changes or moves.

Release 1.0 was declared on the database of run r06 (ECO variant, first
pass, built from commit `9ea692a`) and was released without sign-off. Its
one open item was the slew at an SRAM write-data pin (`u_coef0`
`A_DIN[15]`, 0.661 ns against the macro's 0.595 ns at the slow corner),
driven by a hold delay cell over a long wire ([runs/r06_release.txt](runs/r06_release.txt)).

The ECO stage is shown on a real change by `make eco-demo`, which repairs
setup on the routed base database in a variant of its own and routes the
change incrementally (section 8 of the plan; figures in the run record).

RTL freeze is declared at commit `4fed963`, the last RTL change (pairs
restart at `RATE_NOM` after a core reset). At that RTL the starting
netlist at the floorplan holds 752,383 um2 of cells and the six SRAMs take
452,671 um2, a starting utilization of 51.9% of the L-shaped core (cells
and macros over the core, the one definition used throughout). The core is
2,322,418 um2, the 2,116.80 x 1,512.00 um die less its southeast quarter
inside a core margin of 10.08 um in x and 11.34 um in y. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets

The targets of the specification are listed below against the measured
results of each release, each with the run that gave it. Release 1.2's
figures come from the clean run r15, the reference mute ECO on release
1.1's database in two passes, and from the complete sign-off run r14p on
a database identical to r15's. It is not signed off (see Status).

| Target | Limit | Release 1.1 | Run | Release 1.2 (r15) |
|---|---|---|---|---|
| Egress (bench_egress_msps) | at least 99.5 MS/s | 100 | r08 sign-off, workload run | 100 |
| Bench, coverage | every run, 90% lines and branches | 18 of 18 items, 100% lines, 99.4% branches | r08 sign-off | 18 of 18, 100% lines, 99.5% branches |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | r08 sign-off | 29 of 30, 18 of 20 |
| Placed cells | about 32,000 | 54,761 at 8 pairs; 55,500 at 6 pairs, final | r01, r08 | 55,901 (flow report, cells other than fill) |
| Starting utilization of the L core | 52% | 51.9% (cells and macros over the L core at the floorplan) | r08 (`check-utilization`) | unchanged floorplan, 51.9% |
| Placed setup slack, slow corner | at least -0.42 ns | +0.089 ns | r08 (`check-placed`) | not placed again |
| Setup slack, every mode, slow corner | at least 0 ns | +0.120 ns | r08 sign-off | +0.143 ns (func and capture) |
| Hold slack, every mode and corner | at least 0 ns | +0.026 ns (shift, fast corner, output `ref_q[13]`) | r08 sign-off | +0.015 ns (func, fast corner, `ref_mute_core[3]`); `ref_q[13]` +0.023 ns |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met; worst SRAM input 0.200 ns against 0.595 ns | r08 sign-off | met |
| Skew per domain, every mode and corner | at most 0.6 ns | 0.560 ns (clk_core, func and capture, slow corner) | r08 (`check-clocks`) | 0.550 ns |
| cfg to core sinks under scan_clk in shift | at most 0.6 ns | 0.486 ns (slow corner) | r08 (`check-clocks`) | 0.490 ns |
| Insertion delay from the block pin, every mode | at most 2.7 ns | 2.424 ns (clk_core, func and capture, slow corner) | r08 (`check-clocks`) | 2.432 ns |
| Static IR drop per rail | at most 3% | 0.065% VDD, 0.069% VSS, supplies ideal at the TopMetal1 pins | r08 sign-off `ir` | 0.065% VDD, 0.069% VSS |
| DRC and LVS with the kit's decks | no violation | pass, pass | r08 sign-off | pass, pass |
| Netlist simulation and equivalence | every run, proved | pass | r08 sign-off | pass |
| Die area (goal) | 3,168,000 to 3,233,000 um2 | 3,200,602 um2 | r08 sign-off | 3,200,602 um2 |
| TopMetal2 | unused; TM2.bR spacing | no shape | r08 (`check-topmetal2`) | no shape |
| Cells moved by the ECO (goal) | 0 | \- | \- | 0 |
| Nets routed again by the ECO (goal) | under 1% (541) | \- | \- | 1,056, pending |

## Use

The tools that the project needs are installed on the build machine:
`signoff` (the sign-off command, which is the project's sign-off; only its
SIGNOFF PASS is signed off), Yosys with its built-in `read_slang` and its ABC
(`yosys-abc`, which the ECO patch script runs), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), GNU make and Python 3.

The test command is `make ci`, which `.ci/run` calls after installing make
and Python. It checks that the model regenerates the committed cases, runs
`signoff run signoff/regen.toml --only lock,design,bench,coverage,mutants`,
checks the release 1.2 copy's cases and runs `--only lock,design,bench` on
`signoff/regen_mute.toml`,
the controller and four-state simulations on RTL, the flow through
placement, the placed-database check (unconstrained endpoints, names that
match nothing, macro legality, supply connections), `signoff run --early`
on the placed database, and the floorplan and chain checks.

| Target | Does |
|---|---|
| `make cases` | regenerates the model's cases in tests/cases |
| `make bench` | sign-off bench check on RTL |
| `make synth floorplan place cts route finish` | flow stages into build/flow, kept while their inputs' content is unchanged |
| `make check-placed check-floorplan check-chains check-clocks check-utilization check-topmetal2` | the project's own database checks |
| `make occ-sim-rtl fourstate-rtl shift-sim` | the project's own simulations (netlist forms: `occ-sim-netlist`, `fourstate-netlist`) |
| `make self-tests` | shows each own check failing on a planted fault |
| `make eco` | the ECO stage on the routed database, written as the `eco` variant of the flow |
| `make eco-demo` | the ECO stage with a setup repair on a database that meets setup, as the `eco_demo` variant |
| `make own-checks` | the own post-layout checks on the final database |
| `make signoff` | rebuilds the level to GDS with the ECO stage, runs `signoff run` and the own checks |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode, scan chains, manifest |
| `make mute-copy` | the release 1.2 sources: eco/mute patches applied to a copy in build/mute |
| `make mute-cases-check` | the patched model writes every case of the copy again |
| `make mute-eco` | release 1.2 as a functional ECO on release 1.1's final database, the `mute` variant, and the repair of its routed result, the `mute_post` variant |
| `make mute-own-checks` | the own post-layout checks on the ECO database |
| `make mute-signoff` | rebuilds release 1.1 and the ECO, runs `signoff run` on `signoff/regen_mute.toml` and the own checks |
| `make mute-handoff` | the hand-off views of the ECO database, read back against `handoff/mute` |

`build/` holds every result and is never committed. `handoff/` keeps the
scan-chain description of the frozen design as the chip team's view:
`regen.chains` and `regen.scandef`, written by `flow/scan_stitch.tcl`,
which the sign-off command's `rebuilt` check compares with the ones that
the flow builds again (equal on r08), and `regen.scan`, the chains with
the test protocol, written by `scripts/handoff_chains.tcl`.
