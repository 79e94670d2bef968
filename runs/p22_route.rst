Run P22: detailed routing of run P21's global routes
===================================================

Run P22 routes in detail the global-routing database of run P21 (``runs/p21_chain_trim.rst``): the current flow's tree stage with the SRAM chain trim, on run P18's placement. The route stage is that of commit 2829954 (snapshot after every iteration, ``flow/route_reports.tcl``); the commits after it change only how a stopped route is taken up and the ECO's routing (below), which are not inputs of a fresh route. It ran as ``make route NUM_CORES=14`` in the build folder of runs P19 to P21 (with ``-o`` on the placed, tree and global-route databases; only ``route: inputs changed`` was printed, and the old snapshots were removed since their stamp differed), alone on the machine of runs P18 to P21, from 12:52 on. ``make timing-ports`` on P21's global routes (about 15 minutes, one corner at a time) ran beside the router's pin access and the start of its first iteration. Memory and swap were read once a minute, the router's progress from its own lines.

Detailed routing
----------------

Pin access and track assignment took under two minutes (cells padded one site). Iterations, from the router's ``DRT-0199`` and ``DRT-0267`` lines (``5_2_route.log``):

========== =============== ========== ====================== ==================================================
iteration  elapsed         violations P20 / P16              note
========== =============== ========== ====================== ==================================================
0          57 min 35 s     64,249     64,205 / 65,717        47.8 GB resident at its peak, up to 26.5 GB in swap
1          1 h 33 min 41 s 10,256     killed / 9,782         about 23 GB in swap throughout
2          55 min 1 s      7,505      – / 7,261
3          31 min 7 s      456        – / 582
4          15 min 22 s     39         –
5          22 min 53 s     19         –                      the router's guides-tiles pass, mostly on one thread
6          11 min 56 s     15         –                      guides tiles
7          13 min 10 s     15         –                      guides tiles, no change
8          stopped         –          –                      the router's stubborn-tiles pass, stopped with the session
========== =============== ========== ====================== ==================================================

The first iteration's violations by class are those of runs P14 and P20: 18,051 end-of-line keep-out on M2, 13,444 rechecks on M2, 5,251 shorts on M2, 3,366 metal spacing on M3; 1,218,927 um of wire and 2,055,845 vias. Its snapshot ``drt_iter0.odb`` is 314 MB.

Memory: the machine's used memory and swap together peaked at 74.6 GB at the end of the first iteration, while its snapshot was written (48.2 GB in memory, 26.5 GB in swap); through the second iteration the router held about 45 GB resident with 21 to 24 GB in swap, and no kernel kill came (zswap off, 46 GB of swap files). From the fifth iteration on, the router's load fell to one thread for long stretches (one CPU at 100%), as the few workers left with violations ran.

Taking a route up one iteration at a time
-----------------------------------------

Run P20 showed that a route taken up from a snapshot with the router's own schedule runs three incremental passes first, each as long as a first iteration on this design. The router has a single-step mode (``detailed_route -single_step_dr``, then ``drt::step_dr`` with the nine arguments of one row of its strategy table, and ``drt::step_end``, which writes the routes to the database). ``flow/drt_steps.tcl`` holds the router's strategy table (rows 0 to 64, costs in units of its ``ROUTESHAPECOST`` 8 and ``MARKERCOST`` 32) and drives it: one incremental pass, which routes the nets without wires and checks every worker, so that the wired database's violations are known again (a database carries no violation markers, and the router returns at once from a repair iteration without them), then the table's rows from a given iteration to no violation. ``flow/route_resume.tcl`` starts at the row after the snapshot's iteration. Two things of the router's own run are not reproduced: the widening of a worker after a congested iteration, and the snapshots, since the router writes its database only at ``drt::step_end`` in this mode.

It was tried on the platform's ``gcd`` design (``CORE_UTILIZATION`` 70, ``PLACE_DENSITY`` 0.85, one thread), taken up from the snapshot after its first iteration, against the same design routed without a stop:

========================= ======================= ======================= =======
iteration                 unbroken route          taken up                note
========================= ======================= ======================= =======
0                         62                      (snapshot)
incremental pass          –                       49
1                         12                      13
2                         6                       6
3                         1                       1
4                         1                       1
5                         0                       0
whole stage               4 min 8 s               3 min 42 s              with loading and the final checks
========================= ======================= ======================= =======

With the router's own schedule (run P20's way, commit 86971c2) the same snapshot gave 49 violations in each of three incremental passes before its repair iterations.

The ECO's routing one iteration at a time
-----------------------------------------

``flow/eco_route.tcl`` routes after the hold ECO the same way: the incremental pass, then the table from its fourth row (the first that repairs violations), to no violation or to ``ECO_ROUTE_END_ITERATION``; where the router stops on pins without access (DRT-1231) the stage lists them, removes their nets' wires and tries again, up to six times. Tried on ``gcd``'s routed database with three nets unwired and two more listed as pins without access (their wires removed by the script): 11 violations after the incremental pass, 0 after the next iteration, every net routed. The stage's loop was run with the platform's run replaced by a stand-in that stopped twice on DRT-1231 and then passed (the listed pins reached the second try), and by one that failed otherwise (the stage stopped with ``eco: the ECO's routing failed``). The ECO has not yet run on this design.

Where the route stood when the session ended
--------------------------------------------

After its seventh iteration (about 5 h 10 min of routing, from 12:55) the route had 15 violations left and had not changed them in its last iteration; the router went on with its stubborn-tiles pass, and the working session ended before it did, which stopped it. Its snapshots after iterations 0 to 7 (``results/route_snapshots/drt_iter<N>.odb``, about 314 MB each) stay in the build folder on this machine with the route stamp that they belong to, so that ``make route`` there takes the route up from ``drt_iter7.odb``: one incremental pass (as long as a first iteration, about an hour here), then the router's schedule from its eighth iteration (``flow/drt_steps.tcl``). The router's report after iteration 7 (``reports/5_route_drc.rpt-7.rpt``, written after every iteration with its report debug level) holds 15 markers: 8 metal spacing, 3 end-of-line keep-out, 3 shorts and 1 end-of-line spacing, on M2 to M4. Fourteen of them lie between x 93 and 112 um and y 23 and 72 um, one at (222.8, 195.5) um. Eleven have the root net of a neighbor-store entry's gated clock as a source (``clknet_0_u_front/u_nbr_store/g_entry[36].entry_clk`` in eight, five of them against ``g_entry[5]``'s root net, the rest against the VDD and VSS rails; ``g_entry[0]``, ``[8]`` and ``[45]`` one each), and four markers sit at the same spot on M4, about (109.9, 60.8) um. Where the entry clock gates of those nets stand was not read. The tree stage spreads the neighbor store's clock gates (runs P4, P11); nothing was changed for these markers in this session, and whether the stubborn-tiles pass clears it is not known. Against P16's route of the earlier tree stage on a faster machine (nine iterations to 0 in 2 h 25 min), this route's first five iterations ended at nearly the same counts, and it took about 2.1 times as long.

So no routed database of the current flow exists yet, and the final stage, the project's checks on the routed database, the views and the whole sign-off have not run on it.
