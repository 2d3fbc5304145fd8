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

The picture shows the routed six-pair design of run r05 with the ECO stage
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

The design is **not signed off**. The complete `signoff run` was made on the
routed full-size design in all three modes, on the flow's final database of
run r05 and on the ECO stage's output of the same run. Both end in SIGNOFF
FAIL with 27 checks passed. The base variant misses recovery by 0.073 ns
on 8 reset endpoints, capacitance on 10 pins (worst 416 fF against 300
fF), slew on 4 and the port-buffer rule on 12 scan ports. The
ECO variant, which the configuration signs off, meets recovery, hold and
the port-buffer rule but misses setup by 0.341 ns on 2 endpoints, because
the ECO stage put a buffer into the clk_core root; it also misses two SRAM
pin slews and one SRAM pin load by 3% or less. The kit's DRC and LVS
decks, routing, antennas, the power grid, static IR drop, equivalence, the
RTL match, crossings, the bench on both netlists, coverage and mutants pass
in both. The project's own post-layout checks (`make own-checks`) pass on
the base variant, and on the ECO variant the clock check fails on the same
clk_core buffer. Open items:

- the ECO stage's clk_core port buffer, fixed in `flow/eco_repair.tcl` but
  not yet run again: setup -0.341 ns (2 endpoints) and clk_core insertion
  2.796 ns against 2.7 ns on the ECO variant of r05;
- slew at two SRAM `A_DIN` pins (0.610 ns against the macro's 0.595 ns)
  and load at one `A_DOUT` pin (64.56 fF against 64 fF) after the ECO;
- the ECO stage routes the whole design again from a fresh global route,
  because the router could not read back the routed wires at off-grid SRAM
  and block pins; that route moves every net's parasitics (r04: -0.006 ns
  after +0.101 ns before the route);
- `scan_out` follows the last flip-flop of each chain in functional mode and
  is unknown after reset in the netlist (RTL ties it to 0);
- `make signoff` has not been run from a clean checkout end to end; its
  parts (flow, ECO, `signoff run`, `make own-checks`) were run one by one
  on r05;
- three mutants in all and two in control logic survive, each with its
  reason in the verification plan.

RTL freeze is declared at commit `4fed963`, the last RTL change (pairs
restart at `RATE_NOM` after a core reset). At that RTL the placed design
(run r05, after scan replacement, tie cells and placement repair) holds
49,952 standard cells with 800,170 um2 of cell area, and the six SRAMs take
452,671 um2. The L-shaped core is 2,322,418 um2, the 2,116.80 x 1,512.00 um
die less its southeast quarter inside a core margin of 10.08 um in x and
11.34 um in y. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.

## Targets

The targets of the specification are listed below against the measured
results, each with the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Egress (bench_egress_msps) | at least 99.5 MS/s | 100 | bench, workload run |
| Bench, coverage | every run, 90% lines and branches | 18 of 18 items, 100% lines, 99.4% branches | `make ci` function step |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `make ci` function step |
| Placed cells | about 32,000 | 54,761 at 8 pairs; 49,952 at 6 pairs | r01, r05 |
| Starting utilization of the L core | 52% | 51.7% (outline); 53.9% placed with macros | r05 |
| Placed setup slack, slow corner | at least -0.42 ns | -0.089 ns | r05 (`check-placed`) |
| Setup slack, every mode, slow corner | at least 0 ns | -0.341 ns, 2 endpoints (ECO variant); setup met and recovery -0.073 ns before the ECO | r05 sign-off |
| Hold slack, every mode and corner | at least 0 ns | +0.068 ns (ECO variant), +0.004 ns before it | r05 sign-off |
| Skew per domain, every mode and corner | at most 0.6 ns | 0.506 ns (clk_core, func, slow) | r05 (`check-clocks`) |
| Insertion delay from the block pin, every mode | at most 2.7 ns | 2.451 ns (clk_core, func, slow) | r05 (`check-clocks`) |
| Static IR drop per rail | at most 3% | 0.093% VDD, 0.060% VSS, supplies ideal at the TopMetal1 pins | r05 sign-off `ir` |
| DRC and LVS with the kit's decks | no violation | pass, pass | r05 sign-off |
| TopMetal2 | unused; TM2.bR spacing | no shape | r05 (`check-topmetal2`) |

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
scan-chain description (`regen.chains`, `regen.scandef`) of the frozen
design as the chip team's view. Both files are written by
`flow/scan_stitch.tcl`, and the sign-off command's `rebuilt` check compares
them with the ones that the flow builds again. The committed files are
r05's with the stitcher's present header lines, and the check has not yet
run on a rebuild.
