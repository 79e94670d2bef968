Run P16: run P14's flow rebuilt from synthesis, routed to the router's own end
=============================================================================

Run P16 rebuilt the flow of commit 7341d7a (the flow of run P14, unchanged since) from synthesis on a new machine of the same kind, at 14 threads a stage, with ``make grt`` and then ``make route`` alone on the machine (47 GB of memory and 34 GB of swap from ``scripts/route_memory.sh``), then ``make final`` and ``make check-final``. No setting was changed against P14.

Repeatability
-------------

Global routing and its repair gave P14's figures to the last digit (``5_1_grt.log``)::

    worst slack max -46.5    tns max -1896.4    worst slack min -13.4    tns min -48.0   (before the repair on the routes)
    worst slack max -3.0     tns max -8.8       worst slack min -2.6     tns min -4.6    (after it)

and the router's first iteration left the same 65,717 violations, its second the same 9,782.

Detailed routing
----------------

The router ran to its own end, with no ``DETAILED_ROUTE_END_ITERATION`` bound, and left no violation (``DRT-0199``, ``5_2_route.log``):

========== ============ ==========
iteration  elapsed      violations
========== ============ ==========
0          28 min 18 s  65,717
1          43 min 45 s  9,782
2          25 min 9 s   7,261
3          16 min 10 s  582
4          8 min 29 s   49
5          6 min 26 s   21
6          2 min 11 s   3
7          59 s         3
8          13 min 52 s  0 (the router's "stubborn tiles" iteration)
========== ============ ==========

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 26:23:09, elapsed time = 02:25:27, memory = 38971.61 (MB), peak = 47782.68 (MB)
    Total wire length = 1212798 um.
    Total number of vias = 2005811.
    [INFO ANT-0002] Found 0 net violations.
    Elapsed time: 2:28:17[h:]min:sec. CPU time: user 92746.91 sys 2983.48 (1075%). Peak memory: 48929468KB.

Wire by layer: M2 280,177 um, M3 469,986, M4 275,910, M5 92,055, M6 87,023, M7 7,643, none on M1, M8 or M9. Memory read from ``/proc`` every 30 s (``scripts/mem_log.sh``): resident and paged-out together peaked at 64.5 GB (42.6 GB resident, 21.9 GB in swap) 59 min in, during iteration 1, and stayed near 55 to 60 GB after. The same iterations ran 24% to 40% faster than in P14 (iteration 0: 28 min against 37, iteration 1: 44 against 58); P14 had a global-routing trial beside its first iteration, and this machine's synthesis also ran 30% faster (4 min 48 s against 6 min 56 s), so the difference is not put down to the flow.

Final stage and project checks
------------------------------

``make final`` (fill, the final stage's own script, GDS) took about 10 minutes: 332,938 fill cells, 0 supply pins unconnected, the 30 obstructions of the outline kept. ``make check-final`` on ``6_final.odb`` and ``6_final.v`` passed every check: utilization, threshold mix (186,989 cells, 28,840 SLVT, 15.4%), pin edges, macros, routing layers, scan chains, the gate-level scan shift simulation (``SCAN SHIFT PASS: 8 chains, 29275 flops, 8522 steps with resets released and asserted, every bit out as shifted in``) and the four-state reset simulation (``RESET SIM PASS: 9 control outputs known from reset cycle 4 through 259 clk and 21 ring_clk cycles``).

A weakness seen in that output: the utilization check read 97.64% on ``6_final.odb``, because it counts the fill cells (30,713 um2) as cells. It passes, but on a filled database it measures nothing useful; its figure on the routed database before fill, or without fill cells, is what the target means.

Not run
-------

The whole ``signoff run``, ``make views`` and ``make loop-timing`` on this database were not run within the working session, since the route ended late in it; extracted timing, DRC, LVS, the routing check, IR drop, the RTL match, gate-level simulation and equivalence on the routed design of the current flow are therefore still open. The databases are in the build folder (not committed); ``make`` rebuilds them from committed files in about 3 h 15 min (synthesis 4 min 48 s, floorplan 1 min, placement 10 min 40 s, tree 16 min 34 s, global routing 9 min 42 s, detailed routing 2 h 28 min, final about 10 min).
