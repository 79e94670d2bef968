Run P13: padded cells and larger M2 to M4 reserves
=================================================

Run P13 rebuilt the design from synthesis on a new machine with the flow of commit 0667487 (RTL of commit a1b6d16 with the assertion-only change of review item V-1). Synthesis gave 177,413 cells of 35,906.6 um2, as in run P10. Against run P12 two settings changed, both aimed at the router's first iteration, where 53,000 of P12's 69,431 violations lay on M2 and M3 and M2 end-of-line keep-out was the largest class (19,626):

- one free site on each side of every cell in detailed placement (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), against end-of-line keep-out between neighbours' pin hook-ups;
- global-route reserves of 0.55 on M2, 0.45 on M3 and 0.35 on M4 (the platform keeps 0.25 on every layer), so that global routes leave the pin-access layers.

The router also wrote its violations after every iteration (``flow/route_reports.tcl``), since by default it writes none for its first.

Placement and tree
------------------

Global placement took 10 min 6 s at 10 threads, and detailed placement with the padding moved cells 0.3 um on average and 24.9 um at most. Setup on placement parasitics with ideal clocks read −46.9 ps (TNS −392.1 ps), as P11's −45.1 ps did. The tree stage (18 min 12 s at 12 threads) gave:

============================================ ============= =============
figure                                       P12           P13
============================================ ============= =============
mean register clock arrival, SS / FF         588.3 / 358.9 588.7 / 359.0
largest setup skew (``report_clock_skew``)   373.0         370.4
clock pin of the lanes gate (target latency) 288.3         282.5
hold endpoints below 15 ps before repair     8,153         8,133
hold buffers from the repair                 5,126         4,018
``HB`` cells after the tree                  7,179         6,916
standard cells after the tree                187,338       187,042
setup WNS / TNS before repair                −201.4 / −10.8 ns −191.8 / −10.3 ns
setup WNS / TNS after repair                 −1.5 / −2.9   −1.7 / −2.3
hold WNS after repair                        +14.8         +14.1
SRAM advances at FF in 40 to 55 ps           10 of 10      10 of 10
============================================ ============= =============

Times in ps. All ten SRAM advances ended at 40.6 to 50.6 ps at FF.

Pin access
----------

With the padding no cell abuts another, so the router's pin access finds only 535 unique instances (one per master and orientation) among 196,300, and it took 14 s in global routing and 5 s in detailed routing::

    [INFO DRT-0164] Number of unique instances = 539.
    #scanned instances     = 196300
    #unique  instances     = 535
    [INFO DRT-0267] cpu time = 00:00:44, elapsed time = 00:00:05, memory = 3872.94 (MB), peak = 4067.72 (MB)

Without it, pin access took 13 to 16 minutes at each routing stage (runs P10-R, P11, P12).

Global routing
--------------

The reserves cut the layers' capacities as planned and global routing moved a quarter of M2's demand upward, but it needed all 30 extra iterations to clear its overflow (P12: three), and the global route alone took 13 min 50 s against 46 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              848115        415808           49.03%             0 /  0 /  0
    M3             1460408        636118           43.56%             0 /  0 /  0
    M4             1314514        468992           35.68%             0 /  0 /  0
    M5             1696959        352735           20.79%             0 /  0 /  0
    M6             1200115        237833           19.82%             0 /  0 /  0
    M7             1212255         52856            4.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1603691 um

P12's demand was 556,337 on M2 and 737,092 on M3 (run P10's table; P12's is alike), and its wire 1,502,814 um, so P13 has 6.7% more wire. The first congestion report (fifth extra iteration) lists 221 congested GCells, nearly all in the neighbor store between x = 92 and 107 um and y = 18 and 30 um, crowded by its entries' clock nets (``g_entry[*].entry_clk``) and data nets. Setup on the global routes then read −737.0 ps (TNS −71.9 ns) and hold −55.0 ps. The worst path shows why: a single-fanout net of the neighbor store, ``_06050_``, runs from an AO21 at (90.9, 30.8) to a NAND2 at (146.4, 31.9) and its guides reach up to y = 109 um, a detour of about 80 um each way, which gave it 42.8 fF and 219 ps::

     1   42.8  412.6  135.2 1914.3 v u_front/u_nbr_store/_18306_/Y (AO21x1_ASAP7_75t_L)
     1    0.8  106.1  219.0 2133.3 ^ u_front/u_nbr_store/_18325_/Y (NAND2x1_ASAP7_75t_L)
                                   ...
                            -737.0   slack (VIOLATED)

The repair on the global routes brought setup to −18.7 ps and hold to +5.1 ps, but the incremental routing after it moved the detours again and the stage ended at −165.5 ps setup (TNS −5.54 ns) and −6.9 ps hold. By the rule of starting a full route only within about 20 ps of met, P13 is not routed to the end, and the reserves are dropped: in a region as crowded as the neighbor store they send nets around it instead of up.

Bounded router trial
--------------------

To read what the padding and reserves do to the router, its first iteration was run alone on P13's globally routed database at 10 threads (``DETAILED_ROUTE_END_ITERATION = 1``), beside the tree stage of run P14 and a CI trial. Memory was read from ``/proc`` every 20 s (``scripts/mem_log.sh``).

========== ========== ====================== ========== ==========
iteration   elapsed    resident + paged out   P13 count  P12 count
========== ========== ====================== ========== ==========
10%         2 min 16 s 26.1 GB                0          0
20%         4 min 25 s 42.4 GB                8,748      not kept
50%         13 min 33 s 41.2 + 5.8 GB         17,383     26,150
70%         28 min 4 s 42.4 + 10.6 GB         24,472     36,552
80%         30 min 22 s 39.2 + 15.9 GB        24,997     not kept
========== ========== ====================== ========== ==========

P12 reached 50% after 29 min 22 s and 70% after 52 min 50 s at 12 threads, on another machine. This machine is faster (synthesis took 6 min 56 s here against 12 min 48 s in run P10), so the times do not compare across runs, but the counts do: at the same progress P13 has a third fewer violations than P12. Its memory did not stop at the end of the first batch, as P10-R read for P12's database: resident and paged-out memory together grew from 42.5 GB at 6 minutes to 53.5 GB at 34 minutes. At 35 min 36 s the kernel stopped the router, with 38.6 GB resident and 15.9 GB of the 18 GB swap in use while the other runs held about 8 GB::

    Out of memory: Killed process 7298 (openroad.bin) total-vm:56018928kB, anon-rss:38561976kB

No violation report was written, so where the first iteration's violations lie is still not known. Since then ``scripts/route_memory.sh`` asks for 80 GB of memory and swap together, and the router runs with no other flow beside it.

What was not done
-----------------

- The padding and the reserves were changed together, so their shares of the router's speed-up are not separated. Run P14 keeps the padding and drops the reserves.
- P13 was not routed to the end, and nothing was measured on a routed database.
