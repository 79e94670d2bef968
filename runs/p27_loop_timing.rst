Run P27: timing of the cost loop and the cancel fanout on the sign-off's extraction
===================================================================================

``make loop-timing NUM_CORES=4`` on run P27's final database (``6_final.odb``: run P26's routed database, RTL of commit 7da3990, after the hold ECO of commit 0734f45), with the parasitics that run P27's whole sign-off extracted from it (``LOOP_SPEF_slow`` its ``SS.spef``, ``LOOP_SPEF_fast`` its ``FF.spef``), in ``func``: setup at SS and hold at FF, each corner in an OpenROAD run of its own (``flow/loop_timing.tcl``), and ``scripts/loop_timing.py`` for the tables. It ran from 09:00 to 09:05 UTC at low priority beside the sign-off. The sign-off's own ``slack`` check times the same paths among all others; these tables only pick them out.

The columns: slack; logic depth (cells on the data path); data delay from the launch register's clock pin; wire share (the part of the data delay spent in wires); launch and capture clock arrivals with the SDC's derates (late 1.05, early 0.95 at SS); their skew; and the clock reconvergence pessimism given back (crpr). Times in ps.

The cost loop
-------------

From the accumulator and the block registers through the 20-bit add, the saturation and the compare with the best, into the registered cancel, the lanes' copy of it, the accumulator itself and ``best_valid`` (45 endpoints).

Setup at SS, the worst three of 45::

       slack depth    data  wire   launch capture    skew   crpr  path
       205.2    12   535.9   1.4%   596.1   502.2   -93.9   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/live_lanes[2]$_SDFFE_PP1P_/D
       205.6    12   534.9   1.2%   596.1   502.2   -93.9   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/live_lanes[6]$_SDFFE_PP1P_/D
       207.9    12   526.9   1.4%   596.1   501.9   -94.2   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/cancel[3]$_SDFFE_PP0P_/D

The path itself (``loop_slow.rpt``, pins and some cells left out)::

     6    6.7   76.6   94.9  691.0 v u_back/u_cost/block_satd[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     4    3.9   29.6   45.5  738.5 ^ u_back/u_cost/_2732_/Y (XNOR2x2_ASAP7_75t_SL)
     ...
     5    6.4   65.5   69.0 1025.5 v u_back/u_cost/_3153_/Y (OR5x1_ASAP7_75t_SL)
     3    2.6   20.4   36.4 1065.0 v u_back/u_cost/_3885_/Y (OR2x2_ASAP7_75t_SL)
     2    1.8   27.7   41.7 1107.0 v u_back/u_cost/_3905_/Y (OR3x1_ASAP7_75t_L)
     1    1.1   18.8   24.7 1131.9 v u_back/u_cost/_3921_/Y (AO21x1_ASAP7_75t_SL)
                            1132.1   data arrival time
                      502.2 1343.9   clock network delay (propagated)
                      -25.0 1318.9   clock uncertainty
                       38.0 1356.9   clock reconvergence pessimism
                      -19.6 1337.3   library setup time
                             205.2   slack (MET)

Hold at FF: the worst of the 45 endpoints is 15.9 ps, on a scan input (``block_valid`` to ``cancel[4]``'s SI, no logic); the worst functional input is ``best_valid`` at 28.8 ps (one cell from ``block_cu_last``).

So the loop keeps 205.2 ps, about a quarter of the 841.7 ps period, at SS with OCV. Its twelve cells take 536 ps, almost all in cells (1.4% in wires), since the cost unit is placed compactly; the launch register's QN, loaded by six pins, takes 94.9 ps and the OR5 with fanout 5 another 69.0 ps. The 93.9 ps of skew between launch and capture, two registers of the same unit, is clock tree OCV and arrival spread, of which 38.0 ps of shared tree comes back as reconvergence pessimism.

The cancel fanout
-----------------

From the registered cancel and the lanes' copy (``cancel*``, ``live_lanes*``) to every endpoint they reach (656), by group, the worst path of each.

Setup at SS::

       slack depth    data  wire   launch capture    skew   crpr  path
      patch-buffer read enables: 4 endpoints
        41.9    11   622.8  12.7%   578.2   463.4  -114.8   12.3  u_back/u_cost/cancel[4]$_SDFFE_PP0P_ -> u_back/u_patch_seq/u_patch_buf10/u_macro/ce_in
      patch-buffer address and write enable: 24 endpoints
        35.7    12   645.8  12.6%   578.2   493.0   -85.2    0.0  u_back/u_cost/cancel[4]$_SDFFE_PP0P_ -> u_back/u_patch_seq/u_patch_buf11/u_macro/addr_in[0]
      reference request issue: 42 endpoints
        95.5    13   672.8  13.9%   578.2   507.9   -70.3   41.9  u_back/u_cost/cancel[4]$_SDFFE_PP0P_ -> u_back/u_patch_seq/ref_req_data[2]$_SDFFCE_PP0P_/D
      lane valids (interpolator): 8 endpoints
       440.7     6   315.9   1.9%   570.9   527.8   -43.1   12.3  u_back/u_cost/live_lanes[4]$_SDFFE_PP1P_ -> u_back/u_interp/stage_valid[1]$_SDFF_PP0_/D
      lane valids (SATD): 10 endpoints
       435.5     6   317.0   1.3%   570.9   526.3   -44.6   12.3  u_back/u_cost/live_lanes[4]$_SDFFE_PP1P_ -> u_back/u_satd/difference_valid$_SDFF_PP0_/D
      cost unit: 65 endpoints
       164.1     8   585.8   5.0%   570.2   487.8   -82.4   38.0  u_back/u_cost/cancel[6]$_SDFFE_PP0P_ -> u_back/u_cost/cu_cost[9]$_DFFE_PP_/D
      scan inputs (shift paths, held off in func): 16 endpoints
       594.9     1   169.6   0.2%   578.2   501.8   -76.4   41.9  u_back/u_cost/cancel[4]$_SDFFE_PP0P_ -> u_back/u_cost/cancel[5]$_SDFFE_PP0P_/SI
      patch sequencer state: 485 endpoints
        66.2    12   692.8  10.9%   578.2   502.3   -75.9   41.9  u_back/u_cost/cancel[4]$_SDFFE_PP0P_ -> u_back/u_patch_seq/early_buf1$_DFFE_PP_/D
      other: 2 endpoints
       395.8     7   359.6   0.8%   570.4   525.1   -45.3   12.3  u_back/u_cost/live_lanes[3]$_SDFFE_PP1P_ -> u_back/u_satd/issue_left[1]$_SDFF_PP0_/D

The group "other" holds the SATD's block-issue registers (``issue_left``), which the cancel reaches since the SATD repair (RTL of commit 7da3990). The worst, into ``u_patch_buf11``'s address (``cancel_slow.rpt``, pins left out)::

     4    3.7   52.0   79.9  658.1 v u_back/u_cost/cancel[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     2    3.5   53.7   37.6  696.0 ^ u_back/u_cost/_2173_/Y (INVx1_ASAP7_75t_L)
    17   36.4  142.9   50.5  747.4 ^ u_back/u_patch_seq/place17176/Y (BUFx3_ASAP7_75t_SL)
     ...
     8   10.7   64.7   67.5  940.7 v u_back/u_patch_seq/_09187_/Y (OA211x2_ASAP7_75t_L)
     ...
     1   20.5   51.0   43.3 1206.1 v u_back/u_patch_seq/u_patch_buf11/place13580/Y (BUFx5_ASAP7_75t_L)
                53.6   17.9 1224.0 v u_back/u_patch_seq/u_patch_buf11/u_macro/addr_in[0] (fakeram7_64x256)
                      493.0 1334.7   clock network delay (propagated)
                      -25.0 1309.7   clock uncertainty
                        0.0 1309.7   clock reconvergence pessimism
                      -50.0 1259.7   library setup time
                              35.7   slack (MET)

Hold at FF, the worst of each group: patch-buffer read enables 174.8 ps, address and write enable 129.6 ps, request issue 127.6 ps, lane valids 36.6 ps (interpolator, ``live_lanes[7]`` to ``pred_valid``) and 25.6 ps (SATD, ``live_lanes[2]`` to ``src_rd_en``), cost unit 30.9 ps, scan inputs (shift paths, held off in ``func``) 15.2 ps, sequencer state 103.1 ps, other 37.4 ps.

Against run P24's record (``p24_loop_timing.rst``, RTL of commit a1b6d16, before the SATD repair): the loop's worst setup is 205.2 ps against 212.9 ps, and the cancel fanout's tightest 35.7 ps against 13.6 ps, both into patch-buffer addresses behind the SRAM clock advance. No cell of the two paths shown is among the hold ECO's swaps. Those SRAM paths rest on the fakeram's typical view.
