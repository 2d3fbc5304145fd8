# REGEN reference regenerator

REGEN regenerates the reference signal that a satellite payload's cancelling
demodulator subtracts from its converter stream. Decided symbols for six
carrier pairs are shaped by a root-raised-cosine polyphase filter (512
phases, 12 taps, two roll-off sets in five SRAM macros, the ring of symbols
in a sixth), and a per-pair timing loop steers each pair's phase from the
residual that the canceller returns. The block is one flat level, `regen`,
in IHP SG13G2 at 120 MHz, built with OpenROAD-flow-scripts and the
project's own Tcl hooks on an L-shaped outline.

![routed layout](runs/r19_routed.png)

The picture shows run r19's routed design (release 2.2): SRAMs dark grey, window blue, filter red, NCO green,
loop yellow, slope cyan, registers purple, FIFOs orange, spare cells
magenta, other cells light grey. The notch in the southeast quarter holds
the converter interface.

The documents are the [specification](doc/specification.rst), the
[ports and registers](doc/interface.rst), the [plan](doc/plan.rst), the
[review results](doc/design_review.rst), the
[verification plan](doc/verification.rst), the
[integration and release notes](doc/integration.rst) and the
[runs](runs/runs.rst).

## Releases

The releases are listed below, each rebuilt by its command in a clean
checkout of its commit. Integration notes section 9 gives their history.

| Release | Commit | Change | Status | Run | Rebuild |
|---|---|---|---|---|---|
| 1.0 | `98df6a2` | first release, six pairs | not signed off: SRAM input slew 0.661 ns against 0.595 ns | r06 | `make signoff` at `9ea692a` |
| 1.1 | `7487097` | flow only: shift clock balance, SRAM input buffers and track phase, ECO route of crossing nets | **signed off**, SIGNOFF PASS with every own check | r08 | `make signoff` |
| 1.2 | `b524b3f` | reference mute (`REF_MUTE`) as a functional ECO on release 1.1's database | not signed off: 1,056 nets routed again against the goal of 541, after three patches ([runs/r15_second_pass.rst](runs/r15_second_pass.rst)) | r15 | `make mute-signoff` |
| 2.0 | `f749af2` | respin: the mute in the RTL, the open-loop resume fixed at its cause, 240 spare cells | **signed off**, SIGNOFF PASS with every own check, release verdict SIGNOFF PASS; a bench miss found after sign-off, fixed in the bench, signed off again with it (r18) | r16 ([runs/r16_release20.rst](runs/r16_release20.rst)) | `make signoff` |
| 2.1 | `75dedd3` | a start without a drain (`CTRL.RUN` at 0 empties both crossing FIFOs), a metal-only change on four of release 2.0's spare cells | **signed off**, SIGNOFF PASS with every own check and base layers frozen, release verdict SIGNOFF PASS; the same bench miss, signed off again with the fixed bench (r18) | r17 ([runs/r17_release21.rst](runs/r17_release21.rst)) | `make signoff`, then `make change-signoff change-handoff CHANGE=restart` at `8df45cd` |
| 2.2 | `8f604d2` | every symbol that the four-edge rule covers is taken (the ring is read in each fetch's own S0), 2.1's start without a drain in the RTL, a new layout from RTL | **signed off**, SIGNOFF PASS with every own check, release verdict SIGNOFF PASS | r19 ([runs/r19_release22.rst](runs/r19_release22.rst)) | `make signoff` |

Releases 1.0 to 2.1 share a fault of the symbol windows. An advance can
take a zero with a false underrun for a symbol that arrived in time, when
several pairs wait for the ring's read port at once, mostly at rates near
one symbol per fetch after decoder pauses (integration notes section 9.7).

Release 2.2 is the current release and is **signed off**. Each fetch now
reads its pair's oldest symbol from the ring in its own S0, so every symbol
accepted four or more clk_core edges before the S0 of the fetch that needs
it is taken (specification sections 3.2 and 7), and `ID` reads
0x5247_4E38. Release 2.1's start without a drain is part of the RTL. The
release is built from RTL on release 2.0's floorplan, pins, power grid and
clock structure, so its cells and abstract differ from release 2.1's, with
the same size, notch and pins. Run r19 built it from a fresh clone and an
empty build folder (`make finish eco` at `9d5b3a5`, then `make signoff` at
`8f604d2` with every stage kept): SIGNOFF PASS with every own check, and
SIGNOFF PASS from `signoff run --release`
([runs/r19_release22.rst](runs/r19_release22.rst)). The bench test
`symbol_deadline` fails on the RTL of release 2.1 at every seed and passes
on release 2.2.

Release 2.1's metal-only change (`eco/restart`, plan section 9) was made on
release 2.0's database, and its patches no longer apply to the sources.
It stays in the tree as the record of that change, outside the build and
CI, and runs at `8df45cd`.

Open points: the clk_smp skew meets its limit by 11 ps, the bench runs at
six pairs only, and three mutants survive as in release 2.0 (verification
section 7). Some earlier restart tests write `RES_LATENCY` while `RUN` is
set under `LOOP_HOLD`, which specification section 5 now excludes.

## Targets

The targets of the specification are listed below against the results of
releases 2.1 and 2.2, each with the run that measured it.

| Target | Limit | Release 2.1 | Run | Release 2.2 | Run |
|---|---|---|---|---|---|
| Egress (bench_egress_msps) | at least 99.5 MS/s | 100 | r17 sign-off | 100 | r19 sign-off |
| Egress after an open-loop resume (bench_min_resume_egress_msps) | at least 99.5 MS/s | 99.8 | r17 sign-off | 99.8 | r19 sign-off |
| Egress after a start without a drain (bench_min_restart_egress_msps) | at least 99.5 MS/s | 99.8 | r17 sign-off | 99.8 | r19 sign-off |
| Every symbol that the four-edge rule covers taken (`symbol_deadline`) | every trial | fails at every seed (64 of 64 runs, 2.1's RTL with 2.2's `ID`) | r19 (`bench_sweep.py`, run 12 alone) | passes | r19 sign-off |
| Bench, coverage | every run, 90% lines and branches | 18 of 18, 100% lines, 99.7% branches | r17 sign-off | 18 of 18, 100% lines (937 of 937), 99.7% branches (384 of 385) | r19 sign-off |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | r17 sign-off | 29 of 30, 18 of 20 | r19 sign-off |
| Bench sweep (own check), 12 runs, seeds 1 to 32, two periods | every run | 768 of 768 | r18 (`change-bench-sweep`) | 768 of 768 | r19 (`bench-sweep`) |
| Placed cells | about 32,000 | 57,080, with 324 spare and tie cells, 4 spares in use | r17 sign-off (`frozen`) | 55,662 other than fill, tap and antenna cells, with 324 spare and tie cells | r19 (layout picture script) |
| Starting utilization of the L core | 52% | 52.88% | r17 (`check-utilization`) | 52.56% with the spare cells | r19 (`check-utilization`) |
| Placed setup slack, slow corner | at least -0.42 ns | -0.040 ns (release 2.0's placement) | r16b (`check-placed`) | -0.036 ns | r19 (`check-placed`) |
| Setup slack, every mode, slow corner | at least 0 ns | +0.004 ns (func and capture, `run_core` to the NCO operand load) | r17 sign-off | +0.147 ns (func and capture, `u_coef3` read into its capture register) | r19 sign-off |
| Hold slack, every mode and corner | at least 0 ns | +0.055 ns (shift, fast corner, `ref_i[6]`) | r17 sign-off | +0.080 ns (shift, fast corner, `scan_in[6]`) | r19 sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met | r17 sign-off | met | r19 sign-off |
| Skew per domain, every mode and corner | at most 0.6 ns | 0.563 ns | r17 (`check-clocks`) | 0.589 ns (clk_smp, func and capture, slow corner) | r19 (`check-clocks`) |
| Insertion delay from the block pin, every mode | at most 2.7 ns | 2.423 ns | r17 (`check-clocks`) | 2.454 ns (clk_core, func and capture, slow corner) | r19 (`check-clocks`) |
| Static IR drop per rail | at most 3% | 0.18% (2.1 mV, VDD) | r17 sign-off | 0.071% (0.85 mV, VSS) | r19 sign-off |
| DRC and LVS with the kit's decks | no violation | pass, pass | r17 sign-off | pass, pass | r19 sign-off |
| Netlist simulation and equivalence | every run, proved | pass | r17 sign-off | pass (gatesim 24 of 24) | r19 sign-off |
| Die area (goal) | 3,168,000 to 3,233,000 um2 | 3,200,602 um2 | r17 sign-off | 3,200,602 um2 | r19 sign-off |
| TopMetal2 | unused; TM2.bR spacing | no shape | r17 (`check-topmetal2`) | no shape | r19 (`check-topmetal2`) |
| Base layers (goal of the change) | no cell added, removed, resized or moved; nets routed again at most 14 | 0, 0, 0, 0; 14 nets | r17 sign-off (`frozen`, `goals`) | \- (new layout) | \- |

## Use

The tools that the project needs are installed on the build machine:
`signoff`, the project's sign-off command (only its SIGNOFF PASS is signed
off), Yosys with `read_slang` and `yosys-abc`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout
with a Python that has its module (`$PYTHON_EXE`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), GNU make and Python 3.

The test command is `make ci`, which `.ci/run` calls after installing make
and Python. It checks that the model writes the committed cases, runs
`signoff run --only lock,design,bench,coverage,mutants`, the seed sweep
of the bench, the mask script's self-test, the controller and four-state
simulations on RTL, the flow through placement with the placed-database
check, `signoff run --early`, and the floorplan and chain checks.

| Target | Does |
|---|---|
| `make cases` | regenerates the model's cases in tests/cases |
| `make bench` | sign-off bench check on RTL |
| `make bench-sweep`, `make change-bench-sweep CHANGE=name` | every bench run at seeds 1 to 32 and clk_core 8.333 and 7.692 ns, on the sources or a change's patched copy |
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
scan-chain views `regen.chains` and `regen.scandef` (written by
`flow/scan_stitch.tcl`, compared by the sign-off's `rebuilt` check) and
`regen.scan`, the chains with the test protocol.
