# teesta-sdu

teesta-sdu is the AVS2 skip/direct candidate and decision unit of a 4K60 broadcast encoder. For every coding unit of 64, 32 or 16 luma pixels in an F or B picture it forms the five skip/direct candidates, predicts them with the standard's eight-tap quarter-pel filters in 16 lanes, costs them as 4x4 Hadamard SATD plus lambda times estimated bits with early termination, and returns the cheapest. It is one flat ASAP7 hard macro, top module `teesta_sdu`, clocked at 1.188 GHz, with ten SRAM macros in an L-shaped outline whose north-east notch holds the encoder's reference cache.

![routed teesta-sdu](doc/figures/route.png)

Final database of run P28 (`6_final.odb`: run P26's routed database, from a clean clone of commit 7da3990 brought to commit 404b3bb before global routing, RTL of commit 7da3990, routed by the router to its own end with no violation, then the skew ECO, the hold ECO and the final stage of commit f649ee7), drawn by `scripts/layout_picture.py`; the ECOs change no placement or wire, so the picture is the same file as run P26's. Grey: SRAM macros. Red shades: back end (interpolator, SATD, cost). Blue shades: front end (temporal scaler, neighbor store). Green: source and collocated stores. Purple: ring node and settings. The notch at the north-east is left open for the reference cache.

The block is **signed off**: run P28's whole sign-off (`make signoff-record` at commit 7c59714, record `runs/p28_skew_eco.rst`) ends `SIGNOFF PASS teesta_sdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record`, with no pending row. Run P28 is run P26's routed database of the current RTL, in which the SATD's block issue ends at its slot's cancel (commit 7da3990), laid out from a clean clone with the current flow (record `runs/p26_satd_issue.rst`), after the skew ECO, the hold ECO and the final stage of commit f649ee7. Setup (+10.3 ps at SS), hold (+4.4 ps at FF, in both modes), port skew (34.5 ps against 42.1 ps at SS), clock-pin slew, slew, capacitance, DRC, LVS, the routing check, static IR drop, the RTL match, equivalence, the gate-level runs, bench, coverage, mutants, crossings, macros and power pass. Both ECOs work on the routed database and swap cells for twins of another threshold flavour and equal footprint, so that no wire changes: the skew ECO (`flow/eco_skew.tcl`, `make skew-eco`) brings port registers nearer the mean clock arrival by swapping buffers on their own clock paths (5 buffers to SLVT in run P28), and the hold ECO (`flow/eco_hold.tcl`, `make hold-eco`) swaps data-path cells to RVT (17 cells). The release run (`signoff run signoff/teesta_sdu.toml -j 14 --release` at commit 10bda9b, on the same final database and views, with the locked limits beside the clone) ends `SIGNOFF PASS teesta_sdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels`: the lock matches and the run's figures match the recorded ones (`record`, 18 of 18).

The current flow (runs P11 to P14, records `runs/p11_gate_clones.rst`, `runs/p13_padding_reserves.rst` and `runs/p14_store_relief.rst`) clones clock gates of 200 or more registers after global placement, groups each scan chain by clock gate, tunes the SRAM clock chains on measured delays, pads every cell by one site in detailed placement, relieves the neighbor store with a partial blockage during global placement, and repairs setup and hold again on the global routes. Against run P10 it cut the registers' mean clock arrival from 671 to 592 ps at SS and the hold buffers after the tree from 18,722 to 6,616 cells, and it brings all ten SRAM clock advances within 40 to 51 ps at FF. The padding took the router's pin access from a quarter of an hour per routing stage to seconds. Run P14 reached global routing with no overflow, setup −3.0 ps and hold −2.6 ps on the global routes' parasitics, and its detailed routing to the router's own end left 65,717 violations after its first iteration (37 min), 9,782 after its second (58 min), 7,261 after its third (29 min) and 582 after its fourth (17 min), and was still running in its fifth when the working session ended (section Detailed routing of runs P13 and P14 below); run P23 routed the current flow to the router's end. Since run P19 the tree stage also moves leaf buffers that the tree builder left more than 20 um from their registers to them, and ends each SRAM clock chain beside its macro in an ICGx5 or a BUFx12, so that no clock pin sees more than 60 ps of slew at TT on the global routes. Since run P26 the repair on the global routes keeps margins for what the routed extraction loses (15 ps of setup, 10 ps of hold, 25% of the slew limit), and the route stage first repairs hold from `scan_en`, which shift mode times from its port, on the global routes. Since run P27 hold is repaired once more on the routed design, by threshold swaps that change no wire, and since run P28 port registers far from the mean clock arrival are brought nearer in the same way, by swaps on their clock paths.

## Targets and results

Figures of run P28 are from its whole sign-off (`make signoff-record` at commit 7c59714, record `runs/p28_skew_eco.rst`) and the project's own checks on its final database, which is run P26's routed database after the skew ECO and the hold ECO; figures of run P27 from its whole sign-off (commit 0734f45, record `runs/p27_hold_eco.rst`), on the same routed database after the hold ECO alone; figures of run P26 from its stages to routing (record `runs/p26_satd_issue.rst`). Figures of run P23 are from its stages, the project's own checks on its final database and the groups of its whole sign-off that printed (`make signoff` from a clean clone of commit 60e4e30, record `runs/p23_clean_clone.rst`). Figures of run P19 are from its tree and global-routing stages and `make timing-ports` (flow of the commit that adds `runs/p19_clock_slew.rst`, on run P18's placement), figures of run P18 from the same stages of the flow of commit 7341d7a, and figures of run P16 from its routing and final stages and the project's own checks on its final database (flow of commit 7341d7a, figures landed with the commit that adds `runs/p16_converged_route.rst`). Figures of run P6 are from the project's own checks on its routed database or from its whole sign-off, and figures of runs P9 and P10 from their tree and global-routing stages, as each row says; the runs' own lines are in `runs/`.

| target | limit | measured | run / commit |
|---|---|---|---|
| worst CTU, 4K60 | at most 9,700 cycles (5% margin: 9,215) | 7,781 cycles | bench `+test=workload`, RTL 7da3990 |
| temporal latency, uncontended | at most 14 cycles | 14 cycles (predictor path, write-back pending); 13 collocated | bench `+test=latency`, RTL 7da3990 |
| cancel reaches the patch-buffer read enables, the request issue and the lane and SATD valids | the cycle after, and nothing of a cancelled candidate is left when its slot is taken again | holds in every bench run (assertions of `sdu_cancel_check`, bound into the sequencer, the interpolator and the SATD, and the lanes' copy of the mask held to the cancel mask), and the `slot_reuse` run, which reuses a cancelled candidate's slot 57 to 60 times while its last strip is issued, matches the model; each assertion fires on its fault patch | bench, RTL 7da3990, commit 0d08682 |
| line and branch coverage | at least 90% each | 100% of 1,996 lines, 100% of 995 branches (4 points excluded with a reason) | `--only coverage`, RTL 7da3990, bench of commit 0d08682 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | `--only mutants`, RTL 7da3990, bench of commit 0d08682 |
| core clock, setup | 841.7 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | met on the routed and extracted design: +10.3 ps at SS in `func` (`pick_live` of lane group 1's vertical filter 4 to `vertical_part_q[4][29]`), +660 ps in `shift`; the repair on the global routes keeps 15 ps for the routed extraction and reached +6.1 ps there (P24: −17.1 ps at 11 endpoints with no such margin); the skew and hold ECOs left it unchanged | P28 whole sign-off, commit 7c59714 |
| hold | 8 ps uncertainty; repaired after the tree with a 15 ps margin, after global routing with 10 ps, and on the routed design by the hold ECO with 5 ps | met on the routed and extracted design: +4.4 ps at FF in `func` and `shift` (`desc_data[20]` to `u_front/in_data[20]`; P27, before the skew ECO: +5.7 ps), +13.1 ps at TT, +20.6 ps at SS; the hold ECO swapped 17 cells to RVT in place for the 10 endpoints below 5 ps on its own extraction, which reads that endpoint at +5.9 ps with both corners loaded | P28 whole sign-off, commit 7c59714 |
| slew, capacitance, fanout | slew at most 0.32 ns (SDC), Liberty's capacitance | met in both modes at every corner; the repair on the global routes buffered 67 nets with 106 buffers under a 25% slew margin (P24: 190 pins over at SS, worst 0.409 ns, on three placement buffers' nets of 92 to 128 loads) | P28 whole sign-off, commit 7c59714 |
| SRAM clock advance | 40 ps at FF (plan, DR-9; the flow aims at 40 to 55 ps) | all ten macros at 41.7 to 54.1 ps at FF after the tree's repair (P21 to P25: 40.9 to 54.2 ps) | P26 tree stage, commit 7da3990 |
| clock insertion | as short as the tree allows (OCV costs 5% of every unshared clock path) | mean register clock arrival 592.2 ps at SS, 360.7 ps at FF (P14), against 671.1 and 407.6 ps (P10); largest setup skew 365.8 ps against 552.4 ps, most of it at the lanes gate's clones | P14, P10 tree stages |
| utilization of the L-shaped core | 53% at the start | 53.23% at the floorplan, 55.47% on the final database (fill and decap apart) | P28 `make check-final`, commit f649ee7 |
| outline | 2:1 rectangle, north-east notch W/3 x H/2 | die 421.20 x 210.60 um, notch 140.40 x 105.30 um | P6 |
| SLVT share | at most 28% of cells | 16.9% on the final database (31,698 SLVT, 155,919 LVT and 17 RVT of 187,634 cells) | P28 `make check-final`, commit f649ee7 |
| pin edges | reference channels on the notch, streams west, rest south | 324 notch horizontal, 258 notch vertical, 196 west, 285 south; check passes on the routed database | P6 |
| routing layers | signals M1 to M7, M8 and M9 for power | signal wiring on M1 to M7 only, supply straps to M9; check passes on the routed database | P6 |
| macros | the ten SRAM macros at full size, never turned | 11,842 um2; R0 and MY only, lane channels 32.41 um; check passes on the routed database | P6 |
| cells | at most 352,000 after synthesis (twice the 176,000 measured at 16 lanes; the requirements' 50,000 was an estimate) | P10: 177,413 after synthesis, 198,693 standard cells after the tree; P6: 176,141 after synthesis, 189,418 routed; the size check passes on P10's synthesized netlist (166,966 cells as it counts them, against 352,000) | P10, `--only size` |
| scan | core and ring chains apart, none ending on a synchronizer; every chain shifts | 8 chains, 29,275 scan flops, check passes on the routed database; the gate-level shift simulation passes on the final netlist (`SCAN SHIFT PASS: 8 chains, 29275 flops`, 8,522 shift steps) | P28 `make check-final`, commit f649ee7 (P27, P26, P23, P16, P6 before) |
| reset | no valid or ready output unknown after reset (four-state simulation) | passes on the final netlist: 9 control outputs known from reset cycle 4 | P28 `make check-final`, commit f649ee7 (P27, P26, P23, P16, P6 before) |
| detailed routing | no violation | 0 violations at the router's own end after nine iterations (65,388, 9,882, 6,897, 487, 90, 23, 4, 4, 0), 3 h 44 min at 14 threads, router peak 46.2 GB with up to 65.4 GB of memory and swap together | P26, commit 404b3bb (P24 and P25 the same way) |
| static IR drop | within 2.5% per rail | VDD 0.79% (5.5 mV), VSS 1.53% (10.7 mV), static with the workload's activity, ideal supplies on the 39 M9 pin shapes of each rail (P24: VDD 0.63%, VSS 2.34%) | P28 whole sign-off, commit 7c59714 (P26 and P27 the same) |
| DRC | nothing beyond a stock block's classes | clean: no marker outside the 16 rules that stock blocks break too (100,901 such markers, not judged), on the 190 of 946 windows that the deck draws | P28 whole sign-off, commit 7c59714 |
| LVS | every pin on its net | clean (sign-off's `lvs`, 7 of 7; SRAM macros as black boxes, metal and vias traced to the cells' pins, no device extraction since the kit has no LVS deck) | P28 whole sign-off, commit 7c59714 (P23 to P27 the same) |
| RTL match | the final netlist matches the RTL | passes on the routed netlist: 229 of 90,186 compare points rest on 20,000 random cycles, the rest proved; equivalence with the synthesized netlist (6 of 6) and all 22 gate-level runs pass | P28 whole sign-off, commit 7c59714 |
| port skew | registers on port paths within 5% of the period (42.1 ps) of their clock's mean arrival at every corner | met on the routed and extracted design: 0 of 1,208 port registers over, the furthest `u_src_store/src_ready` at 34.5 ps at SS, 34.2 ps at TT and 33.2 ps at FF, after the skew ECO swapped 5 clock buffers to SLVT (P27: `u_back/u_decision/g_entry[2].entry_q[273]`, the end of scan chain 4, at 45.0 ps at SS; P25: `u_front/u_nbr_store/g_entry[23].value[0]` at 48.8 ps) | P28 whole sign-off, commit 7c59714 |
| clock-pin slew | at most 60 ps at TT (ASAP7) | passes on the routed and extracted design: 54.1 ps at the worst clock pin (sign-off's `clocks` group, 16 of 16) | P28 whole sign-off, commit 7c59714 |
| power with the workload's activity | reported | 125.3 mW at TT (sign-off's `power`: internal 92.8, switching 30.6, leakage 1.9 mW; SRAM power from their Liberty only) | P28 whole sign-off, commit 7c59714 |

Figures that rest on the fakeram views (macro timing, power) are estimates, because those views are abstract and typical only.

## What is closed and what is open

Closed (landed and passing):
- the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/integration.rst`) and the design review table (`doc/design_review.rst`);
- the bit-exact reference model (`model/`) and its generated cases (`tests/cases/`);
- the full RTL at 16 lanes with all ten macros, frozen at the RTL of commit a1b6d16 (`doc/plan.rst`, section RTL freeze), with the assertion-only change of review item V-1 and the SATD's block issue, which ends at its slot's cancel, since (commit 7da3990); the outline at freeze is W 421.20 um, H 210.60 um, notch 140.40 x 105.30 um, bounding box 88,704.7 um2, which the limits now hold as a goal;
- the self-checking testbench with fifteen runs, all passing, line and branch coverage at 100%, and the mutant bars (27 of 30 and 18 of 20 in control; `--only bench`, `--only coverage,mutants` and `--only lock,design` at commit 0d08682 and after);
- the cancel check on the patch-buffer reads, the request issue and the lane valids, each assertion seen to fire on a fault patch;
- constraints for `func` and `shift`, the flow from synthesis to GDS with a saved database per stage and content stamps, scan stitching by clock-gate group, clock-gate clones, the SRAM clock taps after the tree, repair on the global routes, a final stage that keeps the L-shaped die's own obstructions, `make views` for the hand-off views, and the project's own checks, each seen to fail once on a damaged copy (`[[fault]]` entries of `signoff/teesta_sdu.toml`);
- the size check: the locked ceiling is 352,000 cells, twice the 176,000 that synthesis gives at 16 lanes, and the check passes on the synthesized netlist (166,966 cells as it counts them); the plan's cell budget is the measured size;
- global routing without overflow (runs P5, P6, P9 to P12 and P14), and timing at global routing within 3 ps of met (run P14);
- the SRAM clock advance within 40 to 55 ps at FF for all ten macros after the tree's repair (runs P12 to P14);
- pin access in seconds at each routing stage, since every cell is padded by one site (runs P13 and P14);
- the whole `signoff run` on the routed database of run P6, with every miss in `signoff/pending`; it passed the bench, coverage, mutants, gate-level simulation, equivalence with the synthesized netlist, structure, crossings, placement, grid, macros, power, parasitics, corners, SDC, constrained paths and exceptions;
- the project's own checks on the routed design: utilization, Vt mix, pin edges, macros, routing layers and scan chains on the routed database, the gate-level scan shift simulation and the four-state reset simulation on the final netlist (run P6, and run P16 on the current flow);
- detailed routing to the router's own end with no violation: run P16 (earlier tree stage, nine iterations, 2 h 25 min at 14 threads) and run P23 (the current flow, from a clean clone of commit 60e4e30, nine iterations, 3 h 21 min at 14 threads, 4 h 18 min from an empty build to the final database);
- the whole sign-off: `SIGNOFF PASS teesta_sdu: 28 passed` on run P28's final database (`make signoff-record` at commit 7c59714, record `runs/p28_skew_eco.rst`), with `signoff/pending` empty; its figures are in `runs/signoff.csv`; and the release run on the same database at commit 10bda9b: `SIGNOFF PASS teesta_sdu: 30 passed`, lock and record included;
- LVS (runs P23 to P28), DRC, static IR drop within 2.5% per rail, the routing check, clock-pin slew, the RTL match, equivalence and the gate-level runs on the routed database of the current flow (whole sign-offs of runs P24 to P28);
- hold on the routed and extracted design at every corner in both modes (run P28: +4.4 ps at FF), by the hold ECO on the routed database, which swaps data-path cells to RVT in place and changes no wire (`flow/eco_hold.tcl`, record `runs/p27_hold_eco.rst`);
- port skew on the routed and extracted design at every corner (run P28: 34.5 ps at SS against 42.1 ps), by the skew ECO on the routed database, which swaps buffers on a far port register's own clock path to SLVT in place and changes no wire (`flow/eco_skew.tcl`, record `runs/p28_skew_eco.rst`);
- the timing record of the cost loop and the cancel fanout on the sign-off's extraction of the current layout (`runs/p28_loop_timing.rst`): the loop keeps 213.1 ps of setup at SS and the cancel's fanout 35.7 ps at its tightest, into a patch buffer's address behind the SRAM clock advance; those SRAM paths rest on the fakeram's typical view;

Open (each with its run; `signoff/pending` holds the sign-off's rows):
- a clean build of the release: the release run passed on run P28's database, but no clean clone has run the whole flow with both ECOs from synthesis: run P28 is run P26's routed database (flow of commit 404b3bb to routing) with the ECOs and final stage of commit f649ee7, in the same build folder; `make signoff` from a clean clone reaches the final database in 4 h 8 min on a machine of run P16's kind (P24, before the ECOs, which add about 25 minutes: P28), so with the sign-off's own two hours (P28: 1 h 57 min with the views) it does not fit in six hours on such a machine, and needs about 7 h 30 min before the sign-off on the slower machine of runs P17 to P22;
- the hold ECO only swaps cells to RVT: a path below its 5 ps target whose cells are all RVT already or guarded for setup is left, listed in `reports/5_5_hold_<mode>.txt`, and the stage does not fail on it, so the sign-off's hold check is the judge; it times both corners in one run, where the sign-off loads one corner a run, and the port budgets count from the register nearest the mean at every loaded corner, which is another register with one corner loaded: on run P28 it read the worst endpoint at +5.9 ps where the sign-off read +4.4 ps (run P27: −5.19 against −5.26 ps before its swaps), so the 5 ps target is not met as the sign-off reads it; it has run on one routed database only (runs P27 and P28);
- the skew ECO likewise times the slow and fast corners together and not the typical one (the sign-off judged TT: 34.2 ps); it only swaps buffers on a register's own clock path, so a register whose path has no faster twin left, or whose swap would push another port register out, is listed and not moved, and the stage does not fail on it; each swap also moves every register below that buffer, and the setup and hold bounds it keeps are the ECO's own readings; it has run on one routed database only (run P28), where its readings equalled the sign-off's port skew to the hundredth of a picosecond;
- the router's memory grows through each iteration, to 59.5 GB of memory and swap together in run P14's first, so on this 47 GB machine it runs with about 34 GB of swap (`scripts/route_memory.sh` asks for 80 GB in all); what in a worker takes the memory was not traced;
- the scan chains grouped by clock gate nearly double the scan wire (47.6 to 93.0 mm on run P10's placement), most of it in the neighbor store, whose entries' bits are spread over the whole store; its effect on routing has been read only at global routing (1,502,814 um against 1,476,413 in P10);
- setup at placement was −45.1 ps in run P11 and −46.9 ps in run P13 at interpolator `vertical_part_q` registers (+23.0 ps in P10); the tree stage repaired it, and the cause was not traced;
- views: `make views` built every view from run P28's final database, which is signed off (abstract check passed; the models agree with the block's timing without derates within 10.9 ps and differ by the block's derates, which the models do not carry, so the SoC must add the margins that `doc/integration.rst` gives); they are built, not committed;
- five mutants survive the bench while the mutant bars pass, and no check written from the interface note can catch them (`tb/README.rst`, section Surviving mutants): three change no output under any input (`sdu_temporal.sv:485`, `sdu_patch_seq.sv:447`, `sdu_front.sv:661`), and two change outputs only for descriptors that the interface rules out (`sdu_nbr_store.sv:286` in position F's copy, `sdu_front.sv:225`); the sixth of run P24's list (`sdu_back_channel.sv:151`, channel 0's ready while the channel is idle) is now caught by the bench's idle-ready check, since the interface note gives that level;
- the temporal latency is exactly at its bound of 14 cycles, so no later change may add a cycle ahead of the first request;
- the interpolator is laid out for `LANES` = 16 only, so the workload cannot be measured at 12 lanes (the plan's arithmetic rules 12 out at 8,400 tile cycles);
- the stores' immediate assertions fire before reset has acted when the bench starts from random register values with some seeds; they judge nothing after reset, and gate-level runs carry no assertions;
- the request check rests on three bench events in which the request register was free when a cancel came, so a bench case that cancels then would make it stronger;
- continuous integration: `make test NUM_CORES=3 BENCH_CORES=2` (the command of `.ci/run` with fewer cores) from a clean clone of commit 7c59714 with an empty HOME passed in 33 min 25 s at low priority beside run P28's sign-off; `.ci/run` from a clean clone of commit a1b7d40 with an empty HOME passed in 28 min 58 s, alone on the machine of run P27; `make test NUM_CORES=3 BENCH_CORES=2` (the command of `.ci/run` with fewer cores) from a clean clone of commit 0734f45 with an empty HOME passed in 26 min 36 s at low priority beside run P27's sign-off, and from a clean clone of commit ec2a6de in 28 min 30 s beside its final stage; from a clean clone of commit eb8f540 it passed in 55 min 57 s at low priority beside run P26's router; `.ci/run` from a clean clone of commit 2a5cd21 with an empty HOME passed in 38 min 4 s at low priority beside run P25's router (iterations 4 to 8, 14 threads); before that, from a clean clone of commit 3800e8d with an empty HOME passed in 23 min 32 s on the machine of run P24, at low priority beside that run's last router iterations (mostly one thread); earlier it passed on commit bf0dc79 in 22 min 3 s (the CI service's own time), and from a clean clone of commit dec47f5 (the flow of run P19; the commits after it change only records) with an empty HOME in 45 min 9 s on the slower machine of runs P18 and P19, alone on it, and a clean clone of commit 4efbd19 took 24.3 minutes here while run P14's tree stage and global routing ran beside it. Synthesis (about 7 minutes, single-threaded, with ABC run module by module) and timing-driven global placement (about 10 minutes, half of it in its two repair passes) take most of it, so the 20 minutes aimed at are not reached without changing the flow itself.

### Detailed routing of runs P13 and P14

Runs P13 and P14 were built from synthesis on a new machine. Padding every cell by one site in detailed placement took the router's pin access from 13 to 16 minutes per routing stage to seconds (535 unique instances instead of tens of thousands). Larger global-route reserves on M2 to M4 (run P13) cut the router's first-iteration violations by a third at equal progress, but made global routing detour nets around the neighbor store by up to 80 um, so that setup stood at −165.5 ps after the repair on the routes; with the store relieved they still gave −372.4 ps before repair, so they are not in the flow. A partial blockage over the neighbor store during global placement (run P14) lowered its cell density from 55 to 66% to 38 to 57% of the rows, and P14 reached global routing within 3 ps of met at both corners. Its detailed routing to the router's own end left 65,717 violations after its first iteration (37 min), 9,782 after its second (58 min), 7,261 after its third (29 min) and 582 after its fourth (17 min), and was still running in its fifth when the working session ended, so no routed database of the current flow exists yet.

The router's memory grows through each iteration: P13's first iteration was stopped by the kernel at 54 GB of memory and swap together, and P14's reached 59.5 GB, 18.6 GB of it in swap. `make route` therefore asks for 80 GB of memory and swap together (`scripts/route_memory.sh`), which on this 47 GB machine means about 34 GB of swap. After the first iteration 62% of the violations lie on M2, a fifth in the neighbor store (a thirteenth of the cells) and two fifths in the interpolator, and on M3 and M4 they gather under the via stacks of the grid's M5 straps, every 5.4 um (`runs/p14_store_relief.rst`, with the picture `doc/figures/p14_drc_iter0.png`).

## Running it

The project needs the `signoff` command installed on the machine (the project's sign-off tool; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.

    make test

is the continuous-integration command (`.ci/run` calls it). It checks the generated cases against the model and runs `signoff run signoff/teesta_sdu.toml --only lock,design,bench,coverage,mutants` on `BENCH_CORES` cores, both beside the flow, which runs through placement on `NUM_CORES`. `signoff run --early` starts on the global placement database while the cells are sized and legalized. The project's floorplan and scan checks and the flow check then run side by side on the placed database, with the grid of each supply checked in a run of its own. `.ci/run` asks for 9 and 6 cores, and a clean clone of commit 4efbd19 took 24.3 minutes with them beside another flow run.

    make all

runs the whole flow to GDS (`make final`) and the project's own checks on the routed database (`make check-final`: utilization over the L, Vt mix, pin edges, macro orientation and keep-outs, routing layers, scan chains, the gate-level scan shift simulation and the four-state reset simulation). `make signoff` builds the flow to the final database if it is not built, then the views (three at a time, since the sign-off's fault checks read them), then runs the whole sign-off, whose `record` check holds the run's figures to the committed `runs/signoff.csv`. New figures are written only by `make signoff-record`, a whole sign-off of its own with `--record`, and are committed with that run's record. `runs/signoff.csv` holds the figures of run P28's record run (`make signoff-record` at commit 7c59714 on the final database of run P26's clean-clone flow run after the skew and hold ECOs). On P16's machine the flow before the sign-off took about 3 h 15 min; on the slower machine of run P17 the stages before routing took 2 to 2.7 times as long. Each flow stage saves its database and restarts only when the content of its inputs or settings changes (`build/teesta_sdu/stamps/`). Detailed routing runs to the router's own end and grew to 59.5 GB of memory and swap together in its first iteration (run P14), so `make route` first runs `scripts/route_memory.sh`, which adds a swap file (as root) where memory and swap together are under 80 GB; on a 48 GB machine the router runs with no other flow beside it. The router writes its database after every iteration (`results/route_snapshots/drt_iter<N>.odb`, about 310 MB each), and `make route` run again after a stop takes the route up from the newest snapshot of the same route inputs (`flow/route_resume.tcl`, `scripts/route_snapshot.sh`). Given a wired database, the router's own schedule would run its first three iterations incrementally, each as long as a first iteration on this design (about an hour on the machine of run P20), so the stage drives the router one iteration at a time instead (its single-step mode): one incremental pass, which routes nets left without wires and finds the snapshot's violations again, then the router's schedule from the iteration after the snapshot's to no violation. On the platform's `gcd` design, taken up after its first iteration, that gave 49, 13, 6, 1, 1 and 0 violations against the unbroken route's 62, 12, 6, 1, 1 and 0 (3 min 42 s against 4 min 8 s at one thread); it has not yet taken up a route of this design. The router's widening of workers after a congested iteration is not reproduced, and no snapshot is written while a route is taken up. Pins that the router then finds without access (DRT-1231, run P20) have their nets' wires removed and the route is taken up again, up to six rounds. A change to any route input starts it from the global routes. `make views` builds the hand-off views from the final database (`doc/integration.rst`), and `make all` and `make signoff` build them too. The repair ECO with delay cells and routing of the changed nets (`flow/eco_repair.tcl`, `flow/eco_route.tcl`) is outside the build: it runs as `make eco` at commit ad0ae93, and its detailed routing did not converge on run P25's database. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make skew-eco` (the skew ECO on the routed database, `flow/eco_skew.tcl`: it extracts the routed wires in a run of its own that writes no database (`flow/eco_extract.tcl`; the extraction encodes the wires anew in the database it reads, and each swap run stops if the wires it writes differ from those it read), finds the port registers from the paths to and from the ports, and for each one more than 36 ps from its clock's mean arrival at either loaded corner swaps the buffers on its clock path, leaf first, to their twins one threshold flavour faster or slower, of equal footprint and pin shapes, keeping a swap only where the register moves nearer the mean, no other port register moves out past 36 ps and its own distance, and setup and hold stay within their bounds), `make hold-eco` (the hold ECO on the skew ECO's database and the same extraction, `flow/eco_hold.tcl`, which `make final` builds on: it times each mode with both corners loaded, and swaps the data-path cells of every hold path below 5 ps to their RVT twins of equal footprint and pin shapes while the setup slack through each cell stays above 15 ps, so that no wire changes and no routing follows; the stages after routing load the RVT cells, the stages before it LVT and SLVT only; `make final FINAL_INPUT=5_route` builds on the routed database itself), `make timing-scan-enable` (the latest and earliest arrival of `scan_en` at the SE pins and test enables in shift mode, with their slack, on the sign-off's extraction), `make scan-sim`, `make reset-sim`, `make check-floorplan`, `make timing-place`, `make early`. The build folder is `build/` (set `BUILD=` for another).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench, the model of `fakeram7_64x256` and the gate-level benches |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | generated test cases (from `model/gen_cases.py`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan script, power grid, scan swap and stitch, clock-tree hooks |
| `scripts/` | own checks (utilization, Vt mix, pins, macros, layers, scan, scan shift and reset simulations) and report helpers |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, integration notes, design review |
| `runs/` | table of runs, a record of each run, and the sign-off figures (`signoff.csv`) |
