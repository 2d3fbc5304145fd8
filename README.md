# REGEN reference regenerator

REGEN regenerates the reference signal that a satellite payload's cancelling
demodulator subtracts from its converter stream. Decided symbols for six
carrier pairs are shaped by a root-raised-cosine polyphase filter (512
phases, 12 taps, two roll-off sets in five SRAM macros, the ring of symbols
in a sixth), and a per-pair timing loop steers each pair's phase from the
residual that the canceller returns. The block is one flat level, `regen`,
in IHP SG13G2 at 120 MHz, built with OpenROAD-flow-scripts and the
project's own Tcl hooks on an L-shaped outline.

![routed layout](runs/r16_routed.png)

The picture shows the routed design of run r16 (release 2.0): SRAMs in dark
grey, window blue, filter red, NCO green, loop yellow, slope cyan,
registers purple, FIFOs orange, spare cells magenta (drawn larger), other
cells light grey. The southeast quarter is the notch for the converter
interface.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the
implementation plan in [doc/plan.rst](doc/plan.rst), the review results in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), integration notes, hand-off
views and release notes in [doc/integration.rst](doc/integration.rst) and
the runs in [runs/runs.rst](runs/runs.rst).

## Releases

The releases are listed below. Each is rebuilt by its command in a clean
checkout of its commit, and the release notes (integration notes, section
9) give the history of each.

| Release | Commit | Change | Status | Run | Rebuild |
|---|---|---|---|---|---|
| 1.0 | `98df6a2` | first release, six pairs | not signed off: SRAM input slew 0.661 ns against 0.595 ns | r06 | `make signoff` at `9ea692a` |
| 1.1 | `7487097` | flow only: shift clock balance, SRAM input buffers and track phase, ECO route of crossing nets | **signed off**, SIGNOFF PASS with every own check | r08 | `make signoff` |
| 1.2 | `b524b3f` | reference mute (`REF_MUTE`) as a functional ECO on release 1.1's database | not signed off: 1,056 nets routed again against the goal of 541, after three patches ([runs/r15_second_pass.rst](runs/r15_second_pass.rst)) | r15 | `make mute-signoff` |
| 2.0 | `f749af2` | respin: the mute in the RTL, the open-loop resume fixed at its cause, 240 spare cells | **signed off**, SIGNOFF PASS with every own check, release verdict SIGNOFF PASS | r16 ([runs/r16_release20.rst](runs/r16_release20.rst)) | `make signoff` |

Release 2.0 is the current release and is **signed off**. `make signoff`
from a fresh clone of `f749af2` (run r16) ended in SIGNOFF PASS with every
own check passing, `signoff run --release` on its database gave SIGNOFF
PASS ([runs/r16_release.txt](runs/r16_release.txt)), and `make handoff`
built and read back every view, the spare-cell list included
([runs/r16_handoff.txt](runs/r16_handoff.txt)). Setup meets its limit by
1.3 ps. Commits after `f749af2` change the functional ECO's spare-cell
mapping, which the release build does not run, and documents and `runs/`.

Release 2.0 is footprint- and pin-compatible with release 1.1: the
outline, pins and pin order, macro places, power grid, clock structure,
modes and `NUM_PAIRS` stay as they are. Its
`ID` register reads 0x5247_4E33. Each residual now carries the fetch that
it releases, so a pair that open-loop fetches put ahead is back in step at
its next residual and egress returns to the converter's rate
(specification section 3.6), which releases 1.1 and 1.2 missed
(verification section 8).

## Targets

The targets of the specification are listed below against the measured
results of each release, each with the run that gave it. Release 2.0's
figures come from the clean run r16 at `f749af2` unless another run is
named.

| Target | Limit | Release 1.1 | Run | Release 2.0 | Run |
|---|---|---|---|---|---|
| Egress (bench_egress_msps) | at least 99.5 MS/s | 100 | r08 sign-off | 100 | r16 sign-off |
| Egress after an open-loop resume (bench_min_resume_egress_msps) | at least 99.5 MS/s | 55.3 (probe, a listed miss) | verification section 8 | 99.8 | r16 sign-off |
| Bench, coverage | every run, 90% lines and branches | 18 of 18 items, 100% lines, 99.4% branches | r08 sign-off | 18 of 18, 100% lines, 99.5% branches | r16 sign-off |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | r08 sign-off | 29 of 30, 18 of 20 | r16 sign-off |
| Placed cells | about 32,000 | 55,500 at six pairs, final | r08 | 57,080, with 324 spare and tie cells | r16 sign-off |
| Starting utilization of the L core | 52% | 51.9% | r08 (`check-utilization`) | 52.88% with the spare cells | r16 (`check-utilization`) |
| Placed setup slack, slow corner | at least -0.42 ns | +0.089 ns | r08 (`check-placed`) | -0.040 ns | r16b (`check-placed`) |
| Setup slack, every mode, slow corner | at least 0 ns | +0.120 ns | r08 sign-off | +0.001 ns (func and capture, `run_core` to the NCO operand load) | r16 sign-off |
| Hold slack, every mode and corner | at least 0 ns | +0.026 ns (shift, fast corner, `ref_q[13]`) | r08 sign-off | +0.055 ns (shift, fast corner, `ref_i[6]`); `ref_q[13]` above +0.076 ns | r16 sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met | r08 sign-off | met | r16 sign-off |
| Skew per domain, every mode and corner | at most 0.6 ns | 0.560 ns | r08 (`check-clocks`) | 0.563 ns (clk_smp, func and capture, slow corner) | r16 (`check-clocks`) |
| Insertion delay from the block pin, every mode | at most 2.7 ns | 2.424 ns | r08 (`check-clocks`) | 2.422 ns (clk_core, func and capture, slow corner) | r16 (`check-clocks`) |
| Static IR drop per rail | at most 3% | 0.065% VDD, 0.069% VSS | r08 sign-off | 0.175% (2.1 mV, worst rail) | r16 sign-off |
| DRC and LVS with the kit's decks | no violation | pass, pass | r08 sign-off | pass, pass | r16 sign-off |
| Netlist simulation and equivalence | every run, proved | pass | r08 sign-off | pass | r16 sign-off |
| Die area (goal) | 3,168,000 to 3,233,000 um2 | 3,200,602 um2 | r08 sign-off | 3,200,602 um2 | r16 sign-off |
| TopMetal2 | unused; TM2.bR spacing | no shape | r08 (`check-topmetal2`) | no shape | r16 (`check-topmetal2`) |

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
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode, scan chains, spare-cell list, manifest |
| `make change-copy change-eco change-signoff change-handoff CHANGE=name` | a functional ECO of the released database from the patches in eco/name (plan section 9); `ECO_SPARES=1` takes every new cell from the spare cells |

`build/` holds every result and is never committed. `handoff/` keeps the
scan-chain description as the chip team's view: `regen.chains` and
`regen.scandef`, written by `flow/scan_stitch.tcl`, which the sign-off
command's `rebuilt` check compares with the ones that the flow builds
again, and `regen.scan`, the chains with the test protocol, written by
`scripts/handoff_chains.tcl`.
