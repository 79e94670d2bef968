P1: first placement
===================

The first run of the full design through placement, on the RTL of commit f208095 (bench passing, 16 lanes, ten macros), with the constraints and flow scripts as they stood when the run started. It decided the outline, the cell budget and where the RTL has to be pipelined further.

Synthesis
---------

Yosys with ``read_slang``, hierarchical, mapped by ABC to LVT and SLVT at SS. It gave 193,495 cells, almost four times the requirements' estimate of 50,000. After the floorplan stage had removed the logic that reaches no port or macro, swapped in the scan flops and added taps and ties, the database held these cells by unit:

================================ ========
unit                             cells
================================ ========
``u_back/u_interp``              104,468
``u_front/u_temporal``           22,188
``u_front/u_nbr_store``          18,976
``u_back/u_patch_seq``           13,634
``u_back/u_satd``                12,372
``u_back/u_decision``            6,957
``u_back/u_cost``                2,176
top level (taps, ties, ports)    8,360
rest                             13,056
total                            202,187
================================ ========

The design has 23,976 flip-flops. A second synthesis of the same RTL with ``ABC_AREA = 1`` gave 253,906 cells, so the area script was not taken.

Floorplan and placement
-----------------------

``flow/floorplan.py`` sized the L at 53% of the core from the synthesized cell area: die 417.96 x 208.98 um, notch 139.32 x 104.49 um, core 71,438 um2. Utilization was 53.3% at the floorplan and 54.4% after placement. The macro, pin, layer and Vt checks passed (SLVT 13.7% of cells). The scan check failed: two synchronizer first stages in the ring node (``u_req_sync``, ``u_applied_sync``) fed the scan input of another flop.

Global placement took 23 minutes on four threads, the timing repair at the floorplan 10 minutes.

Timing
------

With placement parasitics at SS::

    worst slack max -302.8
    tns max -158696.4
    worst slack min -3.4
    u_front/cand_mv[60]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  779.9 1082.6 -302.8 (VIOLATED)

Failing endpoints by unit:

============================ =========== ==========
unit                         endpoints   worst (ps)
============================ =========== ==========
``u_front`` (candidate)      257         −302.8
``u_front/u_temporal``       375         −291.0
``u_front/u_nbr_store``      173         −118.1
``u_back/u_interp``          900         −116.8
``u_back/u_patch_seq``       48          −92.2
``u_back/u_cost``            146         −65.6
``u_col_store/u_col_win0``   1           −6.2
============================ =========== ==========

The two loops that the requirements name are met: the cost loop from the accumulator to the cancel register has +227.9 ps, and the cancel mask to the patch buffers' chip enables +68.4 ps.

Diagnosis and fix
-----------------

The worst front-end path runs from the CU's settings-set flop through a buffer tree of fanout 10 into the constant select and a ten-deep multiplier of the hypothesis 1 median (``c2_py1``), and on into the candidate register's input select. The fix is in the RTL: register the selected constants a stage ahead of the multiplies, split the multiplies, and give the candidate register's select its own stage, within the two spare cycles of the 14-cycle latency. The interpolator, the sequencer's request origin and the cost unit's decision bookkeeping get one more stage each. The cell count is a fact of the 16-lane datapath at this throughput. The documents' budget is corrected to it, and the size check stays open.

Not run: clock-tree synthesis, routing, hold repair, IR drop, DRC and LVS.
