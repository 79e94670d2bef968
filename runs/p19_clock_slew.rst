Run P19: clock-pin slew answered in the tree stage, read at global routing
=========================================================================

Run P19 takes the two causes of clock-pin slew that run P18 read at global routing (``runs/p18_clean_clone.rst``, section Clock-pin slew) into the tree stage, and reruns the tree stage and global routing on run P18's placed database (``3_place.odb``, copied with the build folder's stamps of synthesis to placement, so the database is P18's to the byte). The flow is that of the commit that adds this record: ``flow/cts_post.tcl`` changed as below, everything else as in commit 7341d7a. It ran at 12 threads, from 03:42 to 04:57, on the machine of run P18 with no other flow beside it.

What changed
------------

- **Leaf buffers.** A leaf buffer of the tree (a ``clkbuf_`` whose loads are register clock pins and the tree builder's ``clkload`` dummies alone) that stands more than 20 um from the centre of its registers' clock pins is moved there, with its dummies, before the stacked gated subtrees are spread. Its long wire is then on its input, which one pin loads, instead of among its registers. The 20 um leaves the tree builder's ordinary clustering alone: in P18's tree 43 of 2,970 leaves were farther than that, 13 farther than 30 um, all of those behind ``u_gate_hyp1``. The move comes before the spreading, which then offsets moved leaves with the rest of their subtrees. A first start placed the leaves after the spreading instead, and so moved neighbor-store leaves that the spreading had just offset by design; it was stopped in the tree stage within minutes and started again with the order above.
- **SRAM chain ends.** Each SRAM clock chain ends beside its macro in a strong driver: a ``BUFx12``, or for the two macros behind the hypothesis 1 gate the gate copy as an ``ICGx5`` instead of the gate's own ``ICGx1``. The macro's clock pin loads 25 fF; by the kit's TT tables the ``ICGx1`` gives about 98 ps into 26 fF, an ``ICGx5`` about 44 ps and a ``BUFx12`` about 25 ps. The chains are tuned on measured delays as before.

Tree stage
----------

``4_1_cts.log``::

    cts_post: leaf clkbuf_4_15__f_u_back\/u_patch_seq\/gclk_hyp1 moved 69.1 um to its 10 registers
    cts_post: leaf clkbuf_4_14__f_u_back\/u_patch_seq\/gclk_hyp1 moved 67.2 um to its 11 registers
    cts_post: 18 leaf buffers more than 20 um from their registers moved to them, 31 cells in all
    cts_post: 72 clock gates offset with their subtrees, 1349 cells moved
    cts_post: mean register clock arrival 592.2 ps (slow) 360.6 ps (fast)

Fifteen of the 18 leaves are those of ``u_gate_hyp1``, moved 24 to 69 um; the other three are neighbor-store leaves, moved 22 to 26 um. The registers' mean clock arrival is unchanged (P18: 592.2 and 360.7 ps).

The SRAM chains took nine tuning rounds (P18: five) and the tree stage 49 min 18 s (P18: 35 min 31 s, of it 28 min from the tree to the repaired database against 38 min here). After the repair and the last three rounds, which move no tap, the advances at FF were::

    cts_post: SRAM u_back/u_patch_seq/u_patch_buf00/u_macro final advance 38.3 ps (fast) 56.0 ps (slow)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf01/u_macro final advance 53.5 ps (fast) 67.2 ps (slow)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf10/u_macro final advance 54.2 ps (fast) 95.4 ps (slow)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf11/u_macro final advance 42.3 ps (fast) 42.1 ps (slow)
    cts_post: SRAM u_col_store/u_col_win0/u_macro final advance 40.9 ps (fast) 40.3 ps (slow)
    cts_post: SRAM u_col_store/u_col_win1/u_macro final advance 51.5 ps (fast) 61.0 ps (slow)
    cts_post: SRAM u_front/u_nbr_store/u_nbr_bank0/u_macro final advance 43.3 ps (fast) 67.3 ps (slow)
    cts_post: SRAM u_front/u_nbr_store/u_nbr_bank1/u_macro final advance 54.1 ps (fast) 78.9 ps (slow)
    cts_post: SRAM u_src_store/u_src_buf0/u_macro final advance 43.2 ps (fast) 13.6 ps (slow)
    cts_post: SRAM u_src_store/u_src_buf1/u_macro final advance 53.4 ps (fast) 74.3 ps (slow)

Nine of the ten macros lie in the plan's 40 to 55 ps at FF; ``u_patch_buf00`` ends at 38.3 ps, 1.7 ps short, where it stood at 43.2 ps before the repair. This is a miss against the plan's advance (DR-9); no hold path into it is below zero at global routing (below). The chain's lines after the repair show why the last rounds, which keep the taps, did not bring it back::

    cts_post: round 1 u_back/u_patch_seq/u_patch_buf00/u_macro tap clkbuf_leaf_3_clk chain 6 advance 38.3 ps (fast)
    cts_post: round 2 u_back/u_patch_seq/u_patch_buf00/u_macro tap clkbuf_leaf_3_clk chain 5 advance 57.1 ps (fast)
    cts_post: round 3 u_back/u_patch_seq/u_patch_buf00/u_macro tap clkbuf_leaf_3_clk chain 6 advance 43.2 ps (fast)
    cts_post: SRAM u_back/u_patch_seq/u_patch_buf00/u_macro final advance 38.3 ps (fast) 56.0 ps (slow)

On this tap one extra buffer is worth about 19 ps at FF, more than the 15 ps width of the band, so the chain can stand at about 38 or 57 ps; and each rebuilt chain is measured before it is legalized, which moved it by about 5 ps (43.2 ps as rebuilt in the last round, 38.3 ps after the legalization that follows it). Legalizing before each measurement alone would leave the chain swinging between the two values; it needs a tap change in the last rounds or a finer delay step as well. Neither was tried in this session.

After the repair, on placement parasitics: setup −14.7 ps (TNS −25.0 ps) against P18's −3.2 ps, hold +14.7 ps against +14.6 ps, with 953 hold buffers inserted by the repair against P18's 2,292. The worst setup path (a one-corner session at SS on ``4_cts.odb``) ends at an address input of ``u_nbr_bank1``, whose advance the last rounds raised from 40.1 to 54.1 ps at FF, 78.9 ps at SS, behind the chain's new ``BUFx12``::

    u_front/u_nbr_store/u_nbr_bank1/u_macro/addr_in[7] (fakeram_256x64) 1290.6 1305.3  -14.7 (VIOLATED)
    u_back/u_gate_lanes/u_icg_clone30/ENA (ICGx1_ASAP7_75t_L) 1073.9 1078.9   -5.0 (VIOLATED)
    u_back/u_interp/g_group[1].vertical_part_q[1][12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1416.7 1419.6   -2.9 (VIOLATED)

The repair on the global routes took it back (below).

Global routing
--------------

No overflow (``GRT-0096``: 0 / 0 / 0), 1,549,181 um of wire against P18's 1,549,006. Before and after the repair on the routes (``5_1_grt.log``, both corners in one session)::

    worst slack max -73.2    tns max -2293.1    worst slack min -8.0    tns min -26.8
    worst slack max -2.0     tns max -4.4       worst slack min 2.6     tns min 0.0

======================== =========== ===========
after the repair         P19         P18
======================== =========== ===========
setup WNS / TNS (ps)     −2.0 / −4.4 −3.0 / −8.8
hold WNS / TNS (ps)      +2.6 / 0.0  −2.6 / −4.6
======================== =========== ===========

Clock-pin slew and port registers at global routing
---------------------------------------------------

``make timing-ports`` on this run's ``5_1_grt.odb``, one corner a session::

    port_paths: 5_1_grt fast: 29285 register clock pins, slew up to 47.1 ps, 0 over 60 ps
    port_paths: 5_1_grt slow: 29285 register clock pins, slew up to 55.1 ps, 0 over 60 ps
    port_paths: 5_1_grt typical: 29285 register clock pins, slew up to 48.3 ps, 0 over 60 ps
    port_paths: 5_1_grt fast: 1466 port registers, offsets -10.2 to 31.8 ps from their clock's mean
    port_paths: 5_1_grt slow: 1466 port registers, offsets -17.5 to 30.7 ps from their clock's mean
    port_paths: 5_1_grt typical: 1466 port registers, offsets -12.7 to 32.1 ps from their clock's mean

=================================== ===================== =====================
at global routing                   P19                   P18
=================================== ===================== =====================
clock pins over 60 ps, TT           0                     35
largest clock-pin slew, TT          48.3 ps               155.2 ps
largest clock-pin slew, SS          55.1 ps               238.6 ps
port register offsets, FF (ps)      −10.2 to +31.8        −10.9 to +34.1
port register offsets, SS (ps)      −17.5 to +30.7        −18.2 to +30.1
port register offsets, TT (ps)      −12.7 to +32.1        −13.4 to +31.3
mean clock arrival FF / SS / TT     372.8 / 610.8 / 458.2 373.9 / 611.8 / 459.2
=================================== ===================== =====================

At TT the largest slews are now at neighbor-store registers (48.3 ps at ``g_entry[61].value[24]``); the two patch-buffer macros read 53.9 and 55.1 ps at SS. Every port register stays within the 42.1 ps bar at the three corners, by at least 10.0 ps.

What this run does not show
---------------------------

Run P19 was not routed in detail, so the sign-off's own reading of clock slew and port skew on the extraction, and every routed figure, are still to come. The ``u_patch_buf00`` advance of 38.3 ps at FF is below the plan's band. The tree stage took 14 minutes longer than in P18.
