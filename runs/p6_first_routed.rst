P6: first routed design, GDS and the whole sign-off
===================================================

The first run through every stage. It took the placement of run P5 (same build folder, RTL of commit a1b6d16) and ran the tree stage again with the ``flow/cts_post.tcl`` of commit f42fc8e, then global routing without the repair after it, detailed routing (six iterations, 8 threads), fill, the final stage and GDS, with ``make grt``, ``make route`` and ``make final``. The tree stage was run in a second build folder from a copy of P5's placement database and copied back, with the stage stamp written for the committed script, so that ``make`` took it as built; every other stage ran in place.

Clock tree
----------

The same three crowds of clock gates were spread as in P5. The SRAM clock chains, now free to start at the clk pin::

    cts_post: mean register clock arrival 639.6 ps (slow) 387.7 ps (fast)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf00/u_macro tap clkbuf_1_1_0_clk_regs chain 3 advance 10.7 ps (fast) 17.3 ps (slow)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf01/u_macro tap clkbuf_regs_0_clk chain 5 advance 10.9 ps (fast) 11.8 ps (slow)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf10/u_macro tap clkbuf_leaf_15_clk chain 6 advance 52.5 ps (fast) 45.6 ps (slow)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf11/u_macro tap clkbuf_1_1__f_clk chain 8 advance 27.3 ps (fast) -9.6 ps (slow)
    cts_post: SRAM u_col_store/u_col_win0/u_macro tap clkbuf_0_clk chain 11 advance 45.5 ps (fast) 44.8 ps (slow)
    cts_post: SRAM u_col_store/u_col_win1/u_macro tap clk chain 12 advance 56.8 ps (fast) 30.3 ps (slow)
    cts_post: SRAM u_front/u_nbr_store/u_nbr_bank0/u_macro tap clk chain 17 advance 55.0 ps (fast) 36.2 ps (slow)
    cts_post: SRAM u_front/u_nbr_store/u_nbr_bank1/u_macro tap clkbuf_0_clk_regs chain 4 advance 46.5 ps (fast) 60.5 ps (slow)
    cts_post: SRAM u_src_store/u_src_buf0/u_macro tap clkbuf_1_0_0_clk_regs chain 3 advance 13.5 ps (fast) 21.3 ps (slow)
    cts_post: SRAM u_src_store/u_src_buf1/u_macro tap clk chain 14 advance 47.4 ps (fast) 16.5 ps (slow)

Five macros are within 40 to 55 ps at FF and ``u_col_win1`` 1.8 ps over; three of them, the ones that no tree buffer could serve in P5, start at the pin. ``u_patch_buf00``, ``u_patch_buf01``, ``u_patch_buf11`` and ``u_src_buf0`` stay short, where the tuning loop asked for the same tap again (run P7 tries a fix).

Repair after the tree, with the kit's hold buffers let back::

    cts_post: before repair
    worst slack max -286.1
    worst slack min -111.9
    [INFO RSZ-0046] Found 11220 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10573 hold buffers.
    cts_post: after repair
    worst slack max -28.6
    worst slack min -33.6
    tns max -29.6

Against P5 from the same placement: hold −33.6 ps instead of −73.8 ps, hold TNS −5,160 ps instead of −64,776 ps, 10,573 hold buffers instead of 12,876. The worst hold endpoint left is a scan input, ``u_back/u_patch_seq/u_channel1/entry_pixels[1][45]/SI``. Setup still misses by 28.6 ps at one endpoint, the enable of the lanes' clock gate. The database then held 189,418 standard cells of 28,314 um2 (SLVT 14.3%), 55.68% of the L.

Global routing
--------------

Pin access 699 s, routing 42 s, no overflow, 1,425,181 um of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1531317        547137           35.73%             0 /  0 /  0
    M3             2142096        716215           33.44%             0 /  0 /  0
    M4             1648332        382537           23.21%             0 /  0 /  0
    M5             1696571        136414            8.04%             0 /  0 /  0
    M6             1199955        122173           10.18%             0 /  0 /  0
    M7             1317091          7961            0.60%             0 /  0 /  0
    Total          9535362       1912437           20.06%             0 /  0 /  0

Antenna repair after global routing found no violation.

Detailed routing
----------------

The first attempt ran at 14 threads and was killed by the kernel for want of memory in its first iteration::

    Completing 40% with 10277 violations.
    elapsed time = 00:10:37, memory = 43566.51 (MB).
    Command terminated by signal 9
    Elapsed time: 21:37.97[h:]min:sec. CPU time: user 14770.00 sys 441.71 (1171%). Peak memory: 48991756KB.

A second attempt at 8 threads and six iterations reached 42.8 GB by 20% of its first iteration and 47.8 GB by 50%, about the same as at 14 threads, so the router's memory follows the design rather than its threads. A 24 GB swap file was added to the machine (it is not part of the project). That attempt was stopped at 60% of its first iteration after 31 minutes, with 20,261 violations, since six iterations at that pace would have taken four hours or more. The third attempt, whose database this run keeps, ran at 14 threads and stopped after iteration 2, its third (``DETAILED_ROUTE_END_ITERATION = 2``).

The kept attempt took 7,973 s for pin access and three iterations, at about 42 GB with up to 15.6 GB of it in swap::

    [INFO DRT-0199]   Number of violations = 56509.
    [INFO DRT-0199]   Number of violations = 6984.
    [INFO DRT-0199]   Number of violations = 4834.

The violations left, from ``5_route_drc.rpt``: 1,920 end-of-line keep-out, 1,012 metal spacing, 979 recheck markers, 405 shorts, 393 end-of-line spacing, 114 cut spacing, 10 cut shorts and one corner spacing; 2,669 on M2, 1,456 on M3, 335 on M4, 194 on M1, the rest on vias and upper layers. They crowd the south-west, under the neighbor store and the front end: the 50 um squares at x 50 to 150 um, y 0 to 100 um hold 2,074 of them, and the neighbor store is the densest bit-sliced block there. Antenna checks after routing found no violation. Fill cells were then placed, and the 83 nets of the SRAM clock chains, named like their buffers, were renamed (``flow/net_names.tcl``).

Own checks on the routed database
---------------------------------

Run on ``5_route.odb`` (the final stage adds no change to cells or wires)::

    5_route.odb: core 72561 um2, cells 58967, taps 245, macros 11842 um2, utilization 97.92%
    cells 189418: LVT 162266, RVT 0, SLVT 27152 (14.3%)
    pins by edge: notch horizontal 324, notch vertical 258, south 285, west 196
    lane channel patch_buf00-01: 32.41 um
    lane channel patch_buf10-11: 32.41 um
    signal wiring on M1, M2, M3, M4, M5, M6, M7
    scan flops 29286, on chains 29286, other sequential cells 0

The utilization script counts the fill cells as cells here (97.92%); without them the figure is that of the tree stage, 55.68%, since routing adds no cell. Its judgement is of the floorplan's 53.04%, which passes. The threshold mix, pin edges, macros and keep-outs, routing layers and scan chains pass.

Final stage
-----------

``make final`` stopped in ORFS's final report, after ``6_final.odb`` was written and before the DEF, the netlist and the GDS::

    write_db /work/main/build/teesta_sdu/results/6_final.odb
    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
    Error: final_report.tcl, 16 ODB-1111

The report deletes every routing obstruction before it writes the DEF, and the obstructions that the polygon die brings with it are the database's own. The final stage needs a report step of the project's that leaves them in place.

Sign-off on the routed database
-------------------------------

Routing ended at 08:00 of the working day, too late for the whole run, so the structure, size, placement, grid, antenna, routing, macro, crossing and timing groups were started on ``5_route.odb`` (``-D stage=5_route``, 8 jobs). What had reported when this record was written::

    N/A   antenna      the kit has no antenna rules
    OPEN  size         1 of 2 items passed, 80 s
            fail cells: 1.6602e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    PASS  structure    7 of 7 items passed, 88 s
            note: constant outputs that are listed: 26
            note: unread inputs that are listed: 141
    PASS  placement    4 of 4 items passed, 134 s
    FAIL  grid         6 of 7 items passed, 205 s
            fail pins: 506134 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_2/VDD, FILLER_0_2/VSS, ...

The grid miss is the fill cells, placed after the last ``global_connect``. The final report's own ``global_connect`` ties them in ``6_final.odb``, which sign-off has not read yet. Later in the same run, on the parasitics that sign-off extracted from the routed layout::

    FAIL  electrical   11 of 13 items passed, 1049 s
            fail slew/func/SS: 86 pins over; worst u_back/u_patch_seq/place13987/A 0.3528 ns (at most 0.32), u_back/u_patch_seq/place13996/A 0.35 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 1052 s
    PASS  macros       15 of 15 items passed, 1056 s
    OPEN  slack        29 of 36 items passed, 1057 s
            fail setup/func/SS: -0.009199 ns (at least 0), u_front/u_nbr_store/r1_source[3]$_DFF_P_/QN to u_front/u_nbr_store/nbr_entry[48]$_SDFF_PN0_/D; 8 of 59908 endpoints miss, by 0.04068 ns in all
            fail hold/func/SS: -0.036191 ns (at least 0), ... to u_back/u_decision/g_entry[5].entry_q[113]$_DFF_P_/SI; 110 of 59905 endpoints miss, by 0.974 ns in all
            fail hold/func/FF: -0.042102 ns (at least 0), u_back/u_interp/g_group[1].window[7][41]$_DFF_P_/QN to u_back/u_patch_seq/u_channel1/entry_pixels[1][45]$_DFFE_PP_/SI; 1046 of 59905 endpoints miss, by 6.836 ns in all
    PASS  corners      11 of 11 items passed, 1057 s
    PASS  crossings    7 of 7 items passed, 1086 s

Hold in ``shift`` mode fails with the same figures as in ``func``. Setup on the routed design is better than after the tree (−9.2 ps at 8 endpoints against −28.6 ps), and hold at FF slightly worse (−42.1 ps against −33.6 ps), as the worst hold endpoints are scan inputs between flops on branches far apart in the tree. The routing, clocks, SDC, constrained and exceptions checks had not reported when the run was stopped with the working session. A trial of the gate-level simulation check made earlier the same day on the global-routing database passed 10 of its 11 items, those on the synthesized netlist; the eleventh, the build of the netlist written from the database, stopped in Yosys on the net names that ``flow/net_names.tcl`` now fixes.

Final stage of our own and the whole sign-off
---------------------------------------------

The final stage was rewritten as ``flow/final.tcl`` (commit 9ff7b22). It leaves the 30 obstructions that the database reserves for the notch, one on each layer, connects the supply pins of the fill cells and checks that none is left open, and writes ``6_final.odb``, the DEF and the netlist; ``make final`` then streamed the GDS::

    final: 0 supply pins left unconnected
    final: 0 routing obstructions deleted, 30 reserved for the outline kept
    [INFO] No orphan cells in the final layout

The whole sign-off then ran on ``6_final`` (``signoff run signoff/teesta_sdu.toml -j 8 --record``, 2 h 57 min, out of the tree, sharing the machine with the ECO of run P8), with the configuration and pending rows of commit 9ff7b22. Passed: lock, bench, design, structure, coverage, placement, gatesim (20 of 20 on the synthesized and the final netlist), equiv, power (123.4 mW with the workload's activity), mutants, grid, crossings, parasitics, corners, macros, exceptions, constrained, sdc, goals, faults (11 of 11). Not applicable: rebuilt, frozen, antenna (the kit has no antenna rules), levels, record (its figures were written to ``runs/signoff.csv``). The verdict::

    SIGNOFF FAIL teesta_sdu (not signed off): 20 passed; failed: rtl, routing, ir, drc, lvs, clocks; open: size, slack, electrical

The six failed checks had no pending row when the run began; each has one now. The misses in detail::

    OPEN  size         fail cells: 1.6602e+05 cells (at most 1.5e+05), buffers and ties aside
    FAIL  lvs          fail shorts: 200 shorts: VDD to cand_mv[168] to cand_mv[83] to clknet_0_clk_regs, ...
    OPEN  electrical   fail slew/func/SS: 86 pins over; worst u_back/u_patch_seq/place13987/A 0.3528 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.009199 ns, 8 of 59908 endpoints miss, by 0.04068 ns in all
                       fail hold/func/SS: -0.036191 ns, 110 of 59905 endpoints miss
                       fail hold/func/TT: -0.0364 ns, 317 of 59905 endpoints miss
                       fail hold/func/FF: -0.042102 ns, 1046 of 59905 endpoints miss, by 6.836 ns in all
                       (shift: the same figures)
    FAIL  ir           fail drop/VDD: 3.1489 % (at most 2.5), 22 mV at u_src_store/_1134_ (3.564, 164.43)
    FAIL  drc          fail rule/M7.W.2: 683 of 'Max. horizontal width of M7 : 640nm' at (100.28, 39.39), ...
                       and ten more rules with 1 to 36 markers each; the deck ran on 190 of the die's 946 windows
    FAIL  rtl          fail registers: 4707 of 27748 registers' next states differ from the RTL
                       fail macros: 30 of 1638 macro inputs differ from the RTL
    FAIL  clocks       fail port_skew/func/SS/clk: 0.04971 ns (at most 0.042085), 3 of 1205 port registers over
    FAIL  routing      4 of 35 items passed: 3,671 violations in 31 rules

Causes, as far as they were read:

- Routing, LVS and most DRC rules are the violations that detailed routing left after its three bounded iterations: 1,581 end-of-line keep-outs on M2, 570 spacing markers on M3, 402 shorts, most of them under the neighbor store in the south-west, whose clock-gated entry nets are named in the shorts.
- The 683 M7 width markers are not routing. They stand on the left edges of the M9 straps (x 100.28 and 103.48 um are a VDD and a VSS strap, 5.4 um apart in y as the M6 straps are), so they are the M7 pads of the M6-to-M9 via stacks, which take the 1.6 um width of the M9 strap since the grid has no M7 or M8 straps. The grid needs M7 straps under the M9 ones, or narrower pads, in the next pass.
- The IR drop is one spot. All 124 supply pins over 2.5% lie in two rows squeezed between the two column-window macros at the west edge (x 1.1 to 10.3 um, y 164.4 to 165.0 um); those rows reach the M5 straps only east of the macros, about 25 um away, and the drop falls along them from 0.3% at x 29 um to 3.15% at the edge. Elsewhere the worst is 2.40%. The floorplan should keep cells out of such a strip, or the grid should feed it.
- Hold and slew are the figures of the partial run above; both are answered by the hold ECO on the routed database (run P8).
- Port skew: three port registers of the neighbor store sit on leaves 50 ps later than the mean.
- rtl: the proof pairs 27,748 registers and finds 4,707 whose next state differs, mostly interpolator pipeline registers (``vertical_part_q``, ``live_tap``, ``window``) and temporal-scaler products, while 2,100 RTL and 1,996 netlist registers find no partner; the final netlist is proved equal to the synthesized one (equiv) and passes the bench (gatesim). The check pairs registers by name. Synthesis reads small register arrays as memories and widens them before the flops are named (``Widening base width of memory live_tap ... by factor 4``, and the same for ``save_q``, ``vertical_part_q``, ``window``, the temporal scaler's ``c1_x`` and the channels' ``slot_of``), so a flop's name can belong to another element: the netlist's ``live_tap[1][0]`` computes ``pick_live[0] & column[64] | pick_live[1] & column[48]``, which is the RTL's ``live_tap[4][0]``. Paired by their next-state functions in a random simulation of 1,024 to 4,096 patterns (not a proof), all 213 flops of a lane, 2,782 of the temporal scaler and 334 of the cost unit match an RTL register; the rest of the differences follow from registers that read mis-paired ones, and the interpolator and channels were not checked this way. The two copies of the hypothesis-1 clock gate on the SRAM clock taps share the gate's enable and test-enable nets, so the patch buffers' clock pins differ only in name. Mapping the arrays to single flops before synthesis (``memory_collect``, ``memory_map`` in the canonicalize hook, ``flow/synth_canonical.tcl``) gave the RTL's names on a lane alone. A whole synthesis with it, made in a separate build folder, gave every lane's ``live_tap[0..7][0..15]`` as in the RTL, 177,454 cells against 176,141 and 35,935 um2 against 35,823 um2 (+0.3%); the floorplan script, run on that netlist, derived the same outline and macro places (26,491 um2 of cells with scan flops against 26,379, utilization 53.2%). The hook is in the flow from then on; runs P6 and P8 were built before it, and the rtl check is still to be run on a layout made with it.

The project's own checks on ``6_final.odb`` give the same lines as on ``5_route.odb`` above and pass (utilization 53.04% at the floorplan, SLVT 14.3%, pins 324/258/285/196, macros, signal wiring on M1 to M7, 29,286 scan flops on 8 chains). On the final netlist, run beside it::

    SCAN SHIFT PASS: 8 chains, 29286 flops, 8522 steps with resets released and asserted, every bit out as shifted in
    RESET SIM PASS: 9 control outputs known from reset cycle 4 through 259 clk and 21 ring_clk cycles, core ones low in reset

Fixes for the next pass
-----------------------

- A ``global_connect`` after fill, and a final report step that keeps the die's own obstructions, so that the DEF, netlist and GDS are written (done, commit 9ff7b22).
- Hold repair on the routed database with the kit's hold buffers, and the clock-gate enable path of the lanes.
- Detailed routing with more iterations on a design whose south-west is less crowded.
- M7 straps under the M9 straps, so that the via stacks' M7 pads stay within the 640 nm width rule.
- No cells, or a grid feed, in the strip of rows between the two column-window macros at the west edge.
- Register arrays mapped to flops before synthesis, so that the rtl check pairs each flop with its RTL element (in the flow, not yet laid out).
