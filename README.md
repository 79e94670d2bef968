# teesta-sdu

teesta-sdu is the AVS2 skip/direct candidate and decision unit of a 4K60 broadcast encoder. For every coding unit of 64, 32 or 16 luma pixels in an F or B picture it forms the five skip/direct candidates, predicts them with the standard's eight-tap quarter-pel filters in 16 lanes, costs them as 4x4 Hadamard SATD plus lambda times estimated bits with early termination, and returns the cheapest. It is one flat ASAP7 hard macro, top module `teesta_sdu`, clocked at 1.188 GHz, with ten SRAM macros in an L-shaped outline whose north-east notch holds the encoder's reference cache.

![placed teesta-sdu](doc/figures/place.png)

Placed database of run P2 (RTL of commit a1b6d16), drawn by `scripts/layout_picture.py`. Grey: SRAM macros. Red shades: back end (interpolator, SATD, cost). Blue shades: front end (temporal scaler, neighbor store). Green: source and collocated stores. Purple: ring node and settings.

The block is **not signed off**. The RTL, its testbench and the flow through placement exist, and setup timing is met at placement with ideal clocks (run P2). Clock-tree synthesis, routing and the whole sign-off run have not been done.

## Targets and results

| target | limit | measured | run / commit |
|---|---|---|---|
| worst CTU, 4K60 | at most 9,700 cycles (5% margin: 9,215) | 7,781 cycles | bench `+test=workload`, a1b6d16 |
| temporal latency, uncontended | at most 14 cycles | 14 cycles (predictor path, write-back pending); 13 collocated | bench `+test=latency`, a1b6d16 |
| cancel reaches the patch-buffer read enables | the cycle after | holds in every run (assertion `sdu_cancel_check`) | bench, a1b6d16 |
| core clock | 841.7 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | WNS +24.9 ps, TNS 0 at placement, ideal clocks (P1: −302.8 ps) | P2 |
| cost loop (accumulate, saturate, compare) | one cycle | +310.5 ps slack at placement | P2 |
| cancel mask to patch-buffer chip enables | one cycle | +125.5 ps slack at placement, before the SRAM clock advance | P2 |
| hold at FF | 8 ps uncertainty | −2.1 ps at placement, ideal clocks (no tree yet) | P2 |
| utilization of the L-shaped core | 53% at the start | 53.0% at the floorplan, 52.7% placed | P2 |
| outline | 2:1 rectangle, north-east notch W/3 x H/2 | die 421.20 x 210.60 um, notch 140.40 x 105.30 um | P2 |
| SLVT share | at most 28% of cells | 15.1% (25,974 of 172,109) | P2 |
| pin edges | reference channels on the notch, streams west, rest south | 324 notch horizontal, 258 notch vertical, 196 west, 285 south | P2 |
| routing layers | signals M1 to M7, M8 and M9 for power | settings M2 to M7 for signals; supply straps to M9 | P2 |
| macro area | the ten SRAM macros at full size | 11,842 um2 | P2 |
| placed cells | about 50,000 (estimate) | 172,109 standard cells (176,141 after synthesis; P1: 193,495) | P2 |
| scan | core and ring chains apart, none ending on a synchronizer | 8 chains, 29,286 scan flops, check passes | P2 |
| static IR drop | within 2.5% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

Figures that rest on the fakeram views (macro timing, power) are estimates, because those views are abstract and typical only.

## What is closed and what is open

Closed (landed and passing):
- the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/integration.rst`) and the design review table (`doc/design_review.rst`);
- the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`);
- the full RTL at 16 lanes with all ten macros, and the self-checking testbench with twelve runs, all passing under `signoff run --only lock,design,bench`;
- mutants: the draw passes its bars (`--only mutants`), with the survivors listed below;
- constraints for `func` and `shift`, the flow through placement on a designed L-shaped floorplan, scan stitching, and the project's own floorplan and scan checks, each seen to fail once on a damaged copy (`[[fault]]` entries of `signoff/teesta_sdu.toml`, all nine caught on the P2 placement, see `runs/p2_pipelined_placement.rst`);
- setup timing at placement: WNS +24.9 ps, TNS 0 (run P2).

Open:
- setup timing is met at placement with ideal clocks only (P2); the clock tree with the SRAM clock advance, hold repair at FF and routing come next;
- the design synthesizes to 176,141 cells, three and a half times the requirements' estimate of 50,000 and above the size check's ceiling of 150,000 (1.5 times the locked 100,000); the documents' cell budget is corrected to the measured figure, and the size check stays open (`signoff/pending`);
- the temporal latency is exactly at its bound of 14 cycles, so no later change may add a cycle ahead of the first request;
- the interpolator is laid out for `LANES` = 16 only, so the workload cannot be measured at 12 lanes (the plan's arithmetic rules 12 out at 8,400 tile cycles);
- coverage is at 87.5% of lines and 74.8% of branches against 90% (commit 82a26c4), almost all of the miss being the 255-entry reciprocal table, whose entries the cases reach only for the few distances they use;
- the stores' immediate assertions fire before reset has acted when the bench starts from random register values with some seeds; they judge nothing after reset, and gate-level runs carry no assertions;
- clock-tree synthesis, routing, GDS, the whole sign-off run, power, IR drop, DRC and LVS.

Mutant survivors of the last draw (each gets a better test, or a written reason where no input that the interface allows can reach it) are listed in `tb/README.rst`.

## Running it

The project needs the `signoff` command installed on the machine (the project's sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.

    make test

is the continuous-integration command (`.ci/run` calls it). It checks the generated cases against the model, runs `signoff run signoff/teesta_sdu.toml --only lock,design,bench,mutants`, runs the flow through placement, the project's floorplan and scan checks, and `signoff run --early` on the placed database. A run from a clean clone took 67 minutes on eight cores, far over the 20 minutes we aim at: synthesis (15 minutes) and timing-driven global placement (21 minutes) of about 176,000 cells take most of it, and the mutants 7 minutes. Shortening it is open.

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make timing-place`, `make early`. The build folder is `build/` (set `BUILD=` for another).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench and the model of `fakeram7_64x256` |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | generated test cases (from `model/gen_cases.py`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan script, power grid, scan swap and stitch |
| `scripts/` | own checks (utilization, Vt mix, pins, macros, layers, scan) and report helpers |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
