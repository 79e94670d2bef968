Run P18: make signoff from a clean clone of commit c7205a3, and the port registers at global routing
====================================================================================================

Run P18 is ``make signoff NUM_CORES=14`` in a fresh clone of commit c7205a3 (flow of commit 7341d7a, RTL of commit a1b6d16) with an empty build folder, the second attempt at the release run. It started at 00:34 on a machine of the kind of run P17's (15 cores, 47 GB), with no other flow beside it but the trials named below.

Stage times
-----------

From the flow's own ``Elapsed time`` lines. Trials of 4 threads on the tree database (below) ran beside the tree stage and global routing, so those two stages may read a little long.

============================= =========== =========== =========== ========
stage                         P18         P17         P16         peak P18
============================= =========== =========== =========== ========
synthesis (Yosys)             10 min 41 s 12 min 47 s 4 min 48 s  0.9 GB
floorplan, macros, taps, grid 2 min 42 s  2 min 29 s  about 1 min 1.5 GB
placement                     23 min 46 s 26 min 14 s 10 min 40 s 3.1 GB
of it, global placement       16 min 16 s 19 min 23 s 7 min 43 s  3.1 GB
tree stage                    35 min 31 s 32 min 5 s  16 min 34 s 4.3 GB
global routing and repair     21 min 39 s 20 min 45 s 9 min 42 s  6.4 GB
============================= =========== =========== =========== ========

Synthesis to global routing took 1 h 36 min (00:34 to 02:10), as in run P17 and about twice run P16's 43 min.

Figures to global routing
-------------------------

Every figure read repeats runs P14, P16 and P17: after the tree, on placement parasitics, mean register clock arrival 592.2 ps at SS and 360.7 ps at FF, 2,292 hold buffers from the repair and no hold cell after it, setup −3.2 ps and hold +14.6 ps; at global routing, before and after the repair on the routes (``5_1_grt.log``)::

    worst slack max -46.5    tns max -1896.4    worst slack min -13.4    tns min -48.0
    worst slack max -3.0     tns max -8.8       worst slack min -2.6     tns min -4.6

Port registers at global routing
--------------------------------

``make timing-ports`` (``flow/port_paths.tcl``) now lists every register on a port path with its clock arrival and its offset from its clock's mean, and the slew at every register clock pin, at FF, SS and TT, one corner a session as the sign-off times them, on the global routes' parasitics. The typical corner is loaded for this reading only (``TYPICAL_LIB_FILES`` in ``flow/config.mk``); no stage of the flow loads it. A register on a port path is one that an input reaches through logic or that reaches an output; the clock ports and the scan ports (``scan_en``, ``scan_in``, ``scan_out``, held in ``func`` mode) are left out, and so are clock gates and macros, which the mean leaves out too. Each arrival is taken midway between the register's early and late arrival, as the sign-off's mean is. On run P18's ``5_1_grt.odb``::

    port_paths: 5_1_grt fast: clk mean register clock arrival 373.9 ps
    port_paths: 5_1_grt fast: ring_clk mean register clock arrival 93.0 ps
    port_paths: 5_1_grt fast: 1466 port registers, offsets -10.9 to 34.1 ps from their clock's mean
    port_paths: 5_1_grt fast: -10.9 ps clk out u_back/u_patch_seq/ref_req_data[31]$_DFFE_PP_
    port_paths: 5_1_grt fast: +34.1 ps clk in u_back/u_patch_seq/u_channel1/entry_pixels[0][90]$_DFFE_PP_
    port_paths: 5_1_grt slow: clk mean register clock arrival 611.8 ps
    port_paths: 5_1_grt slow: ring_clk mean register clock arrival 165.9 ps
    port_paths: 5_1_grt slow: 1466 port registers, offsets -18.2 to 30.1 ps from their clock's mean
    port_paths: 5_1_grt slow: -18.2 ps clk out u_back/u_patch_seq/ref_req_data[31]$_DFFE_PP_
    port_paths: 5_1_grt slow: +30.1 ps clk in u_back/u_patch_seq/u_channel1/entry_pixels[0][36]$_DFFE_PP_
    port_paths: 5_1_grt typical: clk mean register clock arrival 459.2 ps
    port_paths: 5_1_grt typical: ring_clk mean register clock arrival 119.6 ps
    port_paths: 5_1_grt typical: 1466 port registers, offsets -13.4 to 31.3 ps from their clock's mean

Of the 1,466 registers, 1,196 are on ``clk`` (1,086 behind inputs, 105 ahead of outputs, 5 both) and 270 on ``ring_clk``. Every one lies within the sign-off's bar of 5% of the period (42.1 ps) at all three corners on these parasitics, by 8.0 ps at FF, 12.0 ps at SS and 10.8 ps at TT; the extraction of the routed design decides. The sign-off counted 1,205 port registers in run P6, so its own set is smaller than this listing's, which may hold registers that it leaves out; none is left out here that it counts, as far as the two definitions were compared (they were not compared register by register).

This corrects run P17's reading. P17 took the clock arrival at ``u_channel1/entry_tag[1][5]`` from the path reports: 421.9 ps at FF from the hold report, where the capture clock is late by the 5% derate, and 575.9 ps at SS from the setup report, where it is early by 5%, and set them against the mean. Midway, as the mean is taken, the same register is clocked at 396.2 ps at FF (+22.4 ps) and 616.6 ps at SS (+4.8 ps)::

    port_registers_5_1_grt_fast.txt:   22.4   396.2 clk in u_back/u_patch_seq/u_channel1/entry_tag[1][5]$_DFFE_PP_
    port_registers_5_1_grt_slow.txt:    4.8   616.6 clk in u_back/u_patch_seq/u_channel1/entry_tag[1][5]$_DFFE_PP_

So the swing between the corners is about 18 ps there, not 84, and the register is within the bar at both. What P17 found about the feed still holds: the gate ``u_gate_hyp1`` is fed over the long wire behind ``wire19239`` (76.3 ps to ``clkbuf_leaf_6_clk`` at FF) and five balancing buffers, so its registers are later than the mean at FF by more than at SS.

Clock-pin slew
--------------

The same sessions read the slew at every register and macro clock pin (``reports/port_paths/clock_pin_slew_5_1_grt_*.txt``)::

    port_paths: 5_1_grt fast: 29285 register clock pins, slew up to 110.8 ps, 31 over 60 ps
    port_paths: 5_1_grt slow: 29285 register clock pins, slew up to 238.6 ps, 56 over 60 ps
    port_paths: 5_1_grt typical: 29285 register clock pins, slew up to 155.2 ps, 35 over 60 ps
    port_paths: 5_1_grt typical: clock pin slew 155.2 ps at u_back/u_patch_seq/u_patch_buf11/u_macro/clk
    port_paths: 5_1_grt typical: clock pin slew 154.4 ps at u_back/u_patch_seq/u_patch_buf10/u_macro/clk
    port_paths: 5_1_grt typical: clock pin slew 107.7 ps at u_src_store/u_src_buf1/u_macro/clk

The sign-off's bar for ASAP7 is 60 ps at the typical corner. At TT 35 pins are over it: three SRAM clock pins and 31 registers, the worst register 88.5 ps at ``u_channel1/entry_pixels[1][83]``. That is a miss of the ``clocks`` class that no earlier run had read, and it has two causes, both read from the nets (a one-corner session at FF on the same database, ``report_net``):

- The SRAM clock pin loads 25 fF. The chains of ``u_patch_buf10`` and ``u_patch_buf11`` end in a copy of the hypothesis 1 gate, an ``ICGx1``, beside the macro (0.8 fF of wire); the chain of ``u_src_buf1`` ends in a ``BUFx4`` 40 um from the macro (7.0 fF of wire). By the kit's TT tables an ``ICGx1`` gives about 98 ps into 26 fF, an ``ICGx5`` about 44 ps and a ``BUFx12`` about 25 ps.
- 14 of the 16 leaf buffers of the gate ``u_gate_hyp1`` stand near the gate, where the tree builder put them (their places are the same in ``4_1_cts_tree.odb``, before any step of the project's), 29 to 69 um from the centre of the registers they clock: ``clkbuf_4_15__f_u_back/u_patch_seq/gclk_hyp1`` at (326.6, 41.4) drives ten registers around (360.0, 77.1) over 16.1 fF of wire. Over the whole tree, 43 of 2,970 leaf buffers are more than 20 um from their registers' centre, 13 more than 30 um, and every one over 30 um is a leaf of ``u_gate_hyp1`` (``4_cts.odb``, read in OpenDB).

Trial: moving port registers' clocks in the tree stage (not adopted)
--------------------------------------------------------------------

Before the listing above was read, a script for the tree stage was tried on this run's tree database (``4_1_cts_tree.odb``, the gated trees spread as the flow does, both corners, placement parasitics), standalone and not in the flow. It grouped the port registers by the leaf buffer of their clock and, for a group more than 15 ps off the mean, moved the input of a cell on its clock path up its own feed, past buffers only, to the output of an earlier buffer within 40 um, keeping a move only if the group gained 2 ps and the worst port register did not get worse. Its lines::

    port_clocks: round 1: 1466 port registers in 187 leaf groups, worst offset 24.6 ps
    port_clocks: clkbuf_4_3__f_u_back/u_patch_seq/gclk_hyp1 (16 registers): delaybuf_10_clk from delaynet_9_clk to delaynet_8_clk: slow +5.4, fast +24.3 ps -> slow -15.5, fast +11.7 ps (predicted 17.3), worst port register 24.6 -> 35.6 ps: undone
    port_clocks: clkbuf_4_14_0_u_back/u_patch_seq/gclk_hyp1_clone1 (9 registers): delaybuf_8_clk from delaynet_7_clk to delaynet_11_clk: slow +20.6, fast +23.7 ps -> slow -1.3, fast +10.6 ps (predicted 7.9), worst port register 24.6 -> 35.8 ps: undone

All thirteen moves tried before the trial was stopped were undone. Each move shifted the clock of a whole gate (``u_gate_hyp1`` or its clone) earlier. That helped the group it was made for, but port registers below the same gate that were already early then became the worst, at 35.6 to 35.8 ps from the mean (a move only shifts clocks earlier, so the new worst was an early register); the worst port register was 24.6 ps before any move. The tree already holds every port register within 25 ps on placement parasitics and within 34.1 ps on the global routes, so no move was put into the flow. A later version that predicts a move over every port register below the cell it changes was written but not run, and is not in the repository.

Detailed routing, stopped
-------------------------

Detailed routing (``make route``, 14 threads, 34 GB of swap added by ``scripts/route_memory.sh``) started at 02:10. Pin access took 11 s. Its first iteration repeated runs P16 and P17 within a fifth of a percent, at P17's pace::

    [INFO DRT-0199]   Number of violations = 65695.
    [INFO DRT-0267] cpu time = 11:47:56, elapsed time = 00:58:49, memory = 42942.68 (MB), peak = 47713.40 (MB)

=============== =========== =========== ===========
iteration 0     P18         P17         P16
=============== =========== =========== ===========
violations      65,695      65,583      65,717
elapsed         58 min 49 s 56 min 4 s  28 min 18 s
=============== =========== =========== ===========

Memory in use stood at the machine's 47 GB from 20% of the first iteration on, with up to 21.0 GB paged out, and while it paged the load average fell as low as 3.7 of 14 threads (``free`` and ``/proc/vmstat`` every minute; two timing sessions of 2 threads ran beside it for part of that time). The second iteration reached 10% in 13 min 7 s. At P17's pace the route would have needed about 5 h 30 min in all, ending after the working session, so neither the final stage, the views nor the sign-off could run in it. The route was stopped at 03:37 in its second iteration, and the machine went to the tree-stage fix for the clock-pin slew above, which no routed run could have answered in this session. So run P18 gave no routed database, no views and no sign-off, and no release was made from it.
