P8: hold and slew ECO on the routed database
============================================

An ECO on the routed database of run P6 (``5_route.odb``; RTL of commit a1b6d16), with ``make eco``: ``flow/eco_hold.tcl`` makes the edits and the incremental global routing, ``flow/eco_route.tcl`` the detailed routing in a session of its own. Fill cells are taken out first and placed again by the final stage.

Edits
-----

The step extracts the routed wires with the platform's rules and reads the result for both corners. A first trial found hold 81 ps short on the paths out of the column-window SRAMs at SS, far beyond sign-off's figures. Its cause was the names of the SRAM clock taps: ``sram_clk_u_col_store/u_col_win1/u_macro_0`` reads as a path through a module that does not exist, so the parasitics of the 83 tap cells and their nets were not found (STA-1648, STA-1650) and the taps were timed without wires. The step now gives those cells and nets underscores for their slashes before the extraction. It then found the same worst hold as sign-off::

    eco_hold: 166 cells and nets renamed
    eco_hold: before: 2019 endpoints below the target of 5 ps, worst -42.1 ps

Slew was repaired first, with a tenth of the limit to spare. The extracted wires put the 86 pins of P6 over the limit, on about ten nets (placement buffers of the patch sequencer, the scan enable's branches to the clock gates, one neighbor-store data net)::

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0038] Inserted 14 buffers in 10 nets.

The report after the repair lists no pin, but the repaired nets had lost their extracted wires by then, so sign-off judges the result.

Hold was then repaired in rounds, one delay cell in front of each endpoint below the target per round (HB4xp67 where the pin's setup slack is 100 ps or more, BUFx2 where it is 50 to 100 ps), timing again after each round::

    eco_hold: round 1: 2019 endpoints below the target, 2008 delay cells inserted
    eco_hold: round 2: 69 endpoints below the target, 56 delay cells inserted
    eco_hold: round 3: 22 endpoints below the target, 5 delay cells inserted
    eco_hold: round 4: 19 endpoints below the target, 2 delay cells inserted
    eco_hold: round 5: 21 endpoints below the target, 4 delay cells inserted
    eco_hold: round 6: 17 endpoints below the target, 0 delay cells inserted
    eco_hold: after insertion: 2075 delay cells, 17 endpoints below the target, worst -20.4 ps (new nets without wires)

The 17 endpoints left are data inputs of the patch channels' entry registers (``entry_pixels``), fed from the reference response ports, whose setup slack of 35 to 50 ps leaves no room for a cell. The 2,089 new and resized cells were legalized with every other cell locked (largest move 7.0 um, HPWL unchanged to 0.1%), and the wires of the 4,051 nets on their pins were removed for incremental global routing.

Detailed routing
----------------

The router's memory does not follow the number of changed nets. In its first ECO iteration it passes over the whole die, and it held about 45 GB by 10% of it, as the first routing did. Three attempts ran while the whole sign-off of P6 shared the machine: the first (8 threads, routing still inside ``flow/eco_hold.tcl``) and the third (14 threads, in ``flow/eco_route.tcl`` as all later ones) were killed by the kernel for want of memory at 10% of iteration 0, and the second (10 threads) was stopped by hand at 30 GB to keep the sign-off run alive::

    Out of memory: Killed process 3928 (openroad.bin) total-vm:58212972kB, anon-rss:45680464kB

A fourth attempt had a second swap file of 16 GB on the machine (not part of the project) and was set to end after its iteration 1 (``ECO_ROUTE_END_ITERATION``). Alone on the machine after the first minutes, at 14 threads, it took 7 minutes for pin access and reached 10% of iteration 0 in 4 minutes at 36 GB::

    Completing 10% with 0 violations.
    elapsed time = 00:04:03, memory = 36365.27 (MB).

Five minutes later it held 47 GB resident and 21 GB in swap, and the processors stood 90% idle while it paged. It was stopped there, since at that pace the two iterations would not have ended within the working session.

Result
------

The ECO did not reach a routed database: the edits and the incremental global routing are done (``5_5_eco_edit.odb``), detailed routing is not. Its router needs more than the machine's 47 GB for this design, as the first routing nearly did (48.9 GB at its peak, 15.6 GB of it in swap). Hold, slew and the routing counts after the ECO remain unmeasured.

The hold endpoints and their repair are known from the edit step, so the next pass inserts these cells before routing, in the tree stage or after global routing, where the first detailed routing places them with everything else.
