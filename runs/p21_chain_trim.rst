Run P21: SRAM chain trim on the legal placement, read at global routing
=======================================================================

Run P21 reruns the tree stage and global routing on run P18's placed database, in the build folder of runs P19 and P20, with the tree stage of commit 2829954: after the chains' last rounds and legalization, a chain whose advance at FF is still outside the plan's 40 to 55 ps is trimmed one ``BUFx4`` at a time from the macro back (a ``BUFx6f`` where the advance is short, a ``BUFx2`` where it is long), legalized and measured again, up to four cells a chain. It answers run P19's one miss of the SRAM advance, ``u_patch_buf00`` at 38.3 ps, whose tap allows only about 38 or 57 ps with whole extra buffers (``runs/p19_clock_slew.rst``). Nothing else changed. It ran at 14 threads from 10:22, alone on the machine: tree stage 40 min 2 s, global routing and repair 16 min 4 s.

Tree stage
----------

The chains' rounds went as in P19, and the last round again left ``u_patch_buf00`` at 38.3 ps on the legal placement; the trim then changed one cell (``4_1_cts.log``)::

    cts_post: round 1 u_back/u_patch_seq/u_patch_buf00/u_macro tap clkbuf_leaf_3_clk chain 6 advance 38.3 ps (fast)
    cts_post: round 2 u_back/u_patch_seq/u_patch_buf00/u_macro tap clkbuf_leaf_3_clk chain 5 advance 57.1 ps (fast)
    cts_post: round 3 u_back/u_patch_seq/u_patch_buf00/u_macro tap clkbuf_leaf_3_clk chain 6 advance 43.2 ps (fast)
    cts_post: trim 1 u_back/u_patch_seq/u_patch_buf00/u_macro advance 38.3 ps (fast), sram_clk_u_back_u_patch_seq_u_patch_buf00_u_macro_4 becomes BUFx6f_ASAP7_75t_L
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf00/u_macro final advance 43.7 ps (fast) 65.6 ps (slow)

All ten macros now lie in the band at FF after the tree's repair: 40.9 to 54.2 ps (``u_col_win0`` 40.9, ``u_patch_buf11`` 42.3, ``u_src_buf0`` 43.2, ``u_nbr_bank0`` 43.3, ``u_patch_buf00`` 43.7, ``u_col_win1`` 51.5, ``u_src_buf1`` 53.4, ``u_patch_buf01`` 53.5, ``u_nbr_bank1`` 54.1, ``u_patch_buf10`` 54.2), the other nine as in P19. The trim found no other chain outside the band. Setup and hold after the repair on placement parasitics read as in P19: −14.7 ps (TNS −25.0 ps) and +14.7 ps; the registers' mean clock arrival is 592.2 ps at SS and 360.6 ps at FF.

Global routing
--------------

No overflow (``GRT-0096``: 0 / 0 / 0 on every layer), 1,549,182 um of wire (P19: 1,549,181). Before and after the repair on the routes (``5_1_grt.log``, both corners in one session)::

    worst slack max -73.2    tns max -2293.1    worst slack min -8.0    tns min -26.8
    worst slack max -2.0     tns max -4.4       worst slack min 2.6     tns min 0.0

the same figures as P19. P21 has not been routed in detail here; its global routes are routed in detail by run P22.

Clock-pin slew and port skew
----------------------------

``make timing-ports`` (``flow/port_paths.tcl``, one corner a session) ran on P21's global routes in the next working session, beside the start of run P22's router, and read at each corner what P19 read (``5_1_grt_port_paths_<corner>.log``)::

    port_paths: 5_1_grt fast: 1466 port registers, offsets -10.2 to 31.8 ps from their clock's mean
    port_paths: 5_1_grt fast: 29285 register clock pins, slew up to 47.1 ps, 0 over 60 ps
    port_paths: 5_1_grt slow: 1466 port registers, offsets -17.5 to 30.7 ps from their clock's mean
    port_paths: 5_1_grt slow: 29285 register clock pins, slew up to 55.1 ps, 0 over 60 ps
    port_paths: 5_1_grt typical: 1466 port registers, offsets -12.7 to 32.1 ps from their clock's mean
    port_paths: 5_1_grt typical: 29285 register clock pins, slew up to 48.3 ps, 0 over 60 ps

The largest clock-pin slews are the same pins as in P19 (55.1 ps at ``u_patch_buf11``'s clock pin at SS, 48.3 ps at a neighbor-store register at TT); the trimmed chain's end at ``u_patch_buf00`` is not among them. Every port register stays within the 42.1 ps bar at every corner.
