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

The whole sign-off
------------------

``make signoff-record NUM_CORES=14`` at commit 050794e (the clone brought there from 404b3bb, with no stage input changed, so no stage ran again) built the views and started ``signoff run signoff/teesta_sdu.toml -j 14 --record`` at about 04:27 UTC, with the pending rows of commit 4e09558, which still named run P25's misses. Its lines, in the order printed:

- N/A: ``rebuilt``, ``frozen``, ``lock`` (no locked copy beside the clone's path), ``antenna``.
- PASS: ``size`` (167,123 of the 352,000 cells planned), ``structure``, ``bench`` (15 of 15), ``design``, ``coverage``, ``grid``, ``mutants``, ``equiv``, ``gatesim`` (22 of 22), ``lvs``, ``drc`` (100,901 markers in the 16 rules that stock blocks break too, not judged; 190 of 946 windows), ``rtl`` (229 of 90,186 compare points on 20,000 random cycles), ``crossings``, ``parasitics``, ``corners``, ``power``, ``placement``, ``macros``, ``ir`` (VDD 0.79%, 5.5 mV worst; VSS 1.53%, 10.7 mV worst), ``exceptions``, ``constrained``, ``sdc``.
- FAIL only on stale pending rows: ``electrical`` (``nothing fails under the pending row teesta_sdu:electrical:slew/*``: slew, capacitance and fanout are met in both modes at every corner) and ``slack`` (the same for ``setup/func/SS``; setup is met).
- PASS as well: ``routing`` (6 of 6), ``goals`` (5 of 5), ``faults`` (16 of 16, ``cancel_satd_issue`` among them); N/A: ``levels``, ``record`` (16 figures written to ``runs/signoff.csv``, cell area 28,162 um2, power 125.3 mW). The verdict: ``SIGNOFF FAIL teesta_sdu (not signed off): 25 passed; failed: slack, electrical; open: clocks``, at 06:19 UTC.
- OPEN: ``slack``'s ``hold/func/FF`` and ``hold/shift/FF`` and ``clocks``' ``port_skew/func/SS/clk``, below.

Both stale rows are removed, and the remaining rows name their items only.

Setup, hold and port skew
~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack by mode and corner, in ps, from the sign-off's own tables (``timing/MODE/CORNER/sta.tsv``):

====== ======== ======== ======== ======== ======== ========
mode   setup SS setup TT setup FF hold SS  hold TT  hold FF
====== ======== ======== ======== ======== ======== ========
func   +10.3    +144.2   +206.6   +14.0    +2.6     −5.3
shift  +660.0   +716.1   +745.7   +14.0    +2.6     −5.3
====== ======== ======== ======== ======== ======== ========

The worst setup path runs from ``pick_live[3]`` of lane group 1's vertical filter 4 to ``vertical_part_q[4][29]``. Hold misses at FF at four endpoints, in both modes::

    -5.258  u_back/u_patch_seq/u_channel1/entry_tag[1][0]/D   from ref_rsp1_data[184]
    -4.225  u_front/u_nbr_store/g_entry[14].value[0]/SI       from u_back/u_interp/g_group[0].g_lane[6].u_lane/save_q[0][10]
    -2.099  u_back/u_patch_seq/u_channel1/entry_tag[0][0]/D   from ref_rsp1_data[184]
    -1.725  u_front/u_nbr_store/g_entry[19].value[0]/SI       from u_back/u_interp/g_group[0].g_lane[6].u_lane/live_tap[2][12]

The global routes had read every hold path at +10.3 ps or more after the repair, so the routed extraction reads these short paths 12 to 16 ps lower. ``fail port_skew/func/SS/clk: 0.044957 ns (at most 0.042085), u_back/u_decision/g_entry[2].entry_q[273]$_DFF_P_/CLK at 0.5938, mean 0.5488; 1 of 1208 port registers over``. In run P25 a neighbor-store register was the one over (48.8 ps), so the late port register changes with the tree.

``scan_en`` in shift mode met setup and hold at both corners. ``make timing-scan-enable`` on the sign-off's SS and FF extraction reads::

    scan_enable_timing: fast: 29420 SE and test-enable pins
    scan_enable_timing: fast setup: slack 4849.8 ps, arrival 5405.7 ps at u_front/u_temporal/round_up[0][36]$_DFFE_PP_/SE
    scan_enable_timing: fast hold: slack 16.1 ps, arrival 378.7 ps at u_back/u_interp/g_group[1].window[4][17]$_DFF_P_/SE
    scan_enable_timing: slow setup: slack 2930.7 ps, arrival 7510.7 ps at u_front/u_temporal/round_up[0][36]$_DFFE_PP_/SE
    scan_enable_timing: slow hold: slack 39.2 ps, arrival 612.3 ps at u_back/u_interp/g_group[1].window[4][17]$_DFF_P_/SE

With the mean clock arrival (585.0 ps at SS, 314.7 ps early at FF) and the 2 ns input budget taken off, the tree's delay from the pin is 4.93 ns to the latest SE pin at SS and 64 ps to the earliest at FF.

Before and after
~~~~~~~~~~~~~~~~

=============================== ===================== ========================
figure                          run P25               run P26
=============================== ===================== ========================
setup, SS                       −17.1 ps, 11 ends     +10.3 ps
hold, FF                        −1.75 ps, 2 ends      −5.26 ps, 4 ends
pins over the slew limit, SS    190                   0
port skew, SS                   48.8 ps               45.0 ps
static IR drop, VDD / VSS       0.63% / 2.34% (P24)   0.79% / 1.53%
routed wire                     1,212,929 um          1,213,247 um
=============================== ===================== ========================

What went unchecked: hold on these four paths was not repaired on the routed database, since the repair ECO's routing has not converged on this design; the port register's clock was not moved.
