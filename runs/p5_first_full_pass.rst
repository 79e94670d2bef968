P5: first full pass, synthesis to GDS and the whole sign-off
============================================================

The committed flow from synthesis to GDS in one build (``make grt`` and ``make final`` at 8 threads, ``make route`` at 14), on the RTL of commit a1b6d16, which is the RTL at freeze. The flow is that of commit 45a03cc with detailed routing bounded to ten iterations. Each figure below is quoted from the run's logs and reports.

Synthesis, floorplan and placement
----------------------------------

Synthesis gave 176,141 cells, the same as P2, and the floorplan script the same outline (die 421.20 x 210.60 um, notch 140.40 x 105.30 um, 53.0%)::

    floorplan: cells 26379 um2 with scan flops, 38 dead cells left out, macros 11842 um2, taps about 256 um2
    floorplan: die 421.20 x 210.60 um, notch 140.40 x 105.30 um, core 72561 um2, utilization 53.0%

Placement read the SDC with ``scan_en`` free from its first step. Timing-driven global placement inserted 5,884 buffers in 1,291 nets, and the scan stitching after it made eight chains (seven of 4,124 or 4,125 flops and the ring chain of 413). After detailed placement the database held 178,740 cells.

Clock tree
----------

``flow/cts_pre.tcl`` spread three crowds of clock gates (8, 42 and 22) over their registers. The tree builder made a tree of 74 clock-gate sinks and one of 7,630 register sinks. ``flow/cts_post.tcl`` then tapped the SRAM clocks:

=================== ========================= ============ =============== ===============
macro               tap                       chain cells  advance at FF   advance at SS
=================== ========================= ============ =============== ===============
``u_patch_buf00``   ``clkbuf_1_1_0_clk_regs`` 3            +10.7 ps        +17.4 ps
``u_patch_buf01``   ``clkbuf_regs_0_clk``     5            +10.9 ps        +11.9 ps
``u_patch_buf10``   ``clkbuf_leaf_15_clk``    6            +52.6 ps        +45.7 ps
``u_patch_buf11``   ``clkbuf_1_1__f_clk``     8            +27.3 ps        −9.5 ps
``u_col_win0``      ``clkbuf_0_clk``          11           +45.5 ps        +44.9 ps
``u_col_win1``      ``clkbuf_0_clk_regs``     5            −14.5 ps        −31.9 ps
``u_nbr_bank0``     ``clkbuf_2_3_0_clk_regs`` 2            +30.3 ps        +47.5 ps
``u_nbr_bank1``     ``clkbuf_1_0__f_clk``     2            +27.1 ps        +42.0 ps
``u_src_buf0``      ``clkbuf_1_0_0_clk_regs`` 3            +13.6 ps        +21.4 ps
``u_src_buf1``      ``clkbuf_2_0_0_clk_regs`` 4            −40.6 ps        −67.3 ps
=================== ========================= ============ =============== ===============

The registers' mean clock arrival is 635.2 ps at SS and 385.1 ps at FF. Two macros got the planned 40 to 55 ps at FF. The script's own lines name the cause for two of the others::

    cts_post: WARNING no tap for u_col_store/u_col_win1/u_macro ends before 339.4 ps, the earliest ends at 339.7 ps
    cts_post: WARNING no tap for u_src_store/u_src_buf1/u_macro ends before 339.4 ps, the earliest ends at 367.5 ps

and for the patch buffers and ``u_src_buf0`` the tuning loop stopped with the advance short: the chain's estimated end from the present tap lay before the due time, so the loop asked for the same tap again and made no change.

Repair after the tree, at SS for setup and FF for hold with a 5 ps hold margin::

    cts_post: before repair
    worst slack max -286.1
    worst slack min -110.1
    tns max -9764.0
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 11244 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12876 hold buffers.
    cts_post: after repair
    worst slack max -26.7
    worst slack min -73.9
    tns max -28.7

The setup miss is one endpoint, the enable of the lanes' clock gate ``u_back/u_gate_lanes/u_icg/ENA``, whose clock pin sits 220 ps up the tree. Hold repair ended at −73.8 ps with a hold TNS of −64,776 ps. The worst endpoints are the collocated stream's input registers ``u_col_store/pin_data_q[*]``; a timing report of one of them at FF::

    Startpoint: mvf_data[7] (input port clocked by clk)
    Endpoint: u_col_store/pin_data_q[7]$_DFF_P_
      349.7  349.7   clock network delay (propagated)
    ...      379.7   data arrival time
      436.0  436.0   clock network delay (propagated)
                             449.3   data required time
                             -69.5   slack (VIOLATED)

with +293.7 ps of setup slack on the same path at SS. The register's clock arrives 86 ps after the port budget's reference, the mean register arrival, and the only hold buffer that the platform's don't-use list leaves is ``BUFx2`` at about 10 ps a cell: the repair placed two on this path and then stopped making progress on it.

Global routing
--------------

Pin access took 773 s and global routing 46 s, with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1531317        549183           35.86%             0 /  0 /  0
    M3             2142096        717055           33.47%             0 /  0 /  0
    M4             1648332        379421           23.02%             0 /  0 /  0
    M5             1696571        134297            7.92%             0 /  0 /  0
    M6             1199955        122342           10.20%             0 /  0 /  0
    M7             1317091          8366            0.64%             0 /  0 /  0
    Total          9535362       1910664           20.04%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1424770 um

The spreading of the clock gates removed P3's overflow. The flow's repair after global routing then fixed setup to −28.0 ps (the same clock-gate enable) and started on hold::

    [INFO RSZ-0046] Found 5201 endpoints with hold violations.

With the parasitics of the global routes brought up to date after each buffer, it had reached a hold TNS of −54.5 ns after 1,497 buffers and −43.1 ns after 2,730 buffers (1,080 of its endpoint iterations) in roughly half an hour, with the worst slack held at −35.2 ps on ``u_core_rst/first_stage/SI``. At that rate the repair would have taken about two more hours, so the run was stopped there. Its global-routing log was deleted with the stopped stage's files; the lines above were copied from it while it ran.

Findings and fixes
------------------

- Hold after the tree is the run's main miss, and its cause is the hold buffer: the platform's don't-use list bars every fractional-drive cell, so ``BUFx2`` (about 10 ps at FF) is the only buffer that hold repair can use, and the repair stalls on paths that need seven of them. The kit's hold buffers ``HB2xp67`` to ``HB4xp67`` are let back for hold repair after the tree (``flow/cts_post.tcl``).
- Five macros get no tap early enough. The clk pin's own net is now a tap that several chains may share, padded at the macro.
- Repair after global routing is left out for this pass (``SKIP_INCREMENTAL_REPAIR``); remaining hold misses are for a repair on the routed database.

Run P6 takes the tree stage again from this run's placement with these fixes, and goes on through detailed routing.
