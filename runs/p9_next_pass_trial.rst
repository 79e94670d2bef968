P9: the next pass's grid, row cut and hold cells, on the netlist before the state-encoding fix
==============================================================================================

A trial of the flow changes that answer run P6's misses, from synthesis, in build folder ``r1`` (RTL of commit a1b6d16; the flow of commit a89d575 without the state-encoding setting of d5b8982 and without ``flow/gated_trees.tcl``; 8 threads for every stage up to global routing):

- ``flow/synth_canonical.tcl`` with the register arrays mapped to flops (commit 5765e81), but not yet the state-encoding setting that run P10 adds;
- M7 straps of 0.544 um under the M9 straps and M8 straps across them, with the via cut pitch given from M6 to M9 (``flow/pdn.tcl``), against the 683 M7 width markers of P6;
- rows cut 1.62 um above and below each macro (``MACRO_ROWS_HALO_Y``), against the 3.15% VDD drop of P6 between the stacked column windows;
- delay cells after the tree's hold repair for the endpoints that it leaves (``flow/hold_cells.tcl``).

Synthesis, floorplan and placement
----------------------------------

Synthesis: 177,454 cells, 35,934.6 um2 (``synth_stat.txt``), as in the trial synthesis of P6's record. The floorplan script derived the same outline and macro places. The project's floorplan and scan checks on the placed database (``make check-floorplan``) all pass::

    2_floorplan.odb: core 72561 um2, cells 26508, taps 245, macros 11842 um2, utilization 53.19%
    3_place.odb: core 72561 um2, cells 26285, taps 245, macros 11842 um2, utilization 52.88%
    cells 173942: LVT 145092, RVT 0, SLVT 28850 (16.6%)
    scan flops 29281, on chains 29281, other sequential cells 0

``make early`` (``signoff run --early`` on ``3_place.odb``) passed its five checks (lock, placement, sdc, constrained, exceptions).

RTL match on the placed database
--------------------------------

``signoff run --only rtl -D stage=3_place`` (4 jobs, 1,558 s), the first run of the check on a netlist synthesized with the arrays mapped to flops::

    OPEN  rtl          5 of 6 items passed, 1558 s
            fail registers: 64 of 29624 registers' next states differ from the RTL: u_front.u_nbr_store.nbr_entry[0], ...
            note: 4 registers of the final netlist have no partner: u_front.u_nbr_store.r1_source[3], u_front.u_nbr_store.r1_source[4], u_front.u_nbr_store.r1_source[5], u_front.u_nbr_store.r1_source[6]

The 4,707 differing registers of P6 are down to 64, all in the neighbor store: ``nbr_entry[0]`` to ``[61]`` and ``r1_source[1]`` and ``[2]``. ``r1_source`` is a registered copy of a seven-value enumeration (``source_t``, 3 bits in the RTL); the netlist holds ``r1_source[1]`` to ``[6]``, six flops, one for each value but the first. Synthesis's state-machine pass took the register for a state machine and recoded it one-hot, so its flops no longer carry the RTL's bits, and the 62 ``nbr_entry`` bits that it selects follow. The fix is in run P10: every wire gets ``fsm_encoding "none"`` before synthesis, so that no register is re-encoded.

Tree stage, first attempt
-------------------------

``make cts``, 8 threads, hold margin 5 ps. The SRAM clock taps settled after eight rounds; the advances at FF then stood at 13.6 to 58.8 ps (``u_patch_buf00`` 13.6, ``u_src_buf1`` 18.0, ``u_src_buf0`` 30.2, the other seven 41.2 to 58.8). Before repair::

    worst slack max -257.7
    worst slack min -149.9

The repair found 63 setup endpoints and left some of them (RSZ-0062), and inserted 5,681 hold buffers (+2.8% area) in 1,367 s, leaving hold at −63.2 ps on ``u_back/u_patch_seq/u_channel0/entry_pixels[0][93]$_DFFE_PP_/SI`` and a hold TNS of −9,030 ps (RSZ-0064). The new delay-cell step then crashed OpenROAD::

    stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
    Signal 6 received
     7# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >)

It read the endpoint of each path found before the first insertion, after the insertion had changed the timing graph that the path refers to. ``flow/hold_cells.tcl`` now takes the endpoints' names first and finds each pin again by name.

Two more changes went into the second attempt. The hold margin of the tree stage is 15 ps (``HOLD_SLACK_MARGIN``): with 5 ps, P6's routed design read 1,046 endpoints below zero at FF in the sign-off's extraction, about 6.5 ps each, the worst 8.5 ps below the tree stage's figure; the hold ECO, which times extracted wires, keeps 5 ps (``ECO_HOLD_MARGIN``). The delay-cell step now aims at that margin, not at 10 ps above it, since with the wider margin it only has to take the endpoints that the repair leaves. The stage also saves ``4_1_cts_repaired.odb`` after the repair.

Tree stage, second attempt
--------------------------

Resumed from the same placement with ``make orfs-do-cts`` (the project's stage stamp for synthesis had moved on with run P10's setting, so ``make cts`` would have begun again from synthesis).

The tree and the SRAM taps came out as in the first attempt (same placement, same script up to the repair). The repair, now to 15 ps, took 1,720 s and again left ``entry_pixels[0][93]/SI`` at −63.2 ps::

    [INFO RSZ-0046] Found 17661 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1017 hold buffers.
    hold_cells: round 1: 1984 endpoints below 15 ps, 1984 cells inserted
    hold_cells: round 2: 167 endpoints below 15 ps, 167 cells inserted
    hold_cells: round 3: 4 endpoints below 15 ps, 4 cells inserted
    cts_post: 2155 hold cells inserted, 0 endpoints left
    cts_post: after repair
    worst slack max -3.1
    worst slack min 14.0
    tns max -4.6

The delay cells took every endpoint that the repair left, within the setup guard, so hold is met at both corners on placement parasitics with 14.0 ps to spare after legalization, and setup misses by 3.1 ps (TNS −4.6 ps). The stage took 3,541 s. The tool's count of 1,017 hold buffers is not the number of cells that the repair added: the database after the stage holds 17,623 ``HB4xp67`` cells (none after placement, and at most 2,155 from the delay-cell step), 3,951 more buffers and 2,238 more inverters than after placement, 206,244 instances in all against 182,352, tap cells included. The project's checks on ``4_cts.odb``::

    4_cts.odb: core 72561 um2, cells 29143, taps 245, macros 11842 um2, utilization 56.82%
    cells 197834: LVT 167732, RVT 0, SLVT 30102 (15.2%)

P6 reached 55.68% with 10,573 hold buffers at a 5 ps margin and a hold miss of −33.6 ps after the stage. The margin of 15 ps costs about 1.1 points of utilization over P6. In 20 um squares the densest reach 67% of their free area (x 80 to 100 um, y 60 to 80 um, the neighbor store).

Global routing
--------------

``make orfs-do-5_1_grt`` (8 threads, 1,862 s, 5.6 GB at its peak). The M7 straps take 8% of M7's tracks (1,212,255 against P6's 1,317,091). The first pass overflowed, and the congestion report after five extra iterations showed the crowd of run P3 again::

    violation type: Horizontal congestion
        srcs: net:clknet_0_u_front\/u_nbr_store\/g_entry\[57\].entry_clk net:clknet_0_u_front\/u_nbr_store\/g_entry\[53\].entry_clk ...
        comment: capacity:24 usage:214 overflow:190
        bbox = (102.0300, 50.7300) - (102.6000, 51.3000) on Layer -

After the tree the 64 neighbor-entry clock gates stood within 12 um by 7 um at (92 to 104 um, 33 to 40 um), although ``flow/cts_pre.tcl`` had spread them on a grid before it (they stood at x 71 to 84 um after placement): the tree builder moves each gate to the centroid of its registers, and every entry's registers span the whole bit-sliced store, so the 64 gates, their subtree roots and the buffers of each level of their subtrees stand on the same spots. Nine extra iterations cleared the overflow::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1531781        554973           36.23%             0 /  0 /  0
    M3             2142478        734449           34.28%             0 /  0 /  0
    M4             1648484        386512           23.45%             0 /  0 /  0
    M5             1696959        131406            7.74%             0 /  0 /  0
    M6             1200115        123333           10.28%             0 /  0 /  0
    M7             1212255          8270            0.68%             0 /  0 /  0
    Total          9432072       1938943           20.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1449376 um
    [INFO ANT-0002] Found 0 net violations.

Timing with the global routes' parasitics (``make timing-grt``, ``flow/grt_timing.tcl``)::

    worst slack max -21.7
    tns max -658.4
    worst slack min 4.3
    tns min 0.0

Hold holds at both corners, 4.3 ps above zero (the 15 ps margin of the tree stage shrank by about 10 ps with the global routes' wires). Setup misses by up to 21.7 ps at the address and write-enable inputs of the two neighbor-store banks, whose clocks the taps advance by 33.3 and 11.4 ps at SS (54.6 and 41.2 ps at FF); the five worst endpoints are all such inputs, and the rest of the TNS was not broken down.

Detailed routing, stopped
-------------------------

``make orfs-do-5_2_route`` at 12 threads, beside run P10's tree stage (4.2 GB). Pin access took 16 min 56 s; then::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:05:49, memory = 26699.82 (MB).
        Completing 20% with 9601 violations.
        elapsed time = 00:11:25, memory = 43076.98 (MB).

The router held 44.4 GB resident with 0.4 GB of the machine's 47 GB free and none of its 40 GB of swap yet in use, and run P10's global routing, due within minutes, needs about 6 GB. It was stopped there, so that P10 could reach global routing. At run P6's pace three iterations would have ended only after the working session. The router's memory rose with its progress through the first iteration (6.7 GB before it, 26.7 GB at 10%, 43.1 GB at 20%), as in P6 (42.8 GB at 20%, 47.8 GB at 50%); its cause is not yet found.

Not reached: detailed routing, fill, GDS, sign-off.
