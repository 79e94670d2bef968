Runs
====

One row per run of the flow. Slack is in ps at SS (setup) and FF (hold): with placement parasitics and ideal clocks for a run that stopped at placement, with placement parasitics and the built tree after the tree stage, with the global routes' parasitics for runs P9 and P10 (``make timing-grt``, the worst over both corners), and from the sign-off's extracted parasitics for a routed run. Area is the standard-cell area without taps. P4 ran on a machine that was shut down, and only the figures read from its logs while it ran are kept.

===== ========== ============ ========= ============= ========== ========== ===== ============ =================================================
run   RTL        stage        WNS       TNS           hold WNS   overflow   DRC   cell area    note
===== ========== ============ ========= ============= ========== ========== ===== ============ =================================================
P1    f208095    placement    −302.8    −158,696      −3.4       not run    n/a   26,789 um2   first placement of the full design; record ``p1_first_placement.rst``
P2    a1b6d16    placement    +24.9     0             −2.1       not run    n/a   26,126 um2   after pipelining both ends; record ``p2_pipelined_placement.rst``
P3    a1b6d16    global route −2.1      not read      −40.1      191        n/a   not read     first tree; 64 clock gates on one spot overflow a GCell; record ``p3_clock_tree.rst``
P4    a1b6d16    global route −0.3      −0.7          −36.9      not read   n/a   not read     clock gates spread, scan enable buffered; machine shut down; record ``p4_spread_gates.rst``
P5    a1b6d16    global route −28.0     −28.2         −35.2      0          n/a   28,171 um2   whole flow from synthesis; stopped in the slow hold repair after global routing; record ``p5_first_full_pass.rst``
P6    a1b6d16    GDS          −9.2      −40.7         −42.1      0          3,671 28,314 um2   tree stage again with pin taps and hold buffers, routing (three iterations), final stage of our own and GDS, whole sign-off; DRC is sign-off's routing count (the router's: 4,834); record ``p6_first_routed.rst``
P7    a1b6d16    tree stage   −27.8     −30.2         −33.5      not run    n/a   28,348 um2   tap-search trial on P5's placement, not adopted; record ``p7_tap_search.rst``
P8    a1b6d16    ECO edits    not read  not read      −20.4      n/a        n/a   not read     hold and slew ECO on P6's routed database, 2,075 delay cells, hold with the new nets unwired; its detailed routing outgrew the machine's memory and was stopped; record ``p8_hold_eco.rst``
P9    a1b6d16    global route −21.7     −658.4        +4.3       0          n/a   29,143 um2   next-pass trial before the state-encoding fix: M7 and M8 straps, rows cut 1.62 um, hold to 15 ps with delay cells; RTL match 64 registers off at placement; detailed routing stopped at 20% of its first iteration (43 GB); record ``p9_next_pass_trial.rst``
P10   a1b6d16    global route −68.4     −4,294.1      −8.8       0          n/a   29,206 um2   the next pass from synthesis with no register re-encoded and the stacked clock gates offset with their subtrees; RTL match passes on the placed database; global routing in two extra iterations, but setup and hold worse than P9; record ``p10_next_pass.rst``
P10-R a1b6d16    route trial  n/a       n/a           n/a        n/a        n/a   n/a          router memory on P10's database: 7 threads with jemalloc reach 24.5 GB at 10% and 40.6 GB at about 15% of the first iteration, as glibc runs at 8, 12 and 14 threads did; the peak follows the router's fixed batch of 1,024 workers; stopped there; record ``p10r_router_memory.rst``
P11   a1b6d16    global route −1.8      −1.8          −4.3       0          n/a   28,129 um2   clock gates of 200 or more registers cloned, chains grouped by gate, repair on the global routes; the tree stage's second tuning of the SRAM chains after repair left −102.7 ps and −40.1 ps, which the repair on the global routes took back; record ``p11_gate_clones.rst``
P12   a1b6d16    global route −2.0      −4.0          −3.5       0          n/a   28,081 um2   P11's placement and tree with the tree stage's script of commit 335c6bc: all ten SRAM advances in 40.6 to 52.6 ps at FF, −1.5 and +14.8 ps after the tree, 7,179 hold cells against P10's 18,722; detailed routing to no bound left 69,431 violations after its first iteration (1 h 36 min at 12 threads, 13 GB paged out) and was stopped at 10% of its second; record ``p11_gate_clones.rst``
P13   a1b6d16    route trial  −165.5    −5,540.6      −6.9       0          n/a   28,051 um2   whole flow from synthesis on a new machine with cells padded one site in detailed placement and global-route reserves of 0.55, 0.45 and 0.35 on M2 to M4: pin access fell from 13 to 16 minutes to 5 s, but global routing needed 30 extra iterations and detoured neighbor-store nets by up to 80 um; the router's first iteration, bounded, had a third fewer violations than P12's at the same progress and was stopped by the kernel at 80% (54 GB); record ``p13_padding_reserves.rst``
P14   a1b6d16    route        −3.0      −8.8          −2.6       0          n/a   28,040 um2   P13's netlist and floorplan, platform reserves again, a partial blockage of 85% over the neighbor store during global placement; global routing in three extra iterations within 3 ps of met; the router's first iteration left 65,717 violations (P12: 69,431), 62% on M2, a fifth in the neighbor store; then 9,782, 7,261 and 582 after iterations 1 to 3, and was stopped with the working session in iteration 4 with no routed database; record ``p14_store_relief.rst``
P15   a1b6d16    grt trial    −372.4    −89,809.1     −81.8      0          n/a   28,040 um2   P14's tree-stage database routed globally with P13's M2 to M4 reserves: 14 extra iterations, still congested in the neighbor store, figures before any repair; stopped; record ``p14_store_relief.rst``
P16   a1b6d16    route        −3.0      −8.8          −2.6       0          0     28,051 um2   P14's flow (commit 7341d7a) rebuilt from synthesis at 14 threads, the same figures to global routing and the same first two router counts; the router ran to its own end in 2 h 25 min (nine iterations, 0 violations, 64.5 GB with swap), final stage and ``make check-final`` passed; slack shown is the global-route figure, since the sign-off's extraction has not run; record ``p16_converged_route.rst``
P17   a1b6d16    route        −3.0      −8.8          −2.6       0          n/a   not read     ``make signoff`` from a clean clone of commit 0ca0d15 (flow of commit 7341d7a) at 14 threads, on a machine of the same kind 2 to 2.7 times slower than P16's; the same figures as P14 and P16 to global routing; RTL match, equivalence and gate-level runs pass on its placed database; slack shown is the global-route figure; record ``p17_clean_clone.rst``
P18   a1b6d16    route        −3.0      −8.8          −2.6       0          n/a   not read     ``make signoff`` from a clean clone of commit c7205a3 (flow of commit 7341d7a) at 14 threads on a machine of P17's kind; the same figures to global routing; all 1,466 port registers within 34.1 ps of the mean at FF and SS on the global routes; a tree-stage trial that moves port registers' clocks was undone move by move and not adopted; record ``p18_clean_clone.rst``
P19   a1b6d16    global route −2.0      −4.4          +2.6       0          n/a   not read     P18's placement with the tree stage of the commit that adds its record: leaf buffers more than 20 um from their registers moved to them (18), SRAM chains ending in an ICGx5 or a BUFx12; no clock pin over 60 ps at FF, SS or TT at global routing (P18: 35 at TT); ``u_patch_buf00`` advance 38.3 ps at FF; not routed; record ``p19_clock_slew.rst``
P20   a1b6d16    route        −2.0      −4.4          +2.6       0          n/a   not read     P19's global routes routed in detail with a snapshot database after every iteration (route stage of commit d1fa74b), so that a stopped route is taken up again (commit fa4d240); first iteration 64,205 violations in 1 h 10 min, the second killed for memory at 80%, taking it up from the snapshot stopped on pins without access (DRT-1231) and as slow as a first iteration, so not finished; slack shown is P19's global-route figure; record ``p20_route_snapshots.rst``
P21   a1b6d16    global route −2.0      −4.4          +2.6       0          n/a   not read     P18's placement with the tree stage of commit 2829954: chains outside the SRAM advance band after legalization trimmed by one BUFx6f or BUFx2 at a time; ``u_patch_buf00`` from 38.3 to 43.7 ps at FF, all ten macros in 40.9 to 54.2 ps; the same global-route figures as P19; not routed; record ``p21_chain_trim.rst``
P22   a1b6d16    route        −2.0      −4.4          +2.6       0          n/a   not read     P21's global routes routed in detail (route stage of commit 2829954) at 14 threads on the machine of runs P18 to P21: 64,249, 10,256, 7,505, 456, 39, 19, 15 and 15 violations after iterations 0 to 7 in about 5 h 10 min, 47.8 GB resident and up to 26.5 GB in swap, no kernel kill; stopped in iteration 8 with the session, snapshots kept; slack shown is P21's global-route figure; record ``p22_route.rst``
P23   a1b6d16    GDS          −2.0      −4.4          +2.6       0          0     not read     ``make signoff`` from a clean clone of commit 60e4e30 (the flow of P21 and P22) at 14 threads on a machine of P16's kind: the same figures as P21 and P22 to iteration 7 of the route, 1.7 to 1.9 times faster; the router ended on its own after iteration 8 (stubborn tiles) with 0 violations, 3 h 21 min for the stage; DRC is the router's count; record ``p23_clean_clone.rst``
P24   a1b6d16    GDS          −17.1     −55.0         −1.75      0          0     not read     ``make signoff`` from a clean clone of commit 231553a (the flow of P21 to P23): the same figures as P23 at every stage and the same route to the micron, 0 router violations after nine iterations in 3 h 17 min, final database 4 h 8 min after the start; slack, DRC (clean) and the rest from the whole sign-off's extraction; record ``p24_clean_clone.rst``, loop timing ``p24_loop_timing.rst``
P25   a1b6d16    GDS          −17.1     −55.0         −1.75      0          0     not read     ``make route`` from a clean clone of commit 5e49168, the same route as P24 count for count and to the micron; the repair ECO (commit 2a5cd21) met setup +15.4, hold +5.5 and slew on its own extraction, but its routing met millions of violations twice and was stopped; whole sign-off of the routed database at commit c20bad4: routing passes, port skew 48.8 ps at one register; record ``p25_repair_eco.rst``
P26   7da3990    GDS          +10.3     0             −5.26      0          0     28,162 um2   ``make final`` from a clean clone of commit 7da3990 (SATD block issue ends at its slot's cancel), brought to 404b3bb before global routing: repair on the global routes with 15 ps setup, 10 ps hold and 25% slew margins, hold from ``scan_en`` repaired before routing; routed to 0 in nine iterations; whole sign-off (``make signoff-record``, commit 050794e): setup and slew met, hold −5.26 ps at 4 endpoints, port skew 45.0 ps at one register; record ``p26_satd_issue.rst``
P27   7da3990    GDS          +10.3     0             +5.72      0          0     28,162 um2   run P26's routed database with the hold ECO (``make final`` at commit 0734f45): the extraction on its own, then 17 cells swapped to RVT in place on the ``func`` run and none on the ``shift`` run, no wire changed (``NETS`` of the final DEF equal the routed database's); a first ECO that extracted in the same run wrote wires encoded anew, which failed sign-off's LVS and DRC and was stopped; whole sign-off ``make signoff-record`` at commit 0734f45: ``SIGNOFF OPEN`` on port skew alone (45.0 ps at one register, as P26), every other group passes, hold +5.72 ps at FF; record ``p27_hold_eco.rst``, loop timing ``p27_loop_timing.rst``
P28   7da3990    GDS          +10.3     0             +4.40      0          0     28,162 um2   run P26's routed database with the skew ECO and then the hold ECO (``make skew-eco`` and ``make final`` at commit f649ee7): 5 clock buffers swapped to SLVT in place on the clock paths of the three port registers furthest from the mean, then the same 17 hold swaps as P27, no wire changed; whole sign-off ``make signoff-record`` at commit 7c59714: ``SIGNOFF PASS``, port skew 34.5 ps at SS (P27: 45.0), hold +4.40 ps at FF; release run at commit 10bda9b: ``SIGNOFF PASS``, lock and record included; record ``p28_skew_eco.rst``, loop timing ``p28_loop_timing.rst``
===== ========== ============ ========= ============= ========== ========== ===== ============ =================================================

Stage times
-----------

Wall time and peak memory of each stage of the current flow as measured, read from the flow's own ``Elapsed time`` lines. A ``make signoff`` from a clean clone runs them in a row, then the final stage and the whole sign-off.

============================= ======= =========== ======== =============================================================
stage                         threads wall time   peak     run
============================= ======= =========== ======== =============================================================
synthesis                     1       6 min 56 s  0.9 GB   P13 (12 min 48 s in P10, on the earlier machine)
floorplan, macros, taps, grid 10      1 min 18 s  1.5 GB   P13
placement                     10      13 min 53 s 3.0 GB   P13 (global placement 10 min 6 s)
tree stage                    12      18 min 12 s 4.3 GB   P13 (20 min 5 s in P14; 50 min 25 s at 8 threads in P11, on the earlier machine)
global routing and repair     12      39 min 25 s 6.7 GB   P13 (global route 13 min 50 s with the M2 to M4 reserves; pin access 14 s)
global routing and repair     12      12 min 16 s 6.7 GB   P14 (global route 1 min 36 s, repair on the routes most of the rest)
global routing and repair     14      30 min 46 s 6.5 GB   P12, earlier machine (pin access about 16 min)
detailed routing, pin access  14      2 s         4.5 GB   P14, cells padded (12 min 58 s at 12 threads in P12)
detailed routing, iteration 0 10      over 35 min 54 GB    P13, stopped by the kernel at 80% with 16 GB paged out
detailed routing, iteration 0 14      37 min 13 s 59.5 GB  P14, 18.6 GB of it paged out
detailed routing, iter. 1-3   14      1 h 44 min  64.1 GB  P14 (58, 29 and 17 min), 23.3 GB of it paged out
detailed routing, to its end  14      2 h 28 min  64.5 GB  P16, nine iterations to 0 violations, 21.9 GB of it paged out
synthesis                     1       5 min 8 s   0.6 GB   P24, a machine of P16's kind
placement                     14      10 min 59 s 3.1 GB   P24 (global placement 7 min 50 s)
tree stage                    14      20 min 23 s 4.6 GB   P24
global routing and repair     14      9 min 41 s  6.5 GB   P24
detailed routing, to its end  14      3 h 17 min  70.7 GB  P24, nine iterations to 0 violations, the router's resident peak 47.6 GB and up to 22.5 GB paged out
final stage and views         14      7 min       not read P24 (final database 4 h 8 min after the start)
synthesis to global routing   1-14    43 min      6.4 GB   P16 (synthesis 4 min 48 s, placement 10 min 40 s, tree 16 min 34 s, global routing 9 min 42 s)
final stage and GDS           14      10 min      not read P16, about
detailed routing, iteration 0 12      1 h 36 min  48.6 GB  P12, earlier machine, with up to 13 GB paged out
whole sign-off                8 jobs  2 h 57 min  not read P6, earlier machine, shared with another run
synthesis                     1       12 min 47 s 0.7 GB   P17, a slower machine of the same kind (2.66 times P16)
placement                     14      26 min 14 s 3.1 GB   P17 (global placement 19 min 23 s)
tree stage                    14      32 min 5 s  4.3 GB   P17
global routing and repair     14      20 min 45 s 6.4 GB   P17
detailed routing, iter. 0-2   14      3 h 39 min  47.7 GB  P17 (56, 103 and 60 min; 65,583, 9,723 and 7,379 violations), up to 25.1 GB paged out
RTL match, placed database    3 jobs  30 min 49 s not read P17, beside the tree stage (equivalence 3 min 53 s, gate-level runs 21 min 4 s)
synthesis                     1       10 min 41 s 0.9 GB   P18, a machine of P17's kind
placement                     14      23 min 46 s 3.1 GB   P18 (global placement 16 min 16 s)
tree stage                    14      35 min 31 s 4.3 GB   P18, with a 4-thread trial beside it
global routing and repair     14      21 min 39 s 6.4 GB   P18
tree stage                    12      49 min 18 s 4.5 GB   P19, nine SRAM chain tuning rounds against P18's five
global routing and repair     12      17 min 17 s 6.4 GB   P19
detailed routing, iteration 0 14      1 h 10 min  47.8 GB  P20, a machine of P17's kind, 19.5 GB of it paged out (the machine's 67.5 GB in all)
detailed routing, iteration 1 14      over 66 min 64.5 GB  P20, killed by the kernel at 80% with zswap on and the swap file full
taken up, incremental pass    14      about 1 h   45.1 GB  P20, estimated from its pace: 30% in 14 min 54 s against 11 min 33 s from the global routes; stopped there
tree stage                    14      40 min 2 s  4.6 GB   P21, with the chain trim (one cell)
global routing and repair     14      16 min 4 s  6.4 GB   P21
detailed routing, iteration 0 14      57 min 35 s 47.8 GB  P22, up to 26.5 GB in swap besides
detailed routing, iteration 1 14      1 h 33 min  47.8 GB  P22, about 23 GB in swap throughout
detailed routing, iter. 2-4   14      1 h 41 min  41.3 GB  P22 (55, 31 and 15 min; 7,505, 456 and 39 violations)
detailed routing, iter. 5-7   14      48 min      40.6 GB  P22 (23, 12 and 13 min; 19, 15 and 15 violations), mostly on one thread
synthesis                     1       5 min 23 s  0.6 GB   P23, a machine of P16's kind
placement                     14      13 min 21 s 3.1 GB   P23 (global placement 9 min 20 s)
tree stage                    14      23 min 26 s 4.6 GB   P23
global routing and repair     14      10 min 12 s 6.4 GB   P23
detailed routing, to its end  14      3 h 21 min  72.7 GB  P23, nine iterations to 0 violations, the router's peak 47.8 GB and up to 24.6 GB paged out
hold ECO, extraction          12      1 min 20 s  not read P27, from the log files' times
hold ECO, two swap runs       12      7 min 16 s  not read P27 (``func`` 3 min 41 s with 17 swaps, ``shift`` 3 min 35 s with none)
final stage and GDS           12      1 min 50 s  not read P27
skew ECO, extraction          4       about 2 min not read P28, from the log files' times
skew ECO, swap run            4       5 min 44 s  not read P28 (6 trials, 5 swaps kept)
hold ECO, two swap runs       8       9 min 49 s  not read P28 (``func`` 5 min 8 s with 17 swaps, ``shift`` 4 min 41 s with none)
whole sign-off with views     14      1 h 57 min  not read P28 (``make signoff-record``, ``clocks`` the longest group at 1 h 12 min)
============================= ======= =========== ======== =============================================================

Runs P13 on were made on a new machine, about 1.8 times faster single-threaded than the earlier one (synthesis), so times before and after P13 do not compare. Padding the cells took pin access from a quarter of an hour per routing stage to seconds. Detailed routing and the whole sign-off take most of the time, and the router pages once it passes the machine's memory. A ``make signoff`` has not yet been timed, since no run of the current flow has reached the router's end.
