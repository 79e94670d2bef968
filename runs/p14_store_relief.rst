Run P14: the neighbor store relieved, cells padded, platform reserves
=====================================================================

Run P14 took run P13's synthesized netlist and floorplan (the stamps matched) and ran the flow of commit 7341d7a from placement on, at 12 threads a stage. Against P13 the global-route reserves are the platform's flat 25% again, and the neighbor store's middle (x 72 to 132 um, y 6 to 70 um, where P13 placed the middle 80% of the store's cells) lies under a partial blockage of 85% during global placement only (``flow/place_relief.tcl``; ``flow/global_place_post.tcl`` removes it, since the detailed placer takes any blockage as a full one). The padding of one site each side stays.

A first attempt from commit 1b004b0 placed without the blockage, because that commit held the new script but not the settings that call it. Its placement and tree came out identical to P13's to the last figure (mean arrival 588.7 ps, setup −191.8 ps before repair), at 4 threads against P13's 10 and 12, so the flow repeats exactly across thread counts. It stopped at global routing on a file it no longer had, and is not counted as a run.

Placement
---------

The blockage put 43,494 dummy cells into global placement (P13: 3,890, for the notch and macros). Cell area in 10 um squares, as a share of the row area, on the placed databases:

=================================================== ============ ============
region                                              P13          P14
=================================================== ============ ============
neighbor store middle (x 70 to 120, y 10 to 60 um)  55 to 66%    38 to 57%
10 um squares over 65% on the die                   11           11
neighbor store cells' y span, 10th to 90th per cent 8.9 to 69.1  10.0 to 77.2
=================================================== ============ ============

The squares still over 65% lie beside macros (x 160 um, y 20 to 40 um, and the north-west corner), outside the box. Detailed placement moved cells 0.3 um on average and 24.1 um at most.

Tree stage and global routing
-----------------------------

============================================ =================== ===================
figure                                       P13                 P14
============================================ =================== ===================
mean register clock arrival, SS / FF         588.7 / 359.0       592.2 / 360.7
largest setup skew                           370.4               365.8
hold endpoints below 15 ps before repair     8,133               7,836
hold buffers from the repair                 4,018               2,292
``HB`` cells after the tree                  6,916               6,616
standard cells after the tree                187,042             186,882
setup WNS / TNS before repair                −191.8 / −10.3 ns   −256.6 / −12.0 ns
setup WNS / TNS / hold WNS after repair      −1.7 / −2.3 / +14.1 −3.2 / −7.0 / +14.6
SRAM advances at FF in 40 to 55 ps           10 of 10            10 of 10 (40.9 to 50.6)
global routing extra iterations              30                  3
global route time                            13 min 50 s         1 min 36 s
wire                                         1,603,691 um        1,549,006 um
setup / hold before the repair on the routes −737.0 / −55.0      −46.5 / −13.4
setup WNS / TNS after it                     −165.5 / −5.54 ns   −3.0 / −8.8 ps
hold WNS / TNS after it                      −6.9 / −10.2        −2.6 / −4.6
============================================ =================== ===================

Times in ps unless marked. P14's global routing is back to P12's behaviour (three extra iterations, 1,502,814 um of wire then), with 3% more wire from the padding and the spread store::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1532437        581334           37.94%             0 /  0 /  0
    M3             2142478        785210           36.65%             0 /  0 /  0
    M4             1648484        402837           24.44%             0 /  0 /  0
    M5             1696959        164809            9.71%             0 /  0 /  0
    M6             1200115        148612           12.38%             0 /  0 /  0
    M7             1212255         12854            1.06%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1549006 um

The repair on the routes added 76 buffers, resized 142 cells and added 27 hold buffers. Timing at the end of global routing is within 3 ps of met at both corners, so the full route was started.

OCV cost
--------

The 5% derate of the SDC was taken off (cell and net delay, early and late; the SRAMs' own 10% stays) in a timing run on P14's global routes (``flow/grt_timing.tcl``'s loading, with ``set_timing_derate`` 1.0 after it). WNS went from −3.0 ps to +36.0 ps and TNS from −8.8 ps to 0, and over the 2,808 endpoints of the 2,000 worst paths in each group the slack rose by 45.7 ps at the median and by 82.9 ps at most. At the other end one endpoint read 9.0 ns less without the derate, which points to a different path being reported there; it was not traced. The worst path runs from the interpolator's ``pick_live[3]`` to ``vertical_part_q[5][12]`` through two clones of the lanes gate::

     50.5  449.0 ^ u_back/u_gate_lanes/u_icg_clone35/GCLK (ICGx1_ASAP7_75t_L)
      2.7  664.0 ^ u_back/u_interp/g_group[1].g_vertical[5].u_filter/pick_live[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     21.3 1311.7 ^ u_back/u_gate_lanes/u_icg_clone34/GCLK (ICGx1_ASAP7_75t_L)
      0.8 1403.8 ^ u_back/u_interp/g_group[1].vertical_part_q[5][12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     28.7 1407.5   clock reconvergence pessimism
             -3.0   slack (VIOLATED)

Its launch clock arrives at 664.0 ps and its capture clock at 562.1 ps, and the two share the tree only down to the gate clones' common parent, so only 28.7 ps of pessimism is given back. Run P10's mean arrival of 671.1 ps would cost about 0.05 x 2 x 79 = 8 ps more on such a path than P14's 592.2 ps, an estimate from the insertion alone, since P10's database is gone with the old machine.

Detailed routing
----------------

``make route`` at 14 threads, with 47 GB of memory and 34 GB of swap. The global-routing trial P15 below ran beside the second half of the first iteration, on one or two cores and up to 7 GB.
Pin access took 2 s. The first iteration took 37 min 13 s::

    [INFO DRT-0199]   Number of violations = 65717.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    615      0    378      0     32      0      9      0
    EOL                  0      0   3286      0    641      0    354      0     29      0      4      0      0
    Metal Spacing      239      0   1501      0   3557      0    914      0    284      0     51      0     10
    Recheck             68      0  13412      0   7742      0   1438      0    212      0     37      0      5
    Short                0      3   5184    228   1475     32    709     59    196     12     63      3      7
    eolKeepOut           0      0  18861      0   2185      0   1688      0    177      0     15      0      0
    [INFO DRT-0267] cpu time = 07:20:46, elapsed time = 00:37:13, memory = 39388.23 (MB), peak = 47779.96 (MB)

========== =========== ====================== ========== ========== ==========
iteration  elapsed     resident + paged out   P14 count  P13 count  P12 count
========== =========== ====================== ========== ========== ==========
20%        4 min 37 s  42.8 GB                11,377     8,748      not kept
50%        11 min 30 s 45.1 + 0.8 GB          24,042     17,383     26,150
70%        21 min 17 s 46.4 + 7.2 GB          33,522     24,472     36,552
90%        31 min 54 s 43.3 + 12.2 GB         34,221     stopped    37,174
end        37 min 13 s 39.3 + 16.1 GB         65,717     stopped    69,431
========== =========== ====================== ========== ========== ==========

The first iteration ends 5% under P12's count, while P13, with the larger M2 to M4 reserves, stood a third under P12 at equal progress. The padding and the store's relief therefore do little for the router's count, and the reserves do much, but they cannot be kept as they stand (run P13, and the trial below). Resident and paged-out memory together reached 59.5 GB (40.9 GB resident, 18.6 GB in swap, read from ``/proc`` every 20 s), and the kernel no longer stopped the router with 81 GB of memory and swap.

The second iteration (iteration 1) took 58 min 18 s and left 9,782 violations, a seventh of the first's, while memory and swap together rose to 64.1 GB (40.9 GB resident, 23.3 GB paged out)::

    [INFO DRT-0199]   Number of violations = 9782.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    176      0     83      0     11      0      2      0
    EOL                  0    716      0    145      0    113      0     10      0      2      0      0
    Metal Spacing       70    246      0   1256      0    260      0     45      0     12      0      1
    Recheck             38    738      0    486      0     48      0      0      0      0      0      0
    Short                0    484     16    340      3    152      5     17      0      5      0      0
    eolKeepOut           0   3186      0    520      0    535      0     54      0      6      0      0
    [INFO DRT-0267] cpu time = 10:14:24, elapsed time = 00:58:18, memory = 36832.83 (MB), peak = 47779.96 (MB)

The third iteration took 29 min 22 s and left 7,261 violations, and the fourth 16 min 52 s and left 582 (``DRT-0199``). The run was still in its fifth iteration when the working session ended, about 2 h 25 min after the router started, and it was stopped with the session, so no routed database of P14 exists. The count falls fast enough that the router's end looks near, but how many more iterations it needs was not seen.

Where the first iteration's violations lie
------------------------------------------

The router's report after the first iteration (``5_route_drc.rpt-0.rpt``) lists 39,877 markers, fewer than the 65,717 that its summary counts; ``scripts/drc_map.py`` reads them against P14's placement::

    by type and layer:
      Lef58EolKeepOut          M2      8692
      Recheck                  M2      5884
      Short                    M2      5184
      Metal Spacing            M3      3557
      Recheck                  M3      3441
      Lef58SpacingEndOfLine    M2      3286
    by unit of the nearest cells:
      u_back/u_interp            15664  39.3%
      u_front/u_nbr_store         8308  20.8%
      other                       6247  15.7%
      u_front/u_temporal          2216   5.6%
    20 um squares with most violations (x, y of the lower-left corner):
      (   80,    20)   1861 violations, cells 62.1% of the row area
      (   80,    40)   1575 violations, cells 61.7% of the row area
      (  100,    20)   1501 violations, cells 61.0% of the row area
      (  100,    40)   1456 violations, cells 60.5% of the row area
      (  100,    60)   1331 violations, cells 62.6% of the row area
      (   80,    60)   1197 violations, cells 63.5% of the row area
    correlation of violations with cell density over 166 squares: 0.46

.. image:: ../doc/figures/p14_drc_iter0.png

The picture (``doc/figures/p14_drc_iter0.png``, drawn by ``scripts/drc_map.py``) shows each marker in red on the die, with the macros in grey. Sixty-two per cent of the markers lie on M2. The six worst squares are all the neighbor store's, although the relief brought their cells down to 61 to 64% of the rows, and the store holds a fifth of the markers with a thirteenth of the cells, so its wiring, not its cell density, is what crowds it. The interpolator holds two fifths, spread over its whole area. The markers also fall in vertical stripes. On M3 and M4 they cluster at one x position every 5.4 um, the pitch of the grid's M5 straps, whose via stacks from the M2 rails to M5 stand at every rail under every strap: 2,410 M3 markers lie in the 0.2 um column at x mod 5.4 = 1.4 to 1.6 um, against about 250 in each other such column. The platform's own grid has its M5 straps 11.88 um apart; ours are at 5.4 um against the IR drop of run P6. M2 markers show no such peak.

Reserves with the store relieved
--------------------------------

A global routing of P14's tree-stage database with P13's reserves added (called P15 here, flow of commit 4efbd19 with ``flow/grt_layers.tcl`` of commit 0667487 as ``PRE_GLOBAL_ROUTE_TCL``) needed 14 extra iterations, and its fifth-iteration report still put 442 congested GCells in the neighbor store (x 80 to 120 um, y 20 to 80 um). Setup on its global routes read −372.4 ps (TNS −89.8 ns) and hold −81.8 ps before any repair, against P14's −46.5 ps and −13.4 ps, with 1,605,313 um of wire. The relief does not free the store enough for the reserves, and the trial was stopped before its repair. A third form, the reserves everywhere but in the store, set with ``set_global_routing_region_adjustment`` on three boxes around it, gave capacities above the layers' own (M2 16,952,206 derated against 2,132,503, with ``GRT-0114 Underflow in reduce``) and was stopped at once; it was not used further.

What comes next
---------------

- M2 carries most of the first iteration's markers in every run, and only the reserves have moved that count. They need a form that does not send the neighbor store's nets around it: a reserve on M2 alone, or reserves that stop short of the store, judged at global routing by the store's detours and the setup before repair. The region form of the global router could not be used as it stands (above).
- The grid's M5 straps stand every 5.4 um, with a via stack from the M2 rails at every rail under each of them. A wider pitch, with the width that keeps the static drop within 2.5%, would take away the M3 and M4 clusters; the drop must then be measured again, since run P6's 3.15% strip was the reason for the pitch.
- The neighbor store's wiring, not its cell density, crowds it. More room beside its banks, or its entries' clock gates placed with their entries, would be judged at global routing by the congestion reports that P13 and P15 wrote there.

What was not done
-----------------

- The router was not run to its end within the working session; how many iterations it needs and how long they take is not known. Nothing was measured on a routed database of P14.
- The padding's and the relief's shares of the small change in the first iteration's count are not separated.
- The region form of the reserves was stopped at its first report, and the cause of its capacities was not looked into beyond the router's warning.
