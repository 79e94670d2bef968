teesta-sdu integration notes
============================

teesta-sdu is delivered as one flat ASAP7 hard macro, ``teesta_sdu``, an L-shaped block whose north-east notch holds the encoder's reference cache. Its ports, formats and results are given in the teesta-sdu interface note, and its floorplan, clocks and budgets in the teesta-sdu plan. These notes collect what the SoC and the unit's partners must do for the macro to work as specified.

Clocks and port budgets
-----------------------

============ ========== =================================================================
clock        period     use
============ ========== =================================================================
``clk``      841.7 ps   every port except the ring, 1.188 GHz, twice the 4K60 pixel clock
``ring_clk`` 10 ns      the register ring, asynchronous to ``clk``
============ ========== =================================================================

Both clocks carry 25 ps of setup and 8 ps of hold uncertainty. In scan shift (``scan_en`` = 1) both run at 10 ns. All crossings between the two domains are inside the macro and need no constraint in the SoC.

The port budgets below are the external share of a ``clk`` period. An input arrives at its pin at most this long after the clock edge, and an output leaves its pin at least this long before the next edge. In scan shift every port has 2 ns.

=============================================== ======== ===========
ports                                           edge     external
=============================================== ======== ===========
``ref_req_*``, ``ref_rsp0_*``, ``ref_rsp1_*``   notch    295 ps
``desc_*``, ``dec_*``, ``nwb_*``                south    380 ps
``src_*``, ``mvf_*``                            west     420 ps
``rst_n``, ``scan_*``                           south    380 ps
``ring_*``                                      south    5 ns on ``ring_clk``
=============================================== ======== ===========

The reference channels have the tightest budget because the cache abuts the notch. Its output and input registers should stand at the notch edge. The Liberty models carry the macro's own clock insertion delay, so the SoC balances its tree against the model's latency and not against the pin.

Resets and the stream partners
------------------------------

``rst_n`` is the reset of the encoder's whole core-clock domain. The unit's partners on ``clk`` (descriptor and write-back source, source and motion streams, reference cache, decision sink) are reset with it, because the source, motion and response streams carry no markers that would let the unit resynchronize a stream cut mid-way.

- ``clk`` must run for at least four cycles while ``rst_n`` is low, and ``ring_clk`` for four cycles while ``ring_rst_n`` is low.
- Partners hold their valid outputs low while ``rst_n`` is low. The unit accepts nothing until its synchronized reset ends.
- After the reset every stream starts again at a picture start. The first descriptor is a CU of CTU (0, 0) with ``ctu_first`` and ``win_first`` set, the source stream starts with that CTU, the motion stream with window 0, the write-back count at 0, and the cache holds no outstanding request. Request tags restart at 0 on each channel.
- A core reset alone keeps the ring node and its settings. The unit pulls the picture's settings again for the first descriptor, which waits in the unit's input register until they arrive.
- ``ring_rst_n`` resets only the ring node and its settings store. The unit keeps working on the settings it already holds.

Reference cache
---------------

The cache answers requests on ``ref_req`` with 23-beat patches on ``ref_rsp0`` and ``ref_rsp1``. It must:

- echo the request's tag in bits 191:184 of every beat of its answer, with pixels in bits 183:0 and zero above bit 191,
- pad by edge replication, so that a patch with its origin in [-22, width - 1] and [-22, height - 1] returns the clipped picture pixels,
- answer on the channel that the request names, in request order on that channel, with rows 0 to 22 in order,
- send every beat of every request, including requests of a candidate that the unit has cancelled, since the unit accepts and drops those beats itself.

The cache may hold ``ref_req_ready`` low at any time. Apart from the one-cycle drops of a registered ready, the unit holds a response channel's ready low only before a patch's first beat, until one of that hypothesis' two buffers is free. A buffer is freed when the lanes have read its patch, which needs the partner patch of a dual tile on the other channel. The two channels may therefore run independently, or in strict request order across both, but the cache must never hold back a beat behind a beat of a later request on the other channel, or the unit can wait for good. A request that the unit has presented is never withdrawn.

The unit's throughput figure is measured with the bench's cache model, which returns the first beat 18 cycles after the request and the rest back to back. A slower cache, or stalls in mid-patch, lower the throughput, and the plan keeps 5% of the 4K60 budget for them.

Other partners
--------------

- Descriptor source. A descriptor's fence must count only write-backs that the encoder will send without waiting for the decision of that CU or of any later CU. Descriptors are accepted ahead of their fences, but the neighbor reads wait for them.
- Write-back source. The write-back with ``ctu_close`` is sent only after the decisions of every CU of its CTU have been received, and a CTU's write-backs are sent in order.
- Decision sink. Decisions leave in descriptor order. Holding ``dec_ready`` low stalls the unit.
- Source and motion streams. The unit holds two CTUs of source and two windows of motion, and keeps a stream's ready low until one of its buffers is released.

Register ring
-------------

The unit is node 5 of the ring. The node forwards every word one ``ring_clk`` cycle after it arrives, answers reads addressed to it, and applies writes addressed to it, which then return to the master unchanged as confirmation.

The ring master must follow these rules:

- Keep ``ring_in_valid`` low while ``ring_rst_n`` is low and for four ``ring_clk`` cycles after it rises. A word that arrives earlier can be lost.
- Write a picture's settings set fields first (addresses +1 to +7) and its control register (+0) last, since the control write is what makes the set valid.
- Write into the node set that does not hold the picture the unit is using. Overwrite a set only after register 32 shows that the unit has applied the tag of a later picture, because a core reset alone makes the unit pull the current picture's set again.
- After a ring reset, write both sets again. The node's sets are invalid until then, while the unit goes on with the sets it holds.

A picture's settings may arrive after its first descriptor. That descriptor then waits in the unit's input register with ``desc_ready`` low, and the unit repeats its pull until the set with the wanted tag is valid. A late set therefore stalls the encoder but loses nothing.

Pins, layers and power
----------------------

Pin edges and layers are those of the plan (Floorplan, Pins). The notch's two inner edges face the cache:

- ``ref_rsp0_*`` on the vertical inner edge, on M4 and M6,
- ``ref_rsp1_*`` and ``ref_req_*`` on the horizontal inner edge, on M5 and M7.

Each bus is placed in bit order along its edge, so the cache can route its side without crossing. Signals use M1 to M7 inside the macro. M8 and M9 carry power, with the macro's ``VDD`` and ``VSS`` pins on M9 straps, where the SoC grid connects. The static IR limit of 2.5% per rail is measured from those pins and is the macro's alone. The SoC's drop to the pins is part of the SoC's own budget.

Hand-off views
--------------

The Makefile will build the views from the routed and extracted database, with the flow's abstract step for the LEF and the timing models.

=========== ================================================================ ===================================
view        content                                                           note
=========== ================================================================ ===================================
LEF         abstract: outline, pins, obstructions                             ``SIZE`` is the bounding box
Liberty SS  timing model at SS, 0.63 V, 100 C                                 SRAM arcs estimated
Liberty FF  timing model at FF, 0.77 V, 0 C                                   SRAM arcs estimated
GDS         merged layout of cells and routing                                SRAM cells are empty
netlist     Verilog of the routed design, macros as instances
SPEF        extracted parasitics of the routed design
SDC         the ``func`` and ``shift`` constraints used for sign-off
=========== ================================================================ ===================================

None of these views exists yet. The flow has its synthesis, floorplan and placement stages now, and clock-tree synthesis, routing, extraction and the view build come in a later stage.

A LEF macro has a rectangular ``SIZE``, so the notch lies inside the macro's bounding box. The LEF must leave the notch free of obstructions on every layer, and the SoC flow must let the cache be placed inside the bounding box. Whether the abstract step leaves the notch free is checked on the first LEF that is built.

What is estimated
-----------------

- Every SRAM timing arc in the Liberty models, because the fakeram macros ship only a typical view (0.7 V, 25 C), derated by 10% for the SS and FF analyses.
- The SRAM power (3.2 mW a macro at 1.188 GHz) and therefore the IR-drop figures, from the same typical view.
- The SRAM contents of the GDS, since the fakeram macros are abstract and have no layout. DRC and LVS of the SoC treat them as black boxes.
- The cell count and area until the first synthesis, and the routed timing until routing is run.
