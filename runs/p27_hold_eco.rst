Run P27: the hold ECO on run P26's routed database
==================================================

Run P27 builds on run P26's routed database (``5_route.odb``, RTL of commit 7da3990, flow of commit 404b3bb to routing) in the same clone and build folder, on the same machine (15 cores, 47 GB). The clone was brought to the commit that adds the hold ECO (``git pull``); the content stamps of every stage up to routing were compared by hand with those of run P26 and found equal, so ``make final`` started from the routed database. The stages after it are the hold ECO (``make hold-eco``: ``flow/eco_extract.tcl``, then ``flow/eco_hold.tcl`` once for ``func`` and once for ``shift``), the final stage and the GDS.

The cause
---------

Run P26's whole sign-off read hold −5.26 ps at FF at four endpoints, two from the input port ``ref_rsp1_data[184]`` and two scan hops into neighbor-store SI pins, while its global routes had read every hold path at +10.3 ps or more after a 10 ps repair. The routed extraction reads such short paths 12 to 16 ps below the global routes, more than the margin, and nothing repaired hold on the routed design, since the repair ECO's routing (run P25) did not converge.

The hold ECO repairs hold on the routed design's own extraction without touching a wire: each data-path cell of a hold path below 5 ps goes to its RVT twin, whose footprint and pin shapes equal those of the LVT or SLVT cell, nearest the endpoint first and the launch register last, while the setup slack through the cell stays above 15 ps at both corners. The RVT cells' delay at FF is 15 to 25% above LVT's (Liberty: BUFx2 24.5 ps against 28.5 ps at the third load index, AO21x1 22.9 against 27.2 ps). The stages after routing load the RVT cells (``ASAP7_USE_VT`` with RVT added for them only); synthesis and the stages to routing keep LVT and SLVT.

First attempt: the extraction changed the wires
-----------------------------------------------

The first ECO (commit a8dde99) extracted the wires in the same run as the swaps and wrote that database. Its final database passed the project's own checks, but the whole sign-off started on it at 07:53 UTC failed ``lvs`` (``gds/wires: 36 wires, vias or pins of the database are missing from the GDS``, all on M2) and ``drc`` (2 of 9), and was stopped at 08:25 after ``rtl``. A DEF written from the routed database and one from the ECO's database differ in every net: the routed database's 321,306 patch rectangles (``RECT``) were gone, and its 3,715,971 ``NEW`` segments had become 309,675. The extraction (``extract_parasitics``) encodes every net's wires anew in the database that it extracts. The extraction now runs on its own and writes no database (``flow/eco_extract.tcl``); it prints a fingerprint of the wires (wired nets and wire-encoding entries) before and after, which reads::

    eco_extract: wires before the extraction: 187158 nets, 9006540 entries; after: 187158 nets, 1667342 entries

and each swap run stops with an error where the wires it writes differ from those it read. In the run below both swap runs wrote 187,158 wired nets with 9,006,540 entries, as read, and the ``NETS`` section of the final stage's ``6_final.def`` equals, line for line (4,111,854 lines), that of a DEF written from the routed database; ``SPECIALNETS`` differ only in how the supply connections are listed, as in every final stage.

The ECO
-------

``make final NUM_CORES=12`` at commit 0734f45, 08:26 to 08:37 UTC (times from the log files): extraction about 1 min 20 s, the ``func`` run 3 min 41 s, the ``shift`` run 3 min 35 s, the final stage and the GDS 1 min 50 s. ``reports/5_5_hold_func.txt``::

    routed design: setup worst 10.31 ps, hold worst -5.19 ps, 4 hold endpoints below zero, hold TNS -13.18 ps
    round 1: 10 endpoints below 5 ps, 17 cells swapped
    17 cells swapped to RVT, 0 swaps undone for setup
    after the swaps: setup worst 10.31 ps, hold worst 5.79 ps, 0 hold endpoints below zero, hold TNS 0.00 ps

Before the swaps the ECO's timing agrees with run P26's sign-off on the same wires: setup +10.31 ps (sign-off +10.307), hold −5.19 ps at the same 4 endpoints (−5.258), TNS −13.18 ps (−13.3). The cells swapped, with the endpoint each was swapped for:

======================================================================== ======== ===================================================
cell                                                                     LVT cell endpoint
======================================================================== ======== ===================================================
``u_back/u_patch_seq/u_channel1/_3791_``                                 AO21x1   ``u_channel1/entry_tag[1][0]/D``
``input875``                                                             BUFx2    ``u_channel1/entry_tag[1][0]/D``
``hold26487``                                                            BUFx2    ``u_channel1/entry_tag[1][0]/D``
``wire19225``, ``wire19226``, ``load_slew19227``                         BUFx6f   ``u_nbr_store/g_entry[14].value[0]/SI``
``u_back/u_interp/g_group[0].g_lane[6].u_lane/save_q[0][10]``            SDFHx1   ``u_nbr_store/g_entry[14].value[0]/SI``
``wire19228``, ``wire19229``, ``load_slew19230``                         BUFx6f   ``u_nbr_store/g_entry[19].value[0]/SI``
``u_back/u_interp/g_group[0].g_vertical[5].u_filter/_1969_``             NOR2x1   ``g_group[0].vertical_part_q[5][0]/D``
``u_back/u_interp/g_group[0].g_vertical[5].u_filter/place14305``         BUFx2    ``g_group[0].vertical_part_q[5][0]/D``
``u_back/u_patch_seq/u_channel1/_3782_``                                 AO21x1   ``u_channel1/entry_tag[1][4]/D``
``hold21055``                                                            HB4xp67  ``u_satd/issue_blk_x[0]/SI``
``u_front/_6107_``                                                       AO21x1   ``u_front/in_data[18]/D``
``u_back/u_interp/g_group[1].g_lane[5].u_lane/_3664_``                   OA21x2   ``g_lane[5].u_lane/sample[7]/D``
``u_back/u_interp/g_group[0].g_vertical[12].u_filter/_1635_``            XOR2x2   ``g_group[0].vertical_part_q[12][56]/D``
======================================================================== ======== ===================================================

The ten endpoints below 5 ps were the four misses, two more input-port paths (channel 1's ``entry_tag[1][4]`` from ``ref_rsp1_data[188]``, and ``u_front/in_data[18]``), one more scan hop (``u_satd/issue_blk_x[0]``) and three interpolator paths. ``entry_tag[0][0]``, which shares ``input875`` and ``hold26487`` with ``entry_tag[1][0]``, needed no swap of its own. The ``shift`` run found no endpoint below 5 ps (hold +5.79 ps, setup +660.0 ps) and swapped nothing.

``make check-final NUM_CORES=12`` passed on the final database (08:37 to 08:45): utilization 55.47%, 187,634 cells (155,924 LVT, 17 RVT, 31,693 SLVT, 16.9%), pin edges, macros, routing layers and scan chains pass; ``SCAN SHIFT PASS: 8 chains, 29275 flops``; ``RESET SIM PASS: 9 control outputs known from reset cycle 4``. The layout picture drawn from it by ``scripts/layout_picture.py`` is the same file as run P26's, byte for byte.

The whole sign-off
------------------

``make signoff-record NUM_CORES=14`` at commit 0734f45 built the views and ran ``signoff run signoff/teesta_sdu.toml -j 14 --record`` on the final database, from 08:37 to 10:54 UTC, beside ``make check-final`` for its first 8 minutes and a continuous-integration run at low priority (``make test NUM_CORES=3 BENCH_CORES=2`` from a clean clone of commit 0734f45 with an empty HOME, which passed in 26 min 36 s). The pending list of commit 95113d0 held the port-skew row only. Its lines, in the order printed:

- N/A: ``frozen``, ``rebuilt``, ``lock`` (no locked copy beside the clone's path), ``antenna``, ``levels``, ``record`` (16 figures written to ``runs/signoff.csv``).
- PASS: ``size``, ``structure``, ``bench`` (15 of 15), ``design``, ``placement``, ``coverage``, ``mutants``, ``equiv``, ``gatesim`` (22 of 22), ``grid``, ``crossings``, ``lvs`` (7 of 7), ``drc`` (3 of 3; 100,901 markers in the 16 rules that stock blocks break too, not judged; 190 of 946 windows), ``rtl`` (229 of 90,186 compare points on 20,000 random cycles), ``power`` (125.3 mW), ``macros``, ``electrical`` (13 of 13), ``parasitics``, ``slack`` (36 of 36), ``corners``, ``ir`` (VDD 0.785%, 5.49 mV; VSS 1.534%, 10.7 mV), ``exceptions``, ``constrained``, ``sdc``, ``routing`` (6 of 6), ``goals``, ``faults`` (16 of 16).
- OPEN: ``clocks`` (15 of 16): ``fail port_skew/func/SS/clk: 0.044957 ns (at most 0.042085), u_back/u_decision/g_entry[2].entry_q[273]$_DFF_P_/CLK at 0.5938, mean 0.5488; 1 of 1208 port registers over``, under its pending row.

The verdict: ``SIGNOFF OPEN teesta_sdu (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record``.

Worst slack by mode and corner, in ps, from the sign-off's own tables (``timing/MODE/CORNER/sta.tsv``):

====== ======== ======== ======== ======== ======== ========
mode   setup SS setup TT setup FF hold SS  hold TT  hold FF
====== ======== ======== ======== ======== ======== ========
func   +10.3    +144.2   +202.5   +20.6    +12.5    +5.7
shift  +660.0   +716.1   +745.7   +20.6    +12.5    +5.7
====== ======== ======== ======== ======== ======== ========

The worst hold endpoint at FF is ``u_front/in_data[20]``'s D from ``desc_data[20]`` (+5.72 ps); no endpoint of either mode is below 5 ps at FF. Run P26's four misses read, at FF in ``func``::

    +6.92  u_back/u_patch_seq/u_channel1/entry_tag[1][0]/D   from ref_rsp1_data[184]   (P26: -5.26)
    +7.68  u_back/u_patch_seq/u_channel1/entry_tag[0][0]/D   from ref_rsp1_data[184]   (P26: -2.10)
    +13.79 u_front/u_nbr_store/g_entry[14].value[0]/SI       from save_q[0][10]         (P26: -4.23)
    +7.43  u_front/u_nbr_store/g_entry[19].value[0]/SI       from live_tap[2][12]       (P26: -1.73)

The worst setup path is run P26's, from ``pick_live[3]`` of lane group 1's vertical filter 4 to ``vertical_part_q[4][29]`` (+10.307 ps). At FF the worst setup check is the output port ``src_ready`` (+202.5 ps, an output-delay check); the worst register endpoint there is ``u_col_store/pin_data_q[57]`` from ``mvf_data[57]`` at +206.6 ps, as in run P26. The port skew is run P26's to the picosecond: the swaps leave the clock tree as routed, and the one register swapped (``save_q[0][10]``, an SDFHx1) keeps its clock pin's shape.

``make timing-scan-enable`` on this sign-off's SS and FF extraction reads ``scan_en`` as in run P26: setup +2,930.7 ps at SS and hold +16.1 ps at FF. ``make loop-timing`` on the same extraction is recorded in ``p27_loop_timing.rst``.

Before and after
~~~~~~~~~~~~~~~~

=============================== ===================== ========================
figure                          run P26               run P27
=============================== ===================== ========================
setup, SS                       +10.3 ps              +10.3 ps
hold, FF                        −5.26 ps, 4 ends      +5.72 ps
hold, TT                        +2.6 ps               +12.5 ps
port skew, SS                   45.0 ps               45.0 ps
static IR drop, VDD / VSS       0.79% / 1.53%         0.79% / 1.53%
power, TT, workload             125.3 mW              125.3 mW
cells (LVT / RVT / SLVT)        155,941 / 0 / 31,693  155,924 / 17 / 31,693
=============================== ===================== ========================

What went unchecked: the hold ECO was run on this routed database only, so its figures for another layout are not known; the port register's clock was not moved (its item is open, under its pending row).
