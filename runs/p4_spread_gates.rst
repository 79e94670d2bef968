P4: clock tree with spread clock gates, cut off in global routing
=================================================================

The second run past placement, on the RTL of commit a1b6d16 with the flow of commits 28b5bd0 and 417dbcc: the SDC read with ``scan_en`` free in every flow stage, and clock gates that crowd one spot spread before the tree. Its machine was shut down while global routing ran, and its databases and logs went with it. The figures below were read from its logs while it ran; nothing of it can be read again. Run P5 repeats it from synthesis with the committed flow.

Placement with the scan enable free
-----------------------------------

The P3 placement was taken again from its resizing step with ``scan_en`` free. Repair buffered 31 nets with 2,309 buffers. The scan enable became a chain of about 70 load-slew buffers with about 2.2 ns of insertion, which the 10 ns period of ``shift`` mode allows and the core clock would not. Its paths are a false path in the flow's SDC while it is free (commit 45a03cc); sign-off's ``func`` mode holds it at 0.

Clock tree
----------

The clock-gate spreading of ``flow/cts_pre.tcl`` moved two crowds, of 57 and of 8 gates, onto grids over their registers. After the tree the registers' clock arrived at a mean of 634.0 ps at SS and 384.2 ps at FF.

SRAM clock advance (positive: the macro's clock ahead of the mean register clock):

=================== =============== ===============
macro               advance at FF   advance at SS
=================== =============== ===============
``u_patch_buf00``   +9.2 ps         +15.5 ps
``u_patch_buf01``   +8.6 ps         +8.7 ps
``u_patch_buf10``   +52.0 ps        +44.5 ps
``u_patch_buf11``   +26.6 ps        −10.2 ps
``u_col_win0``      +44.7 ps        +43.9 ps
``u_col_win1``      −14.4 ps        −31.7 ps
``u_nbr_bank0``     +32.1 ps        +49.4 ps
``u_nbr_bank1``     +27.0 ps        +42.0 ps
``u_src_buf0``      +12.0 ps        +19.4 ps
``u_src_buf1``      −40.4 ps        −67.1 ps
=================== =============== ===============

Two macros reached the planned 40 ps at FF; the rest fell short, for the reason found in P3: the register tree takes about 385 ps at FF to reach the macros far from its upper levels.

Repair after the tree: setup from −262.0 ps to −0.3 ps (TNS −0.7 ps); hold at FF from −115.0 ps to −36.9 ps, with ``[WARNING RSZ-0064] Unable to repair all hold checks within margin`` after 3,353 hold buffers. The worst hold paths were scan inputs between neighbouring flops on gated and free-running branches, about 100 ps apart at FF. The database held 190,881 standard cells (SLVT 14.3%); utilization over the L was 53.04% at the floorplan, 53.43% placed and 56.32% after the tree.

Global routing
--------------

Global routing started with ``-allow_congestion`` and was still in its pin-access step when the machine went down. No overflow figure was read.

Fixes for P5
------------

None: P5 runs the same flow from synthesis, since nothing of P4 was left to restart from.
