Runs
====

One row per run of the flow. Slack is in ps at SS (setup) and FF (hold) with placement parasitics, ideal clocks before the tree. Area is the standard-cell area without taps.

===== ========== ============ ========= ============= ========== ========== ===== ============ =================================================
run   RTL        stage        WNS       TNS           hold WNS   overflow   DRC   cell area    note
===== ========== ============ ========= ============= ========== ========== ===== ============ =================================================
P1    f208095    placement    −302.8    −158,696      −3.4       not run    n/a   26,789 um2   first placement of the full design; record ``p1_first_placement.rst``
P2    a1b6d16    placement    +24.9     0             −2.1       not run    n/a   26,126 um2   after pipelining both ends; record ``p2_pipelined_placement.rst``
===== ========== ============ ========= ============= ========== ========== ===== ============ =================================================
