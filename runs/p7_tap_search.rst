P7: SRAM clock tap search, clock-tree stage only
================================================

A trial of the tree stage alone, from the placement of run P5 (the same database as P6's), with the ``flow/cts_post.tcl`` of run P6 and one more change, which is not committed: when a macro's advance at FF is short, the tap search asks for a tap whose estimated chain ends earlier than the present tap's estimate by the shortfall, instead of comparing the estimate with the measured arrival. In P5 and P6 the tuning loop stopped on four macros because the estimate of the present tap already lay before the due time, so the same tap came back.

Result
------

The loop now moves every short chain. In its eighth and last round eight of the ten macros were within the planned 40 to 55 ps at FF::

    cts_post: round 8 u_back/u_patch_seq/u_patch_buf00/u_macro tap clk chain 15 advance 45.4 ps (fast)
    cts_post: round 8 u_back/u_patch_seq/u_patch_buf01/u_macro tap clk chain 15 advance 53.0 ps (fast)
    cts_post: round 8 u_back/u_patch_seq/u_patch_buf10/u_macro tap clk chain 7 advance 164.1 ps (fast)
    cts_post: round 8 u_back/u_patch_seq/u_patch_buf11/u_macro tap clk chain 15 advance 60.0 ps (fast)
    cts_post: round 8 u_col_store/u_col_win0/u_macro tap clkbuf_0_clk chain 13 advance 41.6 ps (fast)
    cts_post: round 8 u_col_store/u_col_win1/u_macro tap clk chain 14 advance 41.9 ps (fast)
    cts_post: round 8 u_front/u_nbr_store/u_nbr_bank0/u_macro tap clkbuf_2_3_0_clk_regs chain 3 advance 47.6 ps (fast)
    cts_post: round 8 u_front/u_nbr_store/u_nbr_bank1/u_macro tap clkbuf_1_0__f_clk chain 2 advance 51.6 ps (fast)
    cts_post: round 8 u_src_store/u_src_buf0/u_macro tap clkbuf_regs_0_clk chain 6 advance 42.3 ps (fast)
    cts_post: round 8 u_src_store/u_src_buf1/u_macro tap clkbuf_1_1__f_clk chain 13 advance 48.1 ps (fast)

but the loop ended with ``u_patch_buf10`` and ``u_patch_buf11`` still changing, and the measurement after it found only two macros in the window::

    cts_post: mean register clock arrival 642.1 ps (slow) 389.2 ps (fast)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf00/u_macro tap clk chain 15 advance 50.2 ps (fast) 23.8 ps (slow)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf01/u_macro tap clk chain 15 advance 57.8 ps (fast) 37.4 ps (slow)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf10/u_macro tap clk chain 14 advance 68.6 ps (fast) 37.3 ps (slow)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf11/u_macro tap clk chain 16 advance 31.9 ps (fast) -26.3 ps (slow)
    cts_post: SRAM u_col_store/u_col_win0/u_macro tap clkbuf_0_clk chain 13 advance 16.8 ps (fast) -4.4 ps (slow)
    cts_post: SRAM u_col_store/u_col_win1/u_macro tap clk chain 14 advance 28.0 ps (fast) -19.4 ps (slow)
    cts_post: SRAM u_front/u_nbr_store/u_nbr_bank0/u_macro tap clkbuf_2_3_0_clk_regs chain 3 advance 22.8 ps (fast) 25.1 ps (slow)
    cts_post: SRAM u_front/u_nbr_store/u_nbr_bank1/u_macro tap clkbuf_1_0__f_clk chain 2 advance 26.8 ps (fast) 41.6 ps (slow)
    cts_post: SRAM u_src_store/u_src_buf0/u_macro tap clkbuf_regs_0_clk chain 6 advance 17.5 ps (fast) 8.6 ps (slow)
    cts_post: SRAM u_src_store/u_src_buf1/u_macro tap clkbuf_1_1__f_clk chain 13 advance 23.3 ps (fast) 11.0 ps (slow)

Hold after repair was −33.5 ps (10,872 hold buffers, 189,752 cells, SLVT 14.3%, utilization 55.73%), setup −27.8 ps on the same clock-gate enable as in P5 and P6: the tap search does not change the hold picture.

Diagnosis
---------

The chains are not independent. Six of them start on the clk pin's net, which also drives the tree's root buffer, so adding or moving one chain changes the load and slew there and moves the arrival of every macro and register behind it: the changes that round 8 made to the two hypothesis 1 chains moved the tree-tapped macros ``u_col_win0``, ``u_nbr_bank0`` and ``u_src_buf0`` by about 25 ps. A loop that changes several chains at once therefore chases a moving target, and a last round that is not measured again leaves its changes unchecked. The advance at SS also differs from the advance at FF by up to 58 ps on the long chains from the pin, more than on the tree taps.

Next
----

- Feed all the chains that start at the pin from one buffer of their own beside it, so that the root's load no longer depends on them, and move one chain at a time, measuring after each change, with the last change measured again.
- Judge the SS advance too: the plan asks for the advance sized at FF and the paths into the SRAMs checked at SS with it given up, so a chain may not leave the macro's clock later than the registers at SS.

The change stays out of the flow until a trial meets the window for all ten macros.
