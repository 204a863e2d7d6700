# Genipa-BSD

Genipa-BSD (`jxl_bsd`) is the VarDCT block-size decision engine of a camera
SoC's JPEG XL encoder. For every 64x64 tile it quantizes and prices the ten
VarDCT transform types from 8x8 to 64x64, keeps the cheapest tiling, and
streams the winning quantized coefficients and one decision word per
varblock to the entropy coder. It is one flat ASAP7 block at 1.0 GHz with
six `fakeram_256x128` tile-buffer macros.

![Routed jxl_bsd](runs/images/routed.png)

The design is **not signed off**. The flow runs from RTL to a routed,
filled GDS. The last complete sign-off run is route-3 (the routed database
of commit 13b3ef3 with the SDC of commit 70ec25b). It leaves setup, hold,
slew, clock slew and the register match to the RTL open, and each stands
in `signoff/pending` with its figure. Since then synthesis, the clock
tree, the repair steps and global routing have changed for those items
(run record "Timing closure and the register match"). Run route-4,
the first with those changes, passed global route, but its detailed
routing had not converged when this pass ended, so no sign-off figure
exists for the changes yet.

The RTL is frozen at commit 718e298 (see Status).

## Targets and results

Figures come from the runs named in the last column: commits for the
`signoff` bench, coverage and mutant runs, and the rows of `runs/runs.csv`
for the flow. route-2 is the routed database of commit 13b3ef3, judged by
`signoff run` in both modes at SS, TT and FF, and route-3 the same
database judged again with the SDC of commit 70ec25b (run record "Scan
chains, clock trees and routing").

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact against the model | all runs pass | 11 of 11 pass | bench at 713f430 |
| tile throughput (`bench_tile_cycles`) | at most 16,339 cycles | 14,211 | bench at 713f430 |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | route-2 |
| line and branch coverage | 90% | 99.1% of lines, 99.2% of branches | route-2 |
| setup slack, routed, func | 0 ps | -27.3 ps at SS (3 endpoints), TNS -32.4 ps | route-2 |
| hold slack, routed, func and shift | 0 ps | -31.4 ps at FF (5 endpoints) | route-2 |
| slew, capacitance | Liberty limits | 459 pins over 320 ps at SS, 1 over capacitance | route-2 |
| clock-pin slew at TT | at most 60 ps | 86.0 ps on 12 pins | route-2 |
| port registers from the mean clock arrival | within 30 ps | 19.0 ps | route-2 |
| cells | plan about 48,000 placed | 63,476 synthesized, 69,206 routed without fill | route-2 |
| SLVT share of cells | at most 35% | 14.1% | route-2, `check_final.tcl` |
| starting utilization, square outline | 52% | 51.6%, 177.12 um core in a 181.44 um die | route-2 |
| register-file region | at most 12% of the core | 3.1% | route-2, `check_final.tcl` |
| north-east keep-out clean | no cell, no wire below M6 | clean | route-2, `check_final.tcl` |
| static IR drop at SS, 3 mW a macro | at most 2% per rail | 1.16% | route-2 |
| DRC, LVS, antennas | clean | clean | route-2 |
| scan chains | at most 1,200 flops, no mixed clocks | 9 chains, 1,095 at most, chain 8 on pclk; all shift | route-2, `scan_shift.sh` |
| four-state check after reset | no unknown control output | pass | `scripts/fourstate.sh` at 713f430 |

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
| `make signoff` | every stage to GDS, then `signoff run` and the project's own checks |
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

A full `make signoff` took about two and a half hours on 10 to 12
threads in route-2, most of it in detailed routing (58 minutes). In
route-4 detailed routing was stopped after almost three hours with 283
markers left (run record "Timing closure and the register match"). The ECO stage
(`make eco`) repairs the routed database on extracted parasitics and
routes it again in a session of its own. It stays apart from the chain
until a rerouted database of it passes sign-off's routing and DRC checks.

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
bench with eleven runs; the flow from RTL through scan stitching, clock
trees, routing and fill to GDS; the hand-off views; the project's own
checks.

RTL freeze: the RTL is frozen at commit 718e298, after the scan ports
widened to nine chains. Coverage stands at 99.1% of lines and 99.2% of
branches and runs in CI. From here on an RTL change needs a reason from a
report, a review row or a failing test.

Open, each listed in `signoff/pending` with its route-3 figure: setup and
hold, slew on register-file outputs, clock-pin slew on one leaf, and the
register match to the RTL. Each has a fix in the flow that no routed
database has yet been judged with: scan-in isolation in the hold repair,
a 20 ps setup margin, an own leaf buffer for each macro, a second slew
repair at global route, and synthesis that maps case-function ROMs to
logic (a trial `rtl` check on that synthesis matched every register).
The congestion round the register-file fence is the main open problem of
the layout: it detours nets at global route and slows detailed routing.
The synthesized cell count is well above the plan's estimate of 48,000
because the cost register file and the field buffer are larger than
budgeted.
