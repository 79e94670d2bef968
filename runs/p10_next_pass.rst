P10: the next pass from synthesis, with the state-encoding fix
==============================================================

The committed flow from synthesis, in a build folder of its own (``fsm``; RTL of commit a1b6d16, flow as committed in a89d575; synthesis at 4 threads, every later stage at 8, the RTL checks at 4 jobs), with every change of run P9 and one more: before synthesis, ``flow/synth_canonical.tcl`` gives every wire the attribute ``fsm_encoding "none"``, so that synthesis re-encodes no register as a state machine (P9's RTL match found ``r1_source`` recoded one-hot).

Synthesis
---------

177,413 cells, 35,906.6 um2 (``synth_stat.txt``), against 177,454 cells and 35,934.6 um2 without the setting (run P9). The netlist holds ``r1_source[0]`` to ``[2]`` as the RTL does.

RTL match
---------

``signoff run --only rtl`` on the synthesized database (``-D stage=1_synth``, 1,095 s) and on the placed one, after scan insertion (``-D stage=3_place``, 1,273 s, 4 jobs each). Both passed every item of the check; the only failure is the pending row, which no longer has a miss under it::

    FAIL  rtl          7 of 8 items passed, 1273 s
            fail pending/*: nothing fails under the pending row teesta_sdu:rtl: remove the row
            note: compared only with scan_en = 0
            note: not a full proof: 238 of 90180 compare points rest on 20000 random cycles (u_back.u_interp.g_group[0].vertical_part_q[0][31], ...)

Its items on the placed database: the same port bits as the RTL, 169 of 169 outputs and 1,638 of 1,638 macro inputs proved equal, 29,389 of 29,627 registers' next states proved equal (the other 238 rest on 20,000 random cycles, as the note says), clocks and resets of 29,373 registers proved equal, and no difference in 64 random runs of 20,000 cycles. The ``rtl`` row was taken out of ``signoff/pending``. The check has not yet been run on a routed database of this flow.

Floorplan and placement
-----------------------

The same outline and macro places. ``make check-floorplan``, all passing::

    2_floorplan.odb: core 72561 um2, cells 26480, taps 245, macros 11842 um2, utilization 53.15%
    3_place.odb: core 72561 um2, cells 26267, taps 245, macros 11842 um2, utilization 52.86%
    cells 173755: LVT 146261, RVT 0, SLVT 27494 (15.8%)
    pins by edge: notch horizontal 324, notch vertical 258, south 285, west 196
    supply shapes: VDD M1 1147, VDD M2 1147, VDD M3 20270, VDD M5 181, VDD M6 39, VDD M7 39, VDD M8 19, VDD M9 39, ...
    scan flops 29275, on chains 29275, other sequential cells 0

``make early`` passed its five checks (lock, placement, sdc, constrained, exceptions).

Tree stage
----------
Timing of the placed database with ideal clocks (``make timing-place``): setup +23.0 ps, hold −3.1 ps. ``make check-flow`` passed.

``make cts`` (3,829 s, 4.1 GB). The new step offset 72 clock gates with their subtrees (64 in the neighbor store, 8 in the back end), 1,587 cells, which legalization then moved by at most 4.2 um::

    gated_trees: 8 gates with their subtrees near (180, 30) um offset
    gated_trees: 64 gates with their subtrees near (90, 30) um offset
    cts_post: 72 clock gates offset with their subtrees, 1587 cells moved

The SRAM clock taps at FF: eight macros at 37.4 to 52.6 ps of advance, ``u_patch_buf00`` and ``u_patch_buf01`` at −0.3 and −0.7 ps (the tap search does not settle for these two, as in runs P6 and P7). Repair and delay cells::

    cts_post: before repair
    worst slack max -272.9
    worst slack min -143.2
    [INFO RSZ-0046] Found 18051 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold_cells: round 1: 2895 endpoints below 15 ps, 2892 cells inserted
    hold_cells: round 2: 147 endpoints below 15 ps, 144 cells inserted
    hold_cells: round 3: 4 endpoints below 15 ps, 1 cells inserted
    hold_cells: round 4: 3 endpoints below 15 ps, 0 cells inserted
    cts_post: 3037 hold cells inserted, 3 endpoints left
    cts_post: hold left at u_back/u_interp/g_group[0].window[0][76]$_DFF_P_/D (setup slack 43.9 ps)
    cts_post: after repair
    worst slack max -14.1
    worst slack min 13.6
    tns max -50.7

The three endpoints left have setup slack below the 50 ps guard and hold slack between 13.6 and 15 ps. The project's checks on ``4_cts.odb``::

    4_cts.odb: core 72561 um2, cells 29206, taps 245, macros 11842 um2, utilization 56.91%
    cells 198693: LVT 169943, RVT 0, SLVT 28750 (14.5%)

18,722 ``HB4xp67`` hold buffers (at most 3,037 of them from the delay-cell step), 3,756 more buffers and 2,397 more inverters than after placement; 207,103 instances with taps against 182,165.

Global routing
--------------

``make grt`` (8 threads, 1,350 s, 5.6 GB at its peak; pin access 1,053 s). With the gates and their subtrees offset, two extra iterations cleared the first pass's overflow, against nine in run P9, and routing took 46 s against 6 min 29 s::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/30
    [INFO GRT-0102] Start extra iteration 2/30
    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1532807        556337           36.30%             0 /  0 /  0
    M3             2142478        737092           34.40%             0 /  0 /  0
    M4             1648484        389200           23.61%             0 /  0 /  0
    M5             1696959        143319            8.45%             0 /  0 /  0
    M6             1200115        142199           11.85%             0 /  0 /  0
    M7             1212255          9754            0.80%             0 /  0 /  0
    Total          9433098       1977901           20.97%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1476413 um
    [INFO ANT-0002] Found 0 net violations.

Wirelength is 1.9% above P9's (1,449,376 um); the two runs differ in netlist and tree as well, so the offsets' share of it is not known.

Timing with the global routes' parasitics (``make timing-grt``)::

    worst slack max -68.4
    tns max -4294.1
    worst slack min -8.8
    tns min -130.0

    u_back/u_interp/g_group[0].window[5][11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1416.5 1484.8  -68.4 (VIOLATED)
    u_front/u_nbr_store/g_entry[22].value[37]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  522.3  513.5   -8.8 (VIOLATED)

Both are worse than in run P9 (−21.7 ps and +4.3 ps), and worse than this run's own tree stage (−14.1 ps and +13.6 ps on placement parasitics). The worst hold endpoints are registers of the neighbor-store entries, behind the gates that were offset with their subtrees; the worst setup endpoints are interpolator window registers of lane group 0.

The two worst paths in full (``report_checks -format full_clock_expanded`` on the same database and parasitics):

- Setup, SS: ``u_back/u_patch_seq/main_switch`` to ``u_back/u_interp/g_group[0].window[5][11]``. The launch clock comes down the free-running register tree, after twelve balancing buffers (``delaybuf_61_clk`` to ``delaybuf_72_clk``, 25 ps each), at 765.7 ps; the capture clock comes through the lanes' gate and lane group 0's window gate and their subtrees at 608.3 ps (1,450.0 − 841.7), so the clock takes 157 ps from the path. The data then spends 214.3 ps on a placement buffer driving 87 loads (82.3 fF) and 131.7 ps on a BUFx3 stage before it.
- Hold, FF: ``g_entry[14].value[37]`` to the scan input of ``g_entry[22].value[37]`` in the neighbor store, through one delay cell (``hold23759``, 36.6 ps). The two entries' gates hang on different chains of balancing buffers off the register tree (``delaybuf_45`` to ``_60`` and ``delaybuf_30`` to ``_44``); the launch clock reaches its register at 446.9 ps and the check requires 522.3 ps.

The same two paths timed on the tree stage's database with placement parasitics (``4_cts.odb``, ``estimate_parasitics -placement``) and on the globally routed one, by the same script:

=========================================== ============ ============
setup path, SS                              tree stage   global route
=========================================== ============ ============
launch clock at ``main_switch``             742.2 ps     765.7 ps
data arrival at ``window[5][11]/D``         1,346.1 ps   1,484.8 ps
capture clock at ``window[5][11]``          1,421.4 ps   1,450.0 ps
slack                                       +42.1 ps     −68.4 ps
=========================================== ============ ============

=========================================== ============ ============
hold path, FF                               tree stage   global route
=========================================== ============ ============
clock at the launch gate ``g_entry[14]``    389.0 ps     401.4 ps
launch clock at ``g_entry[14].value[37]``   434.2 ps     446.9 ps
clock at the capture gate ``g_entry[22]``   429.3 ps     461.7 ps
capture clock at ``g_entry[22].value[37]``  480.3 ps     519.2 ps
slack                                       +18.0 ps     −8.8 ps
=========================================== ============ ============

The setup path lost its margin in the data, not in the clock: the data took 603.9 ps after the launch clock with placement parasitics and 719.1 ps with the global routes', 115 ps more, almost all on the net of 87 loads that the placement buffer ``u_back/u_interp/place16515`` (BUFx10) drives: its stage grew from 169.6 to 214.3 ps, and the NAND2 that the net feeds from 67.1 to 132.7 ps. The hold path lost it in the capture clock, which reaches the capture gate 32.4 ps later with the global routes, against 12.4 ps later for the launch gate: the wires to the offset gates of the neighbor store came out longer than placement estimated. In run P9, whose tree had no offsets, the same setup pair has +252.5 ps after the tree and +245.0 ps after global routing, with the data 389.6 and 404.5 ps after the launch clock: P10's placement of the same logic buffered ``main_switch``'s fanout into a path 214 ps longer already before the tree, so the setup miss comes from placement and its buffering, not from the offsets (the two runs' netlists differ by the state-encoding setting, 41 cells in all, and their placements came out differently). The hold pair has no counterpart in P9, whose scan chains run in another order. These paths were read, not yet repaired; whether the offsets themselves lengthened those clock wires, and why the tree builder balances the gated back-end subtrees so far short of the register tree, are not yet known.

Not reached: detailed routing, fill, GDS, sign-off.
