Run P26: the layout of the SATD block-issue change
===================================================

Run P26 is ``make final NUM_CORES=14`` from a clean clone of commit 7da3990 (the SATD's block issue ends at its slot's cancel) with an empty build folder, started at 23:19 UTC on a newly started machine of the kind of runs P16 and P23 to P25 (15 cores, 47 GB, 34 GB of swap added by ``scripts/route_memory.sh`` before the start). During global placement the clone was brought to commit ea6669c, which adds margins to the repair on the global routes (``GRT_SETUP_MARGIN`` 15 ps, ``GRT_HOLD_MARGIN`` 10 ps, ``GRT_SLEW_MARGIN`` 25%) and changes no input of an earlier stage, and the flow was started again from global placement at 23:33. Before global routing ended the clone was brought to commit 404b3bb, whose route stage first repairs hold from ``scan_en`` on the global routes (``flow/route_reports.tcl``), and whose shift constraints time ``scan_en`` from its port. Synthesis and the floorplan of the first start were kept, since their inputs are the same at both commits.

Stages to the routed database
-----------------------------

From the flow's own ``Elapsed time`` lines.

============================== =========== ======== ===========
stage                          wall time   peak     P25
============================== =========== ======== ===========
synthesis                      6 min 52 s  0.9 GB   7 min 46 s
floorplan, macros, taps, grid  1 min 10 s  1.5 GB   1 min 20 s
global placement               11 min 11 s 3.1 GB   12 min 28 s
resizing and detailed place    3 min 57 s  1.8 GB   3 min 30 s
tree stage                     24 min 28 s 4.5 GB   25 min 44 s
global routing and repair      15 min 14 s 6.4 GB   12 min 7 s
============================== =========== ======== ===========

All ten SRAM clock advances lie within 41.7 to 54.1 ps at FF after the tree's repair.

Global routing had no overflow after two extra iterations (1,549,538 um). On the global routes' parasitics, before the repair, setup stood at −47.3 ps (TNS −2,618.3 ps) and hold at −1.2 ps. The repair with the new margins gave::

    [INFO RSZ-0034] Found 67 slew violations.
    [INFO RSZ-0038] Inserted 106 buffers in 67 nets.
    [INFO RSZ-0094] Found 379 endpoints with setup violations.
    [INFO RSZ-0045] Inserted 164 buffers, 1 to split loads.
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    worst slack max 6.1
    worst slack min 10.3
    grt_repair: 0 pins over the slew limit

Setup reached +6.1 ps of the 15 ps asked (run P25: −2.0 ps with no margin), with 307 resizes, 9 clones and 50 pin swaps besides the buffers.

The route stage's hold repair from ``scan_en`` found 21 endpoints below its 10 ps margin, the worst −47.2 ps at ``u_back/u_interp/g_group[1].window[4][17]``'s SE pin, and one delay buffer on the scan enable's tree brought them all to +10.3 ps or more.

Detailed routing
----------------

The router ran to its own end with no violation: 65,388, 9,882, 6,897, 487, 90, 23, 4, 4 and 0 violations after iterations 0 to 8, in 35 min 23 s, 55 min 50 s, 28 min 22 s, 19 min 27 s, 12 min 19 s, 24 min 50 s, 8 min 53 s, 8 min 54 s and about 24 min (the stage took 3 h 44 min 29 s with the hold repair and pin access). Run P25 had counted 64,249, 10,256, 7,505, 456, 39, 19, 15, 15 and 0. Iteration 1 ran beside a continuous-integration run at low priority (``make test NUM_CORES=3 BENCH_CORES=2`` from a clean clone of commit eb8f540 with an empty HOME, which passed in 56 min). Its resident peak was 46.2 GB, with up to 65.4 GB of memory and swap together (``scripts/mem_log.sh`` every 30 s). Routed wire is 1,213,247 um (P25: 1,212,929 um), none of it on M1, M8 or M9. The final stage ended at 04:16 UTC, 4 h 57 min after the first start.

Own checks on the final database
--------------------------------

``make check-final NUM_CORES=2`` ran on the final database beside the views and the sign-off (04:17 to 04:29 UTC) and passed: utilization 53.23% after the floorplan and 55.47% at the end (fill and decap, 30,602 um2, apart); 187,634 cells, 155,941 LVT and 31,693 SLVT (16.9%); pin edges, macro places, routing layers and scan chains (145 clock gates, 29,275 scan flops, all on chains, no SE pin or test enable off ``scan_en``) pass; ``SCAN SHIFT PASS: 8 chains, 29275 flops, 8522 steps with resets released and asserted``; ``RESET SIM PASS: 9 control outputs known from reset cycle 4``. The layout picture (``doc/figures/route.png``) was drawn from the same database by ``scripts/layout_picture.py``.
