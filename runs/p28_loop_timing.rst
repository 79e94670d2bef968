Run P28: timing of the cost loop and the cancel fanout on the sign-off's extraction
===================================================================================

``make loop-timing NUM_CORES=4`` on run P28's final database (``6_final.odb``: run P26's routed database after the skew ECO and the hold ECO of commit 7c59714), with the parasitics that run P28's whole sign-off extracted from it (``LOOP_SPEF_slow`` its ``SS.spef``, ``LOOP_SPEF_fast`` its ``FF.spef``), in ``func``: setup at SS and hold at FF, each corner in an OpenROAD run of its own (``flow/loop_timing.tcl``), and ``scripts/loop_timing.py`` for the tables. It ran from 14:05 to 14:13 UTC at low priority beside the sign-off. The sign-off's own ``slack`` check times the same paths among all others; these tables only pick them out. The columns are those of ``p27_loop_timing.rst``: slack; logic depth; data delay from the launch register's clock pin; wire share; launch and capture clock arrivals with the SDC's derates; their skew; and the clock reconvergence pessimism given back (crpr). Times in ps.

The summary that ``scripts/loop_timing.py`` printed (``reports/loop_timing/summary.txt``), as printed::

    == setup at slow, func ==

    cost loop: 45 endpoints, worst 213.1 ps; the ten worst:
       slack depth    data  wire   launch capture    skew   crpr  path
        (ps)        (ps)  share    (ps)    (ps)    (ps)   (ps)
       213.1    12   535.7   1.2%   588.3   502.2   -86.1   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/live_lanes[2]$_SDFFE_PP1P_/D
       213.5    12   535.7   1.4%   588.3   502.2   -86.1   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/live_lanes[6]$_SDFFE_PP1P_/D
       215.8    12   526.7   1.4%   588.3   501.9   -86.4   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/cancel[3]$_SDFFE_PP0P_/D
       215.9    12   525.7   1.3%   588.3   501.6   -86.7   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/cancel[2]$_SDFFE_PP0P_/D
       215.9    12   533.7   1.4%   588.3   502.0   -86.3   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/live_lanes[3]$_SDFFE_PP1P_/D
       216.9    12   533.7   1.4%   588.3   502.1   -86.2   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/live_lanes[7]$_SDFFE_PP1P_/D
       216.9    12   525.7   1.3%   588.3   502.0   -86.3   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/cancel[1]$_SDFFE_PP0P_/D
       217.2    12   524.7   1.3%   588.3   501.8   -86.5   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/cancel[6]$_SDFFE_PP0P_/D
       217.3    12   532.7   1.2%   588.3   502.0   -86.3   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/live_lanes[1]$_SDFFE_PP1P_/D
       217.3    12   525.7   1.4%   588.3   502.3   -86.0   38.0  u_back/u_cost/block_satd[10]$_DFF_P_ -> u_back/u_cost/cancel[7]$_SDFFE_PP0P_/D

    cancel fanout: 656 endpoints; worst path of each group:
       slack depth    data  wire   launch capture    skew   crpr  path
        (ps)        (ps)  share    (ps)    (ps)    (ps)   (ps)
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
       158.0     8   585.8   5.0%   570.2   482.3   -87.9   38.0  u_back/u_cost/cancel[6]$_SDFFE_PP0P_ -> u_back/u_cost/cu_cost[9]$_DFFE_PP_/D
      scan inputs (shift paths, held off in func): 16 endpoints
       594.9     1   169.6   0.2%   578.2   501.8   -76.4   41.9  u_back/u_cost/cancel[4]$_SDFFE_PP0P_ -> u_back/u_cost/cancel[5]$_SDFFE_PP0P_/SI
      patch sequencer state: 485 endpoints
        66.2    12   692.8  10.9%   578.2   502.3   -75.9   41.9  u_back/u_cost/cancel[4]$_SDFFE_PP0P_ -> u_back/u_patch_seq/early_buf1$_DFFE_PP_/D
      other: 2 endpoints
       395.8     7   359.6   0.8%   570.4   525.1   -45.3   12.3  u_back/u_cost/live_lanes[3]$_SDFFE_PP1P_ -> u_back/u_satd/issue_left[1]$_SDFF_PP0_/D

    == hold at fast, func ==

    cost loop: 45 endpoints, worst 15.9 ps; the ten worst:
       slack depth    data  wire   launch capture    skew   crpr  path
        (ps)        (ps)  share    (ps)    (ps)    (ps)   (ps)
        15.9     0    29.0   0.3%   310.5   352.8    42.3  -42.0  u_back/u_cost/block_valid$_SDFF_PP0_ -> u_back/u_cost/cancel[4]$_SDFFE_PP0P_/SI
        23.9     0    36.8   0.5%   314.5   357.0    42.5  -42.4  u_back/u_cost/block_first_sum[19]$_DFF_P_ -> u_back/u_cost/accumulator[19]$_DFFE_PP_/SI
        23.9     0    36.6   0.5%   320.3   364.0    43.7  -43.7  u_back/u_cost/block_satd[3]$_DFF_P_ -> u_back/u_cost/accumulator[2]$_DFFE_PP_/SI
        26.3     0    39.1   1.3%   318.0   361.2    43.2  -43.1  u_back/u_cost/accumulator[11]$_DFFE_PP_ -> u_back/u_cost/accumulator[12]$_DFFE_PP_/SI
        28.8     1    48.1   0.4%   315.2   360.9    45.7  -39.2  u_back/u_cost/block_cu_last$_DFF_P_ -> u_back/u_cost/best_valid$_SDFFE_PP0P_/D
        29.6     0    42.5   0.5%   318.7   362.1    43.4  -43.1  u_back/u_cost/accumulator[7]$_DFFE_PP_ -> u_back/u_cost/accumulator[10]$_DFFE_PP_/SI
        29.8     0    43.0   2.6%   319.1   362.9    43.8  -43.3  u_back/u_cost/accumulator[5]$_DFFE_PP_ -> u_back/u_cost/accumulator[4]$_DFFE_PP_/SI
        31.6     0    44.5   3.1%   315.0   357.9    42.9  -42.5  u_back/u_cost/accumulator[17]$_DFFE_PP_ -> u_back/u_cost/accumulator[13]$_DFFE_PP_/SI
        35.3     2    63.2   0.9%   310.6   350.9    40.3  -25.4  u_back/u_cost/block_slot[0]$_DFF_P_ -> u_back/u_cost/cancel[7]$_SDFFE_PP0P_/D
        35.5     3    76.1  14.7%   310.5   361.2    50.7  -23.0  u_back/u_cost/block_valid$_SDFF_PP0_ -> u_back/u_cost/accumulator[11]$_DFFE_PP_/D

    cancel fanout: 656 endpoints; worst path of each group:
       slack depth    data  wire   launch capture    skew   crpr  path
        (ps)        (ps)  share    (ps)    (ps)    (ps)   (ps)
      patch-buffer read enables: 4 endpoints
       174.8    11   237.1  16.8%   308.5   320.1    11.6   -7.4  u_back/u_cost/cancel[2]$_SDFFE_PP0P_ -> u_back/u_patch_seq/u_patch_buf10/u_macro/ce_in
      patch-buffer address and write enable: 24 endpoints
       129.6     9   179.6  15.6%   308.9   300.9    -8.0    0.0  u_back/u_cost/cancel[3]$_SDFFE_PP0P_ -> u_back/u_patch_seq/u_patch_buf01/u_macro/addr_in[3]
      reference request issue: 42 endpoints
       127.6     8   159.5  10.0%   310.3   354.7    44.4  -25.4  u_back/u_cost/cancel[0]$_SDFFE_PP0P_ -> u_back/u_patch_seq/ref_req_data[27]$_DFFE_PP_/D
      lane valids (interpolator): 8 endpoints
        36.6     5   100.2   1.1%   309.1   367.5    58.4   -7.4  u_back/u_cost/live_lanes[7]$_SDFFE_PP1P_ -> u_back/u_interp/pred_valid$_SDFF_PP0_/D
      lane valids (SATD): 10 endpoints
        25.6     6    86.6   0.9%   309.2   364.7    55.5   -7.4  u_back/u_cost/live_lanes[2]$_SDFFE_PP1P_ -> u_back/u_satd/src_rd_en$_SDFF_PP0_/D
      cost unit: 65 endpoints
        30.9     1    43.8   0.7%   309.4   350.9    41.5  -41.6  u_back/u_cost/cancel[7]$_SDFFE_PP0P_ -> u_back/u_cost/cancel[7]$_SDFFE_PP0P_/D
      scan inputs (shift paths, held off in func): 16 endpoints
        15.2     0    28.9   0.3%   309.1   350.9    41.8  -41.2  u_back/u_cost/live_lanes[7]$_SDFFE_PP1P_ -> u_back/u_cost/cancel[7]$_SDFFE_PP0P_/SI
      patch sequencer state: 485 endpoints
       103.1     6   132.1  12.3%   310.3   352.1    41.8  -25.4  u_back/u_cost/cancel[0]$_SDFFE_PP0P_ -> u_back/u_patch_seq/cur_first$_SDFFE_PP1P_/D
      other: 2 endpoints
        37.4     7    97.3   0.7%   309.2   363.8    54.6   -7.4  u_back/u_cost/live_lanes[6]$_SDFFE_PP1P_ -> u_back/u_satd/issue_left[0]$_SDFF_PP0_/D

Against run P27 (``p27_loop_timing.rst``), on the same wires: the skew ECO swapped ``clkbuf_6_27__f_clk_regs``, which drives leaf buffers of the cost unit and the clock pin of ``cu_cost[9]``, to SLVT, so the registers below it are clocked earlier, ``block_satd[10]`` by 7.8 ps at SS. The loop launches from such a register (``block_satd[10]``, launch arrival 588.3 ps against 596.1 ps) and is captured by registers under other branches, so its worst setup grew from 205.2 to 213.1 ps. The cost unit's own worst path, into ``cu_cost[9]``, whose clock pin hangs on that buffer directly, fell from 164.1 to 158.0 ps. The cancel fanout's tightest path (35.7 ps into ``u_patch_buf11``'s address) and every hold figure at FF are as in run P27. No cell of these paths is among the hold ECO's swaps. Those SRAM paths rest on the fakeram's typical view.
