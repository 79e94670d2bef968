P3: first clock tree, stopped in global routing
===============================================

The first run past placement, on the RTL of commit a1b6d16. It started from the placement of the P2 flow with the scan stitching of commit 9aca70d (eight chains, 29,286 scan flops, check passing) and ran the clock-tree stage with the hooks of commit 1caeec6 and the later fixes to ``flow/cts_post.tcl`` described below. It was stopped in global routing. Its findings changed the flow for run P4.

Clock tree
----------

The tree builder put the 78 clock gates on a tree of their own (74 sinks after the ten SRAM clock pins were taken off) and the 7,630 other sinks on a register tree of depth 7 to 8, and balanced the two with 51 delay buffers near the root. It placed 3,609 tree buffers and 2,439 dummy loads. The registers' clock arrives between 579 and 700 ps at SS (mean 637 ps) and between 340 and 420 ps at FF (mean 385 ps). The spread comes from the gated branches.

The SRAM clock taps took four versions of ``flow/cts_post.tcl`` to work:

- A single buffer at the ``clk`` pin feeding all eight free-running macros gave advances of -131 to +81 ps, since an unbuffered clock wire of a few hundred um on M5 costs more than 100 ps.
- Taps on the register tree next to each macro are leaf buffers that arrive too late, and upper-level taps are far away. The chain is now buffered every 45 um from the tap.
- The copy of the hypothesis 1 clock gate at the start of its chain, next to an early tap, had a gating check 590 ps short at SS. The copy now sits last, beside its macro.

With the last version, five macros got the planned advance and five did not:

=================== ======================== ============ =============== ===============
macro               tap                      chain cells  advance at FF   advance at SS
=================== ======================== ============ =============== ===============
``u_patch_buf00``   ``clkbuf_0_clk_regs``    4            +2.8 ps         +1.1 ps
``u_patch_buf01``   ``clkbuf_regs_0_clk``    5            +9.0 ps         +8.7 ps
``u_patch_buf10``   ``clkbuf_leaf_14_clk``   6            +53.3 ps        +46.8 ps
``u_patch_buf11``   ``clkbuf_1_1__f_clk``    8            +28.2 ps        −8.1 ps
``u_col_win0``      ``clkbuf_0_clk``         11           +45.6 ps        +44.9 ps
``u_col_win1``      ``clkbuf_1_0_0_clk_regs`` 4           −8.1 ps         −18.5 ps
``u_nbr_bank0``     ``clkbuf_2_3_0_clk_regs`` 1           +41.4 ps        +74.8 ps
``u_nbr_bank1``     ``clkbuf_2_2_0_clk_regs`` 2           +42.9 ps        +60.8 ps
``u_src_buf0``      ``clkbuf_1_1_0_clk_regs`` 4           −12.1 ps        −24.1 ps
``u_src_buf1``      ``clkbuf_2_1_0_clk_regs`` 5           −51.0 ps        −90.9 ps
=================== ======================== ============ =============== ===============

The macros far from the tree's upper levels (the collocated windows at the west edge, the source buffers) cannot be reached early enough by a chain buffered every 45 um, because the register tree itself takes 385 ps at FF to get there. Their inputs are left to hold repair.

Repair after the tree::

    cts_post: before repair
    worst slack max -270.1
    worst slack min -113.6
    [INFO RSZ-0046] Found 10663 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    cts_post: after repair
    worst slack max -2.1
    worst slack min -40.1

Setup was repaired from -270.1 to -2.1 ps, mostly clock-gate enables and SRAM inputs. Hold stayed at -40.1 ps on scan inputs, where neighbouring flops of one chain sit on gated and free branches up to 100 ps apart at FF. The database then held 188,357 standard cells (SLVT 14.4%), 9,841 of them hold buffers, and the utilization over the L rose from 52.7% to 55.5%.

Global routing
--------------

Global routing spent 19 minutes on pin access and then did not converge: after five of its 30 extra iterations (about seven minutes each) the congestion report showed single GCells at 208 tracks used against 17::

    violation type: Horizontal congestion
        srcs: net:clknet_0_u_front\/u_nbr_store\/g_entry\[59\].entry_clk ...
        comment: capacity:17 usage:208 overflow:191
        bbox = (102.6000, 50.1600) - (103.1700, 50.7300) on Layer -

Each of the 64 neighbor-store entries has its own clock gate for its 62 registers. The store is placed bit-sliced, so each entry's registers span the whole store (x 70 to 123 um, y 5 to 70 um), every gate's centroid is the same, and placement put all 64 gates within 10 um of one point. The 64 subtree roots all start there.

The log also showed ``Net scan_en has a large fanout of 29367 terminals``: the SDC held ``scan_en`` at 0 by case analysis in every stage, so placement never buffered it.

The run was stopped there.

Fixes for P4
------------

- The flow reads the SDC with ``scan_en`` free (``::scan_en_free``), so that placement buffers the scan enable and repair sees its paths. Sign-off's ``func`` mode still holds it at 0.
- Before the tree, clock gates that share a 10 um spot with seven or more others are spread on a grid over the area of their registers (``flow/cts_pre.tcl``).
- Global routing goes on with overflow left (``-allow_congestion``), so that a first pass reaches detailed routing and shows what remains.

Not reached: detailed routing, GDS, sign-off.
