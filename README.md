# teesta-sdu

teesta-sdu is the AVS2 skip/direct candidate and decision unit of a 4K60 broadcast encoder. For every coding unit of 64, 32 or 16 luma pixels in an F or B picture it forms the five skip/direct candidates, predicts them with the standard's eight-tap quarter-pel filters in 16 lanes, costs them as 4x4 Hadamard SATD plus lambda times estimated bits with early termination, and returns the cheapest. It is one flat ASAP7 hard macro, top module `teesta_sdu`, clocked at 1.188 GHz, with ten SRAM macros in an L-shaped outline whose north-east notch holds the encoder's reference cache.

![placed teesta-sdu](doc/figures/place.png)

Placed database of run P1 (RTL of commit f208095), drawn by `scripts/layout_picture.py`. Grey: SRAM macros. Red shades: back end (interpolator, SATD, cost). Blue shades: front end (temporal scaler, neighbor store). Green: source and collocated stores. Purple: ring node and settings.

The block is **not signed off**. The RTL, its testbench and the flow through placement exist; timing at placement misses the clock, and clock-tree synthesis, routing and the whole sign-off run have not been done.

## Targets and results

| target | limit | measured | run / commit |
|---|---|---|---|
| worst CTU, 4K60 | at most 9,700 cycles (5% margin: 9,215) | 7,689 cycles | bench `+test=workload`, f208095 |
| temporal latency, uncontended | at most 14 cycles | 12 cycles (predictor path, write-back pending); 11 collocated | bench `+test=latency`, f208095 |
| cancel reaches the patch-buffer read enables | the cycle after | holds in every run (assertion `sdu_cancel_check`) | bench, f208095 |
| core clock | 841.7 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | WNS −302.8 ps, TNS −158,696 ps at placement (not met) | P1 |
| cost loop (accumulate, saturate, compare) | one cycle | +227.9 ps slack at placement | P1 |
| cancel mask to patch-buffer chip enables | one cycle | +68.4 ps slack at placement | P1 |
| hold at FF | 8 ps uncertainty | −3.4 ps at placement, ideal clocks (no tree yet) | P1 |
| utilization of the L-shaped core | 53% at the start | 53.3% at the floorplan, 54.4% placed | P1 |
| outline | 2:1 rectangle, north-east notch W/3 x H/2 | die 417.96 x 208.98 um, notch 139.32 x 104.49 um | P1 |
| SLVT share | at most 28% of cells | 13.7% (27,737 of 201,841) | P1 |
| pin edges | reference channels on the notch, streams west, rest south | 324 notch horizontal, 258 notch vertical, 196 west, 285 south | P1 |
| routing layers | signals M1 to M7, M8 and M9 for power | settings M2 to M7 for signals; supply straps to M9 | P1 |
| macro area | the ten SRAM macros at full size | 11,842 um2 | P1 |
| placed cells | about 50,000 (estimate) | 201,841 standard cells (241,828 after synthesis) | P1 |
| static IR drop | within 2.5% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

Figures that rest on the fakeram views (macro timing, power) are estimates, because those views are abstract and typical only.

## What is closed and what is open

Closed (landed and passing):
- the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/integration.rst`) and the design review table (`doc/design_review.rst`);
- the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`);
- the full RTL at 16 lanes with all ten macros, and the self-checking testbench with twelve runs, all passing under `signoff run --only lock,design,bench`;
- mutants: the draw passes its bars (`--only mutants`), with the survivors listed below;
- constraints for `func` and `shift`, the flow through placement on a designed L-shaped floorplan, scan stitching, and the project's own floorplan and scan checks.

Open:
- timing at placement misses by 302.8 ps, in the front end's candidate register and temporal multiplies (−303 and −291 ps), the neighbor store (−118), the interpolator (−117), the patch sequencer (−92) and the cost unit's non-loop paths (−66); the RTL is being pipelined further, and the target of the trial netlist (WNS no worse than −42 ps at placement) is not reached;
- the design synthesizes to about 240,000 cells, almost five times the requirements' estimate of 50,000 and above the size check's ceiling of 150,000 (1.5 times the locked 100,000); the interpolator's 46 filter instances are about 103,000 of them; the documents' cell budget is corrected to the measured figure, and the size check stays open;
- the interpolator is laid out for `LANES` = 16 only, so the workload cannot be measured at 12 lanes (the plan's arithmetic rules 12 out at 8,400 tile cycles);
- coverage is at 85.4% of lines and 72.9% of branches against 90%, mostly the 255-entry reciprocal table;
- the scan check finds two synchronizer first stages that feed a scan input in the first placement, and is being fixed in the stitching script;
- clock-tree synthesis, routing, GDS, the whole sign-off run, IR drop, DRC and LVS.

Mutant survivors of the last draw (each gets a better test, or a written reason where no input that the interface allows can reach it) are listed in `tb/README.rst`.

## Running it

The project needs the `signoff` command installed on the machine (the project's sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.

    make test

is the continuous-integration command (`.ci/run` calls it). It checks the generated cases against the model, runs `signoff run signoff/teesta_sdu.toml --only lock,design,bench,mutants`, runs the flow through placement, the project's floorplan and scan checks, and `signoff run --early` on the placed database. It takes about an hour on eight cores, most of it in synthesis, floorplan repair and global placement of about 200,000 cells.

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
