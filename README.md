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

The picture shows the routed six-pair design of run r06 with the ECO stage
applied: SRAMs in dark grey, window blue, filter red, NCO green, loop
yellow, slope cyan, registers purple, FIFOs orange, other cells light grey.
The southeast quarter is the notch for the converter interface.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the
implementation plan in [doc/plan.rst](doc/plan.rst), the review results in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), integration notes and the
hand-off views in [doc/integration.rst](doc/integration.rst) and the runs in
[runs/runs.rst](runs/runs.rst).

## Status

The design is **not signed off**. One miss is open: the slew at one SRAM
write-data pin (`u_coef0` `A_DIN[15]`, 0.661 ns against the macro's
0.595 ns at the slow corner), listed in `signoff/pending` with its cause.
It is driven by a hold delay cell over about 224 um of wire and meets the
limit on the flow's own route, and the ECO stage's new detailed route
lengthens it; three attempts in the ECO stage missed it.

`make signoff` was run from a clean checkout (run r06, record in
[runs/r06_clean_signoff.rst](runs/r06_clean_signoff.rst)). Its sign-off
run on the ECO variant ended in SIGNOFF FAIL with 29 checks passed and that
one item failed. Setup, hold and recovery pass in all three modes at every
corner (worst setup +0.338 ns, worst hold +0.098 ns), as do the kit's DRC
and LVS decks, routing, antennas, the power grid, static IR drop, power,
equivalence, the RTL match, crossings, structure, the bench on RTL and both
netlists, coverage, mutants, the rebuilt chain description and the
die-area goal. Every project check in `make own-checks` passes.

Release 1.0 is declared on the database of run r06 (ECO variant, first
pass), built by `make signoff` from commit `9ea692a` (base flow from
`d6717b3`, whose stage inputs are the same). It delivers the views of
`make handoff` built from that database and read back
([runs/r06_handoff.txt](runs/r06_handoff.txt)): GDS, LEF with the notch,
Liberty at the slow, typical and fast corners, netlists with and without
supply pins, SPEF per corner, standalone SDC for func, shift and capture,
and the scan-chain description with its test protocol. The release check
on that database is in [runs/r06_release.txt](runs/r06_release.txt).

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
results, each with the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Egress (bench_egress_msps) | at least 99.5 MS/s | 100 | r06 sign-off, workload run |
| Bench, coverage | every run, 90% lines and branches | 18 of 18 items, 100% lines, 99.4% branches | r06 sign-off |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | r06 sign-off |
| Placed cells | about 32,000 | 54,761 at 8 pairs; 55,543 at 6 pairs after the ECO | r01, r06 |
| Starting utilization of the L core | 52% | 51.9% (cells and macros over the L core at the floorplan) | r06 (`check-utilization`) |
| Placed setup slack, slow corner | at least -0.42 ns | +0.019 ns | r06 (`check-placed`) |
| Setup slack, every mode, slow corner | at least 0 ns | +0.338 ns | r06 sign-off |
| Hold slack, every mode and corner | at least 0 ns | +0.098 ns | r06 sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 1 pin over slew (`u_coef0` `A_DIN[15]`, 0.661 ns against 0.595 ns); capacitance and fanout met | r06 sign-off |
| Skew per domain, every mode and corner | at most 0.6 ns | 0.570 ns (clk_core, func and capture, slow corner) | r06 (`check-clocks`) |
| Insertion delay from the block pin, every mode | at most 2.7 ns | 2.514 ns (clk_core, func and capture, slow corner) | r06 (`check-clocks`) |
| Static IR drop per rail | at most 3% | 0.077% VDD, 0.055% VSS, supplies ideal at the TopMetal1 pins | r06 sign-off `ir` |
| DRC and LVS with the kit's decks | no violation | pass, pass | r06 sign-off |
| Die area (goal) | 3,168,000 to 3,233,000 um2 | 3,200,602 um2 | r06 sign-off |
| TopMetal2 | unused; TM2.bR spacing | no shape | r06 (`check-topmetal2`) |

## Use

The tools that the project needs are installed on the build machine:
`signoff` (the sign-off command, which is the project's sign-off; only its
SIGNOFF PASS is signed off), Yosys with its built-in `read_slang`, OpenROAD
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
| `make own-checks` | the own post-layout checks on the final database |
| `make signoff` | rebuilds the level to GDS with the ECO stage, runs `signoff run` and the own checks |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode, scan chains, manifest |

`build/` holds every result and is never committed. `handoff/` keeps the
scan-chain description of the frozen design as the chip team's view:
`regen.chains` and `regen.scandef`, written by `flow/scan_stitch.tcl`,
which the sign-off command's `rebuilt` check compares with the ones that
the flow builds again (equal on r06), and `regen.scan`, the chains with
the test protocol, written by `scripts/handoff_chains.tcl`.
