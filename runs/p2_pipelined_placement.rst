P2: placement after pipelining
==============================

The second run through placement, on the RTL of commit a1b6d16, with the flow scripts of commit 1e96644 and the scan stitching of the commit after 7e0d4e9 (it was changed while the run went on, before the run sourced it). It checks the pipelining that P1 asked for.

Changes since P1
----------------

The front end registers every settings constant a stage ahead of the arithmetic, computes the collocated and predictor multiplies as carry-save trees with their own add stage, takes the median as a clamp against registered bounds, and decodes the CTU motion read one-hot at issue. The back end gives every vertical filter its own select registers (synthesis had merged one flop into about 960 multiplexer selects), builds each lane as a carry-save tree, forms requests from sequencer registers only, registers the cost table's fields, splits the SATD butterflies in two stages and registers the decision select. The bench still passes with the decisions unchanged. The worst CTU went from 7,689 to 7,781 cycles and the temporal latency from 12 to 14 cycles, the bound.

Results
-------

::

    worst slack max 24.9
    tns max 0.0
    worst slack min -2.1
    src_ready (output)                    396.7  371.8   24.9 (MET)
    u_front/cand_mv[54]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  793.1  759.2   33.8 (MET)

================================== ================= =================
figure                             P1                P2
================================== ================= =================
cells after synthesis              193,495           176,141
placed standard cells              201,841           172,109
flip-flops (scan)                  23,976            29,286
die (um)                           417.96 x 208.98   421.20 x 210.60
utilization, floorplan / placed    53.3 / 54.4 %     53.0 / 52.7 %
SLVT share of cells                13.7%             15.1%
setup WNS at SS (ps)               −302.8            +24.9
setup TNS at SS (ps)               −158,696          0
hold WNS at FF, ideal clocks       −3.4              −2.1
cost loop slack (ps)               +227.9            +310.5
cancel to patch-buffer ce (ps)     +68.4             +125.5
floorplan timing repair            602 s             17 s
global placement                   1,387 s           1,269 s
================================== ================= =================

The cost loop runs from ``u_back/u_cost/accumulator[10]`` through the 20-bit add, saturation and compare to ``u_back/u_cost/cancel[0]`` in 470.3 ps. The cancel fanout runs from ``u_back/u_cost/cancel[0]`` through a fanout-15 buffer and the channel-1 read select to ``u_patch_buf11/u_macro/ce_in`` in 641.2 ps. Both are timed with ideal clocks, so the SRAM clock advance of the clock-tree stage will take up to 70 ps from the second one.

Every own check passed: utilization, Vt mix, pin edges, macros and keep-outs, routing layers, and scan (eight chains, 29,286 scan flops, no synchronizer first stage feeding a scan input).

The cell count fell by a quarter, mostly in the lanes, which no longer use the generic filter, and it is still above the size check's ceiling of 150,000. The flip-flop count rose by 5,300 with the new pipeline stages.

Fault runs
----------

``signoff run --only faults`` on this placement: eight of nine faults were caught. The ninth, a patch that let the buffer reader's main read ignore the cancel, was not, because the cancel also frees the current tile at once, so the extra read lasts one cycle and stays within the rule. The patch was replaced by one that makes the whole reader ignore the cancel, which ``sdu_cancel_check`` catches in four runs. A second ``--only faults`` run with it caught all nine::

    PASS  faults       9 of 9 items passed, 191 s

Not run: clock-tree synthesis, routing, hold repair, IR drop, DRC and LVS.
