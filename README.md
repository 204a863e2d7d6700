# Genipa-BSD

Genipa-BSD (`jxl_bsd`) is the VarDCT block-size decision engine of a camera
SoC's JPEG XL encoder. For every 64x64 tile it quantizes and prices the ten
VarDCT transform types from 8x8 to 64x64, keeps the cheapest tiling, and
streams the winning quantized coefficients and one decision word per
varblock to the entropy coder. It is one flat ASAP7 block at 1.0 GHz with
six `fakeram_256x128` tile-buffer macros. Its merge unit decides one merge
a cycle, with the loop from one merge's result to the next closed through
a bypass in one clock cycle.

![Routed jxl_bsd](runs/images/routed.png)

**Release 1.0** is commit 2be525f. `make signoff` from an empty build
folder in a clean clone of that commit, placed beside the specification's
locked files, rebuilt every stage from the RTL to the GDS, ECO included,
and `signoff run` gave SIGNOFF PASS in both modes at SS, TT and FF with
the lock compared: setup +15.6 ps, hold +14.3 ps. The project's own checks,
the hand-off views and the check of the hand-off SDC passed in the same
run (run clean-2). `signoff run --release` at the same commit on the same databases then
passed all 30 of its checks, the lock, the planted faults and the record
included (run release-3). `signoff/pending` is empty. Rebuild
the release with `make signoff THREADS=14` from a clean checkout of
2be525f (run record "Release 1.0").

The RTL freeze of commit 718e298 was reopened for the merge unit alone,
because its loop did not close in one cycle as requirement 6 fixes it
(design review, section "Merge unit review", and run record "One-cycle
merge loop"). The RTL is frozen again at 2be525f, whose RTL is that of
commit f05089a.

## Targets and results

Figures come from run clean-2, `make signoff` from an empty build folder
in a clean clone of commit 2be525f beside the specification's locked
files, and from run release-3, `signoff run --release` at the same
commit on the same databases (run record "Release 1.0"). A few figures
come from the project's own checks in the same run, named in the last
column. Figures on paths into and out of the tile-buffer macros, the
power figure and the IR drop are estimates, because the macro has only a
typical Liberty view (see Status).

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact against the model | all runs pass | 12 of 12 runs (16 of 16 items) pass | clean-2 |
| tile throughput (`bench_tile_cycles`, workload) | at most 16,339 cycles | 14,223; worst tile seen 14,721 (`flat`) | clean-2; `flat` at f05089a |
| merge loop in one cycle, routed, SS | 0 ps | +235.1 ps | clean-2, `merge_loop.tcl` |
| bypassed merges in every workload tile | non-zero | 42 in each of 6 tiles | clean-2, `bypass-count` |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20; the other 2 proved equivalent by `prove-mutants` | clean-2 |
| planted faults (review fixes and the bypass) | each caught by its bench run | 17 of 17 rows (14 patches) | clean-2 |
| line and branch coverage | 90% | 99.1% of lines, 99.2% of branches | clean-2 |
| setup slack, routed, func | 0 ps | +15.6 ps at SS | clean-2 |
| hold slack, routed, func and shift | 0 ps | +14.3 ps at FF | clean-2 |
| slew, capacitance | Liberty limits | none over | clean-2 |
| clock-pin slew at TT | at most 60 ps | 44.5 ps | clean-2 |
| port registers from the mean clock arrival | within 30 ps | 5.6 ps at SS | clean-2, `check_clocks.tcl` |
| cells | plan about 48,000 placed | 61,385 synthesized, 65,194 routed without taps and fill | clean-2 |
| SLVT share of cells | at most 35% | 7.4% | clean-2, `check_final.tcl` |
| starting utilization, square outline | 52% | 51.0%, 177.12 um core in a 181.44 um die | clean-2 |
| register-file region | at most 12% of the core | 11.4% (the whole module) | clean-2, `check_final.tcl` |
| north-east keep-out clean | no cell, no wire below M6 | clean | clean-2, `check_final.tcl` |
| static IR drop at SS, 3 mW a macro | at most 2% per rail | 1.21% (VDD), 0.75% (VSS), estimate | clean-2 |
| power at SS, workload | none | 48.6 mW, estimate | clean-2 |
| DRC, LVS, routing | clean | clean | clean-2 |
| scan chains | at most 1,200 flops, no mixed clocks | 9 chains, 1,082 at most, chain 8 on pclk; all shift | clean-2, `scan_shift.sh` |
| four-state check after reset | no unknown control output | pass | clean-2, `scripts/fourstate.sh` |
| hand-off SDC read alone | no warning, no unconstrained endpoint | pass in both modes at SS, TT and FF | clean-2, `check-handoff-sdc` |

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
the flow's logs. The release is rebuilt and signed off by

    make signoff THREADS=14

from a clean checkout, which takes about 2 h 34 min and peaks at 29.3 GB in detailed routing.
Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | one flow stage; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage to GDS, then `signoff run`, the project's own checks, the hand-off views, the hand-off SDC check and a list of the views with their sizes; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make own-checks` | `check-final`, `check-clocks`, the scan-shift simulation, the four-state check, `bypass-count` and `prove-mutants` |
| `make handoff` | GDS, abstract LEF (keep-out open below M6), Liberty at SS, TT and FF, netlist, SPEF, SDC by mode written from the final database, pin list, strap list and scan chains in `build/handoff/` |
| `make check-handoff-sdc`, `check-handoff-sdc-bad` | each hand-off SDC read with the final netlist, Liberty and SPEF in a fresh OpenSTA session at SS, TT and FF; fails on any warning, unmatched object or unconstrained endpoint; the `-bad` twin renames one port in a copy and must fail |
| `make bypass-count`, `bypass-count-bad` | bypassed merges in every tile of the workload, counted by a checker bound into the merge unit; 42 a tile required; the `-bad` twin disables the bypass and must fail |
| `make prove-mutants`, `prove-mutants-bad` | equivalence proofs of the two mutants that no test can tell apart; the `-bad` twin proves nearby mutants that change an output and must fail |
| `make report-hold` | hold buffers of the clock-tree stage by endpoint class (`HOLD_PATHS=N` adds each class's worst paths); `report-hold-bad` must fail |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-final`, `check-clocks` | own checks; each has a `-bad` twin that damages the design in memory and must fail |
| `python3 model/test_model.py` | the reference model's self-checks |
| `python3 model/gen_cases.py` | regenerate `tests/cases/` |
| `bash scripts/fourstate.sh` | the four-state check after reset |
| `bash scripts/scan_shift.sh [--inject]` | the scan-shift simulation of the final netlist |
| `openroad -exit scripts/merge_loop.tcl` | the merge loop's worst path at one corner (`LOOP_DB`, `LOOP_SPEF`, `LOOP_CORNER`) |
| `python3 scripts/guide_map.py GUIDES DIE_DBU OUT.png` | map of global-route usage from a guide file (`build/flow/jxl_bsd/route.guide`, die 181440) |

The ECO stage (`make eco`) buffers unbuffered input ports, repairs the
routed database on extracted parasitics and routes it again in a session
of its own. The final database and the GDS are built from it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with floorplan and clocking), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, planted faults, formal harnesses, four-state check |
| `flow/` | synthesis settings, constraints by mode, and the Tcl stages |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `runs/` | run table and run records |

## Status

Closed: the specification, interface and design review; the reference
model at 3 to 6 lanes; the full-size RTL at `LANES` = 3 with the one-cycle
merge loop; the self-checking bench with twelve runs; the flow from RTL
through scan stitching, clock trees, routing, ECO and fill to GDS; the
hand-off views, with an SDC by mode that stands alone and is checked in a
fresh timing session; the project's own checks; release 1.0.

Changes since the previous release (runs eco-3 and clean-1, commit 718e298):

* The merge unit takes one merge in every cycle that has one. A square's
  rectangle decision runs as six merges in consecutive cycles, and the
  partition merges take their base through the bypass (specification,
  section "Merge unit"). Review row 7 is superseded.
* The clock-tree stage reorders each scan chain by clock net, which cut
  the hold buffers of that stage from 7,118 to 4,398 on this netlist, those
  on scan inputs from 4,442 to 2,127 (run record "Hold repair at the clock
  tree").
* Timing-driven placement leaves the 36 input ports without loads out of
  its timing. They had shown it a worst slack of -4.5 ns, and it now sees
  +59 ps and +128 ps (run record "Timing seen by global placement").
* The reset runs start from random register values (`+verilator+rand+reset+2`,
  seed 1 from the sign-off), and the fault of review row 4 now fails all
  three. The fault of row R2 is caught by the bench's own field-order check
  as well as by the RTL assertion. The case `lane_end` kills a survivor of
  the accumulator, and the two mutants that no test can tell apart are
  proved equivalent by `make prove-mutants`, under the conditions listed in
  the design review, section "Surviving mutants" (run record "Bench
  weaknesses and surviving mutants").

Estimates: the tile-buffer macro has only a typical Liberty, used at SS and
FF with a wider derate (0.90 and 1.10 on its cell delays, against 0.95 and
1.05 elsewhere). Slack on paths into and out of the macros, the power, the
IR drop (which also assumes 3 mW a macro) and the hand-off Liberty's view of
the macros are therefore estimates (specification, section "Tile
buffers", and the integration notes).

Open: none in `signoff/pending`. The sign-off command still lists the two
proved mutants as survivors, because its own proof did not finish on the
whole design. The input-port, macro-input and mixed classes of hold buffers
were not changed. The keep-out opening of the hand-off LEF has been read
back only as text. The synthesized cell count is well above the plan's
estimate of 48,000 because the cost register file and the field buffer are
larger than budgeted.
