# Genipa-BSD

Genipa-BSD (`jxl_bsd`) is the VarDCT block-size decision engine of a camera
SoC's JPEG XL encoder. For every 64x64 tile it quantizes and prices the ten
VarDCT transform types from 8x8 to 64x64, keeps the cheapest tiling, and
streams the winning quantized coefficients and one decision word per
varblock to the entropy coder. It is one flat ASAP7 block at 1.0 GHz with
six `fakeram_256x128` tile-buffer macros.

![Routed jxl_bsd](runs/images/routed.png)

The design is **signed off**. `make signoff` on a clean checkout of commit
067cd2c rebuilt every stage from the RTL to the GDS, ECO included, and
`signoff run` gave SIGNOFF PASS in both modes at SS, TT and FF, with setup
+48.7 ps and hold +14.3 ps. The project's own checks passed in the same
run (run clean-1, run record "Clean-checkout build and sign-off"). Its
databases are identical to those of eco-3, the ECO of route-5, and
`signoff run --release` on them at commit f573b2a passed every check,
including the specification lock and the planted faults (run release-2 in
the same record). `signoff/pending` is empty.

The RTL is frozen at commit 718e298 (see Status).

## Targets and results

Figures come from the runs named in the last column: a commit for an
early bench run, the rows of `runs/runs.csv` for the flow, and release-2,
the `signoff run --release` at commit f573b2a. eco-3 is the ECO database
of route-5, judged by `signoff run` in both modes at SS, TT and FF, and
route-5 is the routed database before the ECO. Run clean-1 rebuilt eco-3's
databases exactly from a clean checkout, so its figures are eco-3's.

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact against the model | all runs pass | 12 of 12 pass | release-2 |
| tile throughput (`bench_tile_cycles`) | at most 16,339 cycles | 14,211 | bench at 713f430 |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | release-2 |
| design review fixes undone by a planted fault | each caught by its bench run | 12 of 12 (11 patches) | release-2 |
| line and branch coverage | 90% | 99.1% of lines, 99.2% of branches | release-2 |
| setup slack, routed, func | 0 ps | +48.7 ps at SS | eco-3 |
| hold slack, routed, func and shift | 0 ps | +14.3 ps | eco-3 |
| slew, capacitance | Liberty limits | none over | eco-3 |
| clock-pin slew at TT | at most 60 ps | 38.0 ps | route-5 |
| port registers from the mean clock arrival | within 30 ps | 6.1 ps at SS | eco-3, `check_clocks.tcl` |
| cells | plan about 48,000 placed | 63,428 synthesized, 68,929 routed without taps and fill | route-5 |
| SLVT share of cells | at most 35% | 14.4% | eco-3, `check_final.tcl` |
| starting utilization, square outline | 52% | 51.5%, 177.12 um core in a 181.44 um die | route-5 |
| register-file region | at most 12% of the core | 11.6% (the whole module) | eco-3, `check_final.tcl` |
| north-east keep-out clean | no cell, no wire below M6 | clean | eco-3, `check_final.tcl` |
| static IR drop at SS, 3 mW a macro | at most 2% per rail | 1.20% (VDD), 0.76% (VSS) | eco-3 |
| DRC, LVS, antennas | clean | clean | eco-3 |
| scan chains | at most 1,200 flops, no mixed clocks | 9 chains, 1,091 at most, chain 8 on pclk; all shift | eco-3, `scan_shift.sh` |
| four-state check after reset | no unknown control output | pass | eco-3, `scripts/fourstate.sh` |

## Using the repository

The project needs these tools, all installed on the build machine:
`signoff` (the project's sign-off command), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog and
Python 3. Nothing is fetched at build time.

The test command is

    bash .ci/run

which runs `make ci`: the bench, coverage, mutants and the specification
lock through `signoff`, synthesis, floorplan, power grid, placement and
scan stitching, the early sign-off run on the placed database, the
floorplan check, the chain check of the stitched database and the check of
the flow's logs. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | one flow stage; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage to GDS, then `signoff run` and the project's own checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make own-checks` | `check-final`, `check-clocks`, the scan-shift simulation and the four-state check |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin list in `build/handoff/` |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-final`, `check-clocks` | own checks; each has a `-bad` twin that damages the design in memory and must fail |
| `python3 model/test_model.py` | the reference model's self-checks |
| `python3 model/gen_cases.py` | regenerate `tests/cases/` |
| `bash scripts/fourstate.sh` | the four-state check after reset |
| `bash scripts/scan_shift.sh [--inject]` | the scan-shift simulation of the final netlist |
| `python3 scripts/guide_map.py GUIDES DIE_DBU OUT.png` | map of global-route usage from a guide file (`build/flow/jxl_bsd/route.guide`, die 181440) |

In clean-1, at 14 threads, `make signoff` took 2 h 32 min from an empty
build folder (peak 29.8 GB in detailed routing). Detailed routing took 55
minutes, the ECO's reroute 50 and `signoff run` ten.
The ECO stage (`make eco`) buffers unbuffered input ports, repairs the
routed database on extracted parasitics and routes it again in a session
of its own. The final database and the GDS are built from it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with floorplan and clocking), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, four-state check |
| `flow/` | synthesis settings, constraints by mode, and the Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `runs/` | run table and run records |

## Status

Closed: the specification, interface and design review; the reference
model at 3 to 6 lanes; the full-size RTL at `LANES` = 3; the self-checking
bench with twelve runs; the flow from RTL through scan stitching, clock
trees, routing and fill to GDS; the hand-off views; the project's own
checks.

RTL freeze: the RTL is frozen at commit 718e298, after the scan ports
widened to nine chains. Coverage stands at 99.1% of lines and 99.2% of
branches and runs in CI. From here on an RTL change needs a reason from a
report, a review row or a failing test.

Open: none in `signoff/pending`. The project's own checks passed in
clean-1 (`make signoff` runs them after `signoff run`).

The planted faults of the design review (`tests/faults/`, one for each
fix that the bench covers) showed three weaknesses of the bench.
Truncating each distortion term before the region sum (review row R4) was
caught only by `partition`, not by `saturation` or `workload`, so the run
`fractions` was added, which fails on it too. Two stay open. The fault of
row R2 is caught by an RTL assertion before the bench's own
field check is reached. The fault of row 4, a register left without reset,
passes every run but `reset_clk` because Verilator starts registers at
zero. The design review's section "Planted faults" lists every fault.
The synthesized cell count is well above the plan's estimate of 48,000
because the cost register file and the field buffer are larger than
budgeted.
