# REGEN reference regenerator

REGEN regenerates the reference signal that a satellite payload's cancelling
demodulator subtracts from its converter stream. Decided symbols for six
carrier pairs are shaped by a root-raised-cosine polyphase filter (512
phases, 12 taps, two roll-off sets in five SRAM macros, the ring of symbols
in a sixth), and a per-pair timing loop steers each pair's phase from the
residual that the canceller returns. The block is one flat level, `regen`,
in IHP SG13G2 at 120 MHz, built with OpenROAD-flow-scripts and the
project's own Tcl hooks on an L-shaped outline.

![routed layout](runs/r17_routed.png)

The picture shows the routed design of run r17 (release 2.1, the same
cells and places as release 2.0): SRAMs in dark grey, window blue, filter
red, NCO green, loop yellow, slope cyan, registers purple, FIFOs orange,
spare cells magenta (drawn larger), other cells light grey. The southeast
quarter is the notch for the converter interface.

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
| 2.1 | `75dedd3` | a start without a drain (`CTRL.RUN` at 0 empties both crossing FIFOs), a metal-only change on four of release 2.0's spare cells | **signed off**, SIGNOFF PASS with every own check and base layers frozen, release verdict SIGNOFF PASS | r17 ([runs/r17_release21.rst](runs/r17_release21.rst)) | `make signoff`, then `make change-signoff change-handoff CHANGE=restart` |

Release 2.1 is the current release and is **signed off**. It lets
`CTRL.RUN` be cleared and set again without a drain by the converter
(specification section 3.6), and `ID` reads 0x5247_4E37. The change is
made in the metal layers alone on four spare cells of release 2.0 (plan
section 9). Run r17 rebuilt release 2.0 with `make signoff` from a fresh
clone of `5495cbb` and an empty build folder (SIGNOFF PASS, the DEF of
r16), and then, moved to `75dedd3`, ran `make change-signoff
CHANGE=restart` in the same folder: SIGNOFF PASS with every own check,
no cell added, removed, resized or moved, and 14 nets routed again as the
patch predicts ([runs/r17_release21.rst](runs/r17_release21.rst)).
`signoff run --release` gave SIGNOFF PASS
([runs/r17_release.txt](runs/r17_release.txt)), and `make change-handoff`
built and read back every view ([runs/r17_handoff.txt](runs/r17_handoff.txt)).
Only Metal1 to Metal5 and Via1 to Via4 differ from release 2.0. The
abstract has release 2.0's size and the same 225 pins with identical
shapes, but 4 more Metal4 obstruction rectangles of its 3,759, where
the change's wires run, so the LEF file is not identical to 2.0's. Setup
meets its limit by 3.7 ps.

Releases 2.0 and 2.1 are footprint- and pin-compatible with release 1.1:
the outline, pins and pin order, macro places, power grid, clock
structure, modes and `NUM_PAIRS` stay as they are. Each residual carries
the fetch that it releases, so a pair that open-loop fetches put ahead is
back in step at its next residual (specification section 3.6), which
releases 1.1 and 1.2 missed (verification section 8).

## Targets

The targets of the specification are listed below against the measured
results of releases 2.0 and 2.1, each with the run that gave it (the
releases table and the release notes give the earlier ones).

| Target | Limit | Release 2.0 | Run | Release 2.1 | Run |
|---|---|---|---|---|---|
| Egress (bench_egress_msps) | at least 99.5 MS/s | 100 | r16 sign-off | 100 | r17 sign-off |
| Egress after an open-loop resume (bench_min_resume_egress_msps) | at least 99.5 MS/s | 99.8 | r16 sign-off | 99.8 | r17 sign-off |
| Egress after a start without a drain (bench_min_restart_egress_msps) | at least 99.5 MS/s | 3.9 to 55.8 (a stop needed a drain) | `runs/r17_restart_bench_20.txt` | 99.8 | r17 sign-off |
| Bench, coverage | every run, 90% lines and branches | 18 of 18, 100% lines, 99.5% branches | r16 sign-off | 18 of 18, 100% lines, 99.7% branches | r17 sign-off |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | r16 sign-off | 29 of 30, 18 of 20 | r17 sign-off |
| Placed cells | about 32,000 | 57,080, with 324 spare and tie cells | r16 sign-off | the same cells, 4 spares in use | r17 sign-off (`frozen`) |
| Starting utilization of the L core | 52% | 52.88% with the spare cells | r16 (`check-utilization`) | 52.88% | r17 (`check-utilization`) |
| Placed setup slack, slow corner | at least -0.42 ns | -0.040 ns | r16b (`check-placed`) | not placed again (metal-only) | \- |
| Setup slack, every mode, slow corner | at least 0 ns | +0.001 ns (func and capture, `run_core` to the NCO operand load) | r16 sign-off | +0.004 ns (the same path) | r17 sign-off |
| Hold slack, every mode and corner | at least 0 ns | +0.055 ns (shift, fast corner, `ref_i[6]`) | r16 sign-off | +0.055 ns (the same port) | r17 sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met | r16 sign-off | met | r17 sign-off |
| Skew per domain, every mode and corner | at most 0.6 ns | 0.563 ns (clk_smp, func and capture, slow corner) | r16 (`check-clocks`) | 0.563 ns | r17 (`check-clocks`) |
| Insertion delay from the block pin, every mode | at most 2.7 ns | 2.422 ns (clk_core, func and capture, slow corner) | r16 (`check-clocks`) | 2.423 ns | r17 (`check-clocks`) |
| Static IR drop per rail | at most 3% | 0.175% (2.1 mV, VDD) | r16 sign-off | 0.18% (2.1 mV, VDD) | r17 sign-off |
| DRC and LVS with the kit's decks | no violation | pass, pass | r16 sign-off | pass, pass | r17 sign-off |
| Netlist simulation and equivalence | every run, proved | pass | r16 sign-off | pass | r17 sign-off |
| Die area (goal) | 3,168,000 to 3,233,000 um2 | 3,200,602 um2 | r16 sign-off | 3,200,602 um2 | r17 sign-off |
| TopMetal2 | unused; TM2.bR spacing | no shape | r16 (`check-topmetal2`) | no shape | r17 (`check-topmetal2`) |
| Base layers (goal of the change) | no cell added, removed, resized or moved; nets routed again at most 14 | \- | \- | 0, 0, 0, 0; 14 nets | r17 sign-off (`frozen`, `goals`) |

## Use

The tools that the project needs are installed on the build machine:
`signoff` (the sign-off command, which is the project's sign-off; only its
SIGNOFF PASS is signed off), Yosys with its built-in `read_slang` and its ABC
(`yosys-abc`, which the ECO patch script runs), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout and a Python with its module (`$PYTHON_EXE`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), GNU make and Python 3.

The test command is `make ci`, which `.ci/run` calls after installing make
and Python. It checks that the model regenerates the committed cases, runs
`signoff run signoff/regen.toml --only lock,design,bench,coverage,mutants`,
the same bench on release 2.1's patched copy with
`signoff/regen_restart.toml` (and the check that its model writes the
committed cases), the mask-comparison script's self-test, the controller
and four-state simulations on RTL, the flow through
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
| `make change-copy change-eco change-signoff change-handoff CHANGE=name` | a functional ECO of the released database from the patches in eco/name (plan section 9); a change whose `eco/name/settings.mk` sets `ECO_SPARES = 1` is made in the metal layers alone on the spare cells |
| `make change-paths change-masks CHANGE=name` | slack of the paths in eco/name/paths.txt before and after a change, and its mask layers against the start's GDS |

`build/` holds every result and is never committed. `handoff/` keeps the
scan-chain description as the chip team's view: `regen.chains` and
`regen.scandef`, written by `flow/scan_stitch.tcl`, which the sign-off
command's `rebuilt` check compares with the ones that the flow builds
again, and `regen.scan`, the chains with the test protocol, written by
`scripts/handoff_chains.tcl`.
