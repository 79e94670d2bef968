Run P17: make signoff from a clean clone, on a slower machine of the same kind
==============================================================================

Run P17 is ``make signoff NUM_CORES=14`` in a fresh clone of commit bf0dc79 with an empty build folder, the first attempt at the release run. Its first start stopped at once::

    make: *** No rule to make target '.../build/teesta_sdu/results/6_final.odb', needed by '.../build/teesta_sdu/stamps/views.sha'.  Stop.

since the views' stamp names ``6_final.odb``, which the final stage writes beside ``6_final.gds`` but which no rule named as a target. Commit 0ca0d15 adds that rule (it checks that the database is there and not empty after the final stage), and ``make -n signoff`` on an empty build folder then lists every stage from synthesis to the views and the sign-off. The run was started again from a fresh clone of that commit, with the flow of commit 7341d7a unchanged, on the machine alone but for the checks named below.

Stage times on this machine
---------------------------

This machine is of the same kind as that of run P16 (15 cores, 47 GB), but the same stages took 2 to 2.7 times as long, single-threaded and multi-threaded alike (the flow's own ``Elapsed time`` lines):

============================= =========== =========== =====
stage                         P17         P16         ratio
============================= =========== =========== =====
synthesis (Yosys)             12 min 47 s 4 min 48 s  2.66
floorplan, macros, taps, grid 2 min 29 s  about 1 min
placement                     26 min 14 s 10 min 40 s 2.46
of it, global placement       19 min 23 s 7 min 43 s  2.51
tree stage                    32 min 5 s  16 min 34 s 1.94
global routing and repair     20 min 45 s 9 min 42 s  2.14
============================= =========== =========== =====

The flow itself gave the same figures as runs P14 and P16 at every stage read: the tree stage's repair ended at setup −3.2 ps, hold +14.6 ps with 2,292 hold buffers, and global routing with its repair at::

    worst slack max -46.5    tns max -1896.4    worst slack min -13.4    tns min -48.0   (before the repair on the routes)
    worst slack max -3.0     tns max -8.8       worst slack min -2.6     tns min -4.6    (after it)

Detailed routing took 2.0 to 2.4 times P16's time in each iteration that ended (below), so the clean-clone ``make signoff`` needs about 7 h 30 min here before the sign-off itself starts (1 h 35 min to global routing, about 5 h 35 min of detailed routing, the final stage), against about 3 h 20 min in P16. The requirement that it finish within six hours is therefore met, if at all, only on a machine as fast as P16's; on this one it is not, and the route alone does not fit into a working session together with the stages before it.

RTL match on the current flow's placed database
-----------------------------------------------

Beside the tree stage, ``signoff run --only rtl,equiv,gatesim -D stage=3_place`` (3 jobs) checked the placed database of this run, which no check of the sign-off had read for the current flow before (run P6's routed database, of an older flow, failed the RTL match on 4,707 registers)::

    PASS  equiv        6 of 6 items passed, 233 s
    PASS  gatesim      20 of 20 items passed, 1264 s
    PASS  rtl          7 of 7 items passed, 1849 s
            note: not a full proof: 213 of 90180 compare points rest on 20000 random cycles (u_back.u_interp.g_group[0].vertical_part_q[0][31], ...)

The RTL match proved 29,414 of 29,627 registers' next states, every output, clock, reset and macro input, and found no difference in 64 random runs of 20,000 cycles; equivalence with the synthesized netlist proved all 29,276 registers. All three compare with ``scan_en`` = 0 and leave the scan outputs out, as the tool notes. These are placement figures: the routed netlist of this flow has not yet been checked.

Hold and port skew at the reference response ports, read at global routing
--------------------------------------------------------------------------

The flow's global-routing timing (``make timing-grt`` on this run's ``5_1_grt.odb``, both corners loaded in one session, global routes' parasitics) names the two hold endpoints below zero: ``u_back/u_patch_seq/u_channel1/entry_tag[1][5]`` at −2.6 ps and ``entry_tag[0][5]`` at −2.0 ps, both fed from ``ref_rsp1_data``. The same database was then timed one corner a session, as the sign-off does, with ``constraints/func.sdc`` read after the database's own constraints (``make timing-ports``, ``flow/port_paths.tcl``, which loads one corner a run; reports in ``reports/port_paths/``). With the fast corner alone the two endpoints read +2.8 and +3.4 ps, and no path from the reference response ports is below zero; the worst is::

    Startpoint: ref_rsp1_data[189] (input port clocked by clk)
    Endpoint: u_back/u_patch_seq/u_channel1/entry_tag[1][5]$_DFFE_PP_
       350.5 ^ u_front/u_temporal/c1_y[1][43]$_DFF_P_/CLK     (the port delay's reference pin)
       441.8   data arrival time
       341.0 ^ u_back/u_patch_seq/u_gate_hyp1/u_icg/GCLK
       421.9 ^ u_back/u_patch_seq/u_channel1/entry_tag[1][5]$_DFFE_PP_/CLK
       439.0   data required time
         2.8   slack (MET)

So the two-corner session reads hold about 5 ps worse here than the one-corner timing, as the closing notes of the sign-off tool warn for latencies mixed between corners; the sign-off's own figure on the extraction decides.

The same report shows a port skew risk. The mean register clock arrival in this session is 373.9 ps at FF, and the registers of reference channel 1, behind the hypothesis gate ``u_gate_hyp1``, are clocked at about 422 ps, 48 ps after it, while the sign-off's bar for registers on port paths was 42.1 ps (5% of the period) in run P6. Channel 0's entry registers are clocked about 20 ps after the mean. At SS the same channel-1 register is clocked at 575.9 ps against a mean of 611.8 ps, 36 ps before it, so the register's offset from the mean swings by 84 ps between the corners against a window of ±42.1 ps, and moving the whole subtree earlier or later cannot bring both corners inside. The path to the gate is wire-heavy: a long clock wire (``wire19239``, a BUFx16f driving 36 fF, then ``clkbuf_leaf_6_clk`` at 76.3 ps at FF and 88.5 ps at SS) feeds a chain of five balancing buffers (``delaybuf_7`` to ``delaybuf_11``) ahead of the gate. Wire delay changes little between the corners (the kit has one set of RC rules), while the mean arrival, mostly cells, grows 1.64 times from FF to SS; this path grows only 1.37 times. The fix belongs in the tree stage: feed the hypothesis gates from a tap near them, so that their latency is made of cells like the rest of the tree, and then measure every port register's offset at both corners. It is not yet made. The same clock pin sees a slew of 58.9 ps at FF on the global routes' parasitics, behind a leaf buffer whose own output slew is 9.9 ps, so the leaf net ``clkbuf_4_5__f_u_back/u_patch_seq/gclk_hyp1`` (ten loads, 18.4 fF) is long; the sign-off's bar for clock-pin slew on ASAP7 is 60 ps at the typical corner, where a weaker driver than at FF most likely makes the slew larger, so that net is a clock slew risk as well.

Detailed routing on this machine
--------------------------------

Detailed routing (``make route``, 14 threads, with 34 GB of swap added by ``scripts/route_memory.sh``) started at 19:17. Pin access took 9 s. The first two iterations, against run P16's (``5_2_route.log`` of each)::

    iteration 0:  [INFO DRT-0199]   Number of violations = 65583.   elapsed time = 00:56:04, peak = 47715.92 (MB)
    iteration 1:  [INFO DRT-0199]   Number of violations = 9723.    elapsed time = 01:43:27
    iteration 2:  [INFO DRT-0199]   Number of violations = 7379.    elapsed time = 00:59:30

========== ============ ========== ============ ==========
iteration  P17 elapsed  P17 count  P16 elapsed  P16 count
========== ============ ========== ============ ==========
0          56 min 4 s   65,583     28 min 18 s  65,717
1          1 h 43 min   9,723      43 min 45 s  9,782
2          59 min 30 s  7,379      25 min 9 s   7,261
========== ============ ========== ============ ==========

The router does not repeat P16 exactly on this machine: every stage before it gave the same figures to the last digit, but its first iteration left 134 violations fewer. Its counts stay within 2% of P16's after each of the three iterations. The second and third iterations took 2.4 times as long as in P16, more than the 2.0 of the first: memory in use stood at the machine's 47 GB from the first iteration on, with up to 25.1 GB paged out (``free`` every minute), and the processors were less than fully busy while the router paged (load average 7 to 14 of 14 threads).

Not run
-------

Detailed routing was in its fourth iteration, after 3 h 40 min, when it was stopped with the end of the working session. At P16's remaining iterations (about 48 min) and this machine's ratio of 2.4, it would have needed about two hours more. The final stage, the views, the whole sign-off, ``make check-final`` and ``make loop-timing`` have not run in this run.
