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

Both clocks carry 25 ps of setup and 8 ps of hold uncertainty. In scan shift both run at 10 ns. All crossings between the two domains are inside the macro and need no constraint in the SoC.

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

The reference channels have the tightest budget because the cache abuts the notch. Its output and input registers should stand at the notch edge. The Liberty models carry the macro's own clock insertion delay, so the SoC balances its tree against the model's latency and not against the pin. The current flow's tree gives a mean register clock arrival of 592.2 ps at SS and 360.7 ps at FF (360.6 ps in run P19) from the ``clk`` pin after the tree on placement parasitics (runs P14, P18 and P19), and 610.8 ps at SS, 458.2 ps at TT and 372.8 ps at FF on the global routes of run P19, timed one corner a session (``make timing-ports``); ``ring_clk``'s is 165.9 ps at SS, 119.6 ps at TT and 93.0 ps at FF there. On those global routes the 1,466 registers on port paths (the scan ports left out) are clocked between 17.5 ps before and 30.7 ps after the mean at SS, between 12.7 ps before and 32.1 ps after it at TT, and between 10.2 ps before and 31.8 ps after it at FF, each taken midway between its early and late arrival as the mean is; the latest are the entry registers of reference channel 1 behind the gate ``u_gate_hyp1``, the earliest the request registers ``ref_req_data``. The routed block's figures come with the views of the signed-off database, and the top must balance to the latency in those views, not to these numbers.

Resets and the stream partners
------------------------------

``rst_n`` is the reset of the encoder's whole core-clock domain. The unit's partners on ``clk`` (descriptor and write-back source, source and motion streams, reference cache, decision sink) are reset with it, because the source, motion and response streams carry no markers that would let the unit resynchronize a stream cut mid-way.

- ``clk`` must run for at least four cycles while ``rst_n`` is low, and ``ring_clk`` for four cycles while ``ring_rst_n`` is low.
- Partners hold their valid outputs low while ``rst_n`` is low. The unit accepts nothing until its synchronized reset ends.
- After the reset every stream starts again at a picture start. The first descriptor is a CU of CTU (0, 0) with ``ctu_first`` and ``win_first`` set, the source stream starts with that CTU, the motion stream with window 0, the write-back count at 0, and the cache holds no outstanding request. Request tags restart at 0 on each channel.
- A core reset alone keeps the ring node and its settings. The unit pulls the picture's settings again for the first descriptor, which waits in the unit's input register until they arrive.
- ``ring_rst_n`` resets only the ring node and its settings store. The unit keeps working on the settings it already holds.

The first cycles of a reset and after it, read from the RTL (``sdu_reset_sync`` and the registered ready outputs) and seen in the four-state reset simulation of the final netlist:

- Each reset pin goes through a two-flop synchronizer in its own domain, and both of its edges take that path, since the scan flops have no asynchronous reset. The unit's registers take their reset values at the third rising edge of the domain's clock after the pin falls (the fourth, if the first stage resolves late), and its outputs hold no unknown from then on. The reset simulation sees every valid and ready output known from the fourth ``clk`` cycle of the reset.
- After the pin rises, the synchronized reset ends after the second rising edge. Every ready output (``desc_ready``, ``src_ready``, ``mvf_ready``, ``nwb_ready``, ``ref_rsp0_ready``, ``ref_rsp1_ready``) is a register that is low in reset and can first be high after the third rising edge after ``rst_n`` rises (the fourth, if the first stage resolves late). A partner may therefore drive its valid from the first cycle after reset; nothing transfers before the unit's ready rises.
- ``dec_valid`` and ``ref_req_valid`` stay low until a descriptor has been accepted. Its first reference request leaves within 14 cycles of the acceptance, or of the second beat of the write-back that reaches its fence if that comes later, when the unit holds the picture's settings and nothing contends (teesta-sdu interface note, Cost and decision).
- ``ring_rst_n`` acts alike on ``ring_clk``: the ring node takes its reset at the third ``ring_clk`` edge after the pin falls and leaves it after the third edge after the pin rises, which the four-cycle rule for ``ring_in_valid`` below covers.

Reference cache
---------------

The cache answers requests on ``ref_req`` with 23-beat patches on ``ref_rsp0`` and ``ref_rsp1``. It must:

- echo the request's tag in bits 191:184 of every beat of its answer, with pixels in bits 183:0 and zero above bit 191,
- pad by edge replication, so that a patch with its origin in [-22, width - 1] and [-22, height - 1] returns the clipped picture pixels,
- answer on the channel that the request names, in request order on that channel, with rows 0 to 22 in order,
- send every beat of every request, including requests of a candidate that the unit has cancelled, since the unit accepts and drops those beats itself.

The cache may hold ``ref_req_ready`` low at any time. Apart from the one-cycle drops of a registered ready, the unit holds a response channel's ready low only while the channel waits for a patch buffer or has no request outstanding (from the second cycle after its last beat until its next request is presented). When neither patch buffer of the channel's hypothesis is free, the unit may take the first two beats of the next patch and then hold the channel's ready low until a buffer is free. A buffer is freed when the lanes have read its patch, which needs the partner patch of a dual tile on the other channel. The two channels may therefore run independently, or in strict request order across both, but the cache must never hold back a beat behind a beat of a later request on the other channel, or the unit can wait for good. A request that the unit has presented is never withdrawn.

The unit's throughput figure is measured with the bench's cache model, which returns the first beat 18 cycles after the request and the rest back to back. A slower cache, or stalls in mid-patch, lower the throughput, and the plan keeps 5% of the 4K60 budget for them.

Other partners
--------------

- Descriptor source. A descriptor's fence must count only write-backs that the encoder will send without waiting for the decision of that CU or of any later CU. Descriptors are accepted ahead of their fences, but the neighbor reads wait for them. The encoder sends a descriptor only when its fence is at most 128 ahead of the count, and sends at most 127 write-backs beyond a CU's fence before that CU's decision.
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
- Ignore reads of register 32 in the six ring cycles after a core reset starts.

A picture's settings may arrive after its first descriptor. That descriptor then waits in the unit's input register with ``desc_ready`` low, and the unit repeats its pull until the set with the wanted tag is valid. A late set therefore stalls the encoder but loses nothing.

Scan
----

The macro has eight scan chains, stitched after placement (``flow/scan_stitch.tcl``), with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the south edge beside ``scan_en``:

======== ============ ============== ====================================================
chain    clock        flops          contents
======== ============ ============== ====================================================
0 to 6   ``clk``      4,122 to 4,125 every ``clk`` flop, cut into seven strips by x
7        ``ring_clk`` 412            the ring node and its settings store
======== ============ ============== ====================================================

The lengths are those of the current flow's placement, which the routed run P16 kept (29,275 scan flops in all, 143 clock gates, every gate's test enable on ``scan_en``). Within a chain the flops are grouped by the clock gate that drives them, so that a shift hop stays inside one gated subtree. No chain ends on a synchronizer's first stage. The scan flops have only an inverted output, so a chain may invert between ``scan_in`` and ``scan_out``; the gate-level shift simulation of the final netlist derives each chain's length and polarity from the netlist and checks every bit out against the bit shifted in (run P16: ``SCAN SHIFT PASS: 8 chains, 29275 flops``).

Hookup and timing:

- ``scan_en`` high opens every clock gate and selects the scan input of every flop. It is a plain input with no synchronizer; the tester holds it steady around each shift edge. In ``func`` it is held low.
- Shift runs both clocks at 10 ns (``constraints/shift.sdc``), with 2 ns of input and output delay at each scan and functional port, counted from the mean register clock arrival of the port's clock. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``; the two never meet, so the clocks may stay asynchronous in shift.
- ``scan_en`` is timed in shift mode from its pin, with the 2 ns input budget of every shift port, to all 29,420 SE pins and clock-gate test enables. On the final design of run P28, with the sign-off's extraction, it reaches them between 64 ps (FF) and 4.93 ns (SS) after the pin, with 2.93 ns of setup slack at SS and 14.8 ps of hold slack at FF (``make timing-scan-enable``). The tester changes ``scan_en`` within 2 ns after a shift clock edge, and the change takes effect at the next edge.
- Shift does not depend on the resets, since every flop takes its scan input while ``scan_en`` is high. The reset synchronizers' flops are on the chains too (the core's first stage opens chain 6), so the internal resets follow the shifted contents; apply a functional reset of both domains after a scan session, before functional use.

Pins, layers and power
----------------------

Pin edges and layers are those of the plan (Floorplan, Pins). The notch's two inner edges face the cache:

- ``ref_rsp0_*`` on the vertical inner edge, on M4 and M6,
- ``ref_rsp1_*`` and ``ref_req_*`` on the horizontal inner edge, on M5 and M7.

Each bus is placed in bit order along its edge, so the cache can route its side without crossing. Signals use M1 to M7 inside the macro. M8 and M9 carry power, with the macro's ``VDD`` and ``VSS`` pins on M9 straps, where the SoC grid connects. The static IR limit of 2.5% per rail is measured from those pins and is the macro's alone. The SoC's drop to the pins is part of the SoC's own budget. The whole sign-off of run P28 measured the macro's own static drop on the final design of the current flow, with the workload's activity, at 0.79% (5.5 mV) on VDD and 1.53% (10.7 mV) on VSS.

Hand-off views
--------------

``make views`` builds the hand-off views from the final database, ``6_final.odb``, into ``build/teesta_sdu/views``, and ``make all`` and ``make signoff`` build them as well. Each corner is loaded alone in an OpenROAD run of its own, because with both corners loaded the fast model takes the slow corner's clock-to-output. The views read the ``func`` and ``shift`` constraints themselves with the clock tree marked as built, since the flow's ``6_final.sdc`` leaves ``scan_en`` free for repair.

=========== ======================================== =========================================================== =============================
view        file                                     built by                                                    checked
=========== ======================================== =========================================================== =============================
GDS         ``teesta_sdu.gds``                       copy of the final stage's ``6_final.gds``                   opens with a GDS header
LEF         ``teesta_sdu.lef``                       ``write_abstract_lef -bloat_occupied_layers``, cut to the L ``scripts/check_abstract.py``
Liberty SS  ``teesta_sdu_slow.lib``                  ``write_timing_model``, SS, 0.63 V, 100 C                   against the block's timing
Liberty FF  ``teesta_sdu_fast.lib``                  ``write_timing_model``, FF, 0.77 V, 0 C                     against the block's timing
netlist     ``teesta_sdu.v``                         ``write_verilog`` without fill, decap and tap cells         instances counted
SPEF SS, FF ``teesta_sdu_slow.spef``, ``_fast.spef`` ``extract_parasitics`` with the kit's RC rules              read back, every name found
SDC         ``teesta_sdu_func.sdc``, ``_shift.sdc``  ``write_sdc`` after the mode's constraints                  every named object found
=========== ======================================== =========================================================== =============================

The scripts are ``flow/views_layout.tcl`` (LEF and netlist), ``flow/views.tcl`` (SPEF and Liberty, once a corner) and ``flow/views_sdc.tcl`` (SDC, once a mode). A view whose run or check fails is removed. The figures below are from the build of the views in run P28 (``make signoff-record`` at commit 7c59714), on its final database, which is run P26's routed database after the skew and hold ECOs, with the parasitics extracted from its wires.

LEF
~~~

A LEF macro has a rectangular ``SIZE``, so the notch lies inside the macro's 421.2 x 210.6 um bounding box. ``write_abstract_lef`` obstructs the whole bounding box on every layer that holds a shape, and the reserved obstructions that hold the notch in the database count as shapes on every layer. We therefore cut each obstruction back to the L, as two rectangles a layer, on the placement layers and M1 to M8. The notch is open on every layer, so the cache can be placed and routed there, but the SoC flow must let it be placed inside the macro's bounding box.

M9 carries only the ``VDD`` and ``VSS`` straps, which are the supply pins, and has no obstruction, so that the SoC's M9 straps can land on them. Over the macro the SoC may run M9 only on those straps.

The check compares every pin of the LEF with the database's pin shapes, requires each signal pin on an edge of the L and every obstruction to cover exactly the L, and requires that M9 in the layout holds nothing but the supply pins. On that database it found the 140.4 x 105.3 um notch at (280.8, 105.3) free on every layer and these pins:

================================ ============== ================= ======
ports                            pins           edge              layers
================================ ============== ================= ======
``ref_rsp0_*``                   258            notch, vertical   M4, M6
``ref_rsp1_*``                   258            notch, horizontal M5, M7
``ref_req_*``                    66             notch, horizontal M5, M7
``src_*``                        130            west              M4
``mvf_*``                        66             west              M4
``desc_*``, ``dec_*``, ``nwb_*`` 66 each        south             M5
``ring_*``                       68             south             M5
``scan_*``                       17             south             M5
``clk``, ``rst_n``               1 each         south             M5
``VDD``, ``VSS``                 39 straps each                   M9
================================ ============== ================= ======

Liberty models
~~~~~~~~~~~~~~

``write_timing_model`` counts the clock port's driving cell into every arc, so the models are written from a copy of the ``func`` constraints without ``set_driving_cell``, which the Makefile makes from ``constraints/func.sdc`` at build time. In the same run as each model, the block's worst paths through the decision port and the reference response inputs are timed and set against the model's arcs. Both figures count from the clock edge at the ``clk`` pin without clock uncertainty, and the model's clock-to-output table is read at the port's 4 fF load. A setup figure is the time before that edge by which an input must arrive, and a hold figure the time after it for which the input must stay. The figures are in ps, and the model's setup and hold figures are scalars.

====== ====================== ======================= ====== ====== ====================
corner arc                    port                    model  block  block without derate
====== ====================== ======================= ====== ====== ====================
SS     clock to output, late  ``dec_valid`` rise      866.3  898.2  855.4
SS     clock to output, early ``dec_data[0]`` fall    643.7  612.6  644.9
SS     setup                  ``ref_rsp0_valid`` fall −150.5 −108.1 −150.5
SS     setup                  ``ref_rsp1_valid`` rise −148.0 −106.5 −148.0
SS     hold                   ``ref_rsp0_data[34]``   391.7  422.2  391.7
SS     hold                   ``ref_rsp1_data[188]``  442.8  474.0  442.8
FF     clock to output, late  ``dec_valid`` rise      534.2  555.5  529.1
FF     clock to output, early ``dec_data[0]`` fall    395.3  375.7  395.5
FF     setup                  ``ref_rsp0_valid`` fall −75.8  −47.6  −75.8
FF     setup                  ``ref_rsp1_valid`` fall −100.4 −73.5  −100.4
FF     hold                   ``ref_rsp0_data[64]``   258.1  277.6  258.1
FF     hold                   ``ref_rsp1_data[188]``  285.3  305.7  285.3
====== ====================== ======================= ====== ====== ====================

The hold rows are for ``ref_rsp0_data[34]`` rising at SS, ``ref_rsp0_data[64]`` falling at FF, and ``ref_rsp1_data[188]`` falling at both.

We read three things from it:

- The models carry no OCV derate, because ``write_timing_model`` sets the SDC's derates aside. Without the derates the block matches the model's setup and hold exactly, and its clock-to-output within 10.9 ps.
- With the derates the reference responses must arrive up to 42.3 ps earlier at SS (28.3 ps at FF) and be held up to 31.2 ps longer (20.4 ps at FF) than the model says. A cell-delay derate at the SoC scales the model's delay arcs but not its setup and hold values, so the SoC must add these figures as margin at the reference response ports.
- A model has one clock-to-output table, taken from the late arrival. An early derate of 0.95 at the SoC, as in the block's own constraints, takes the decision port's 643.7 ps at SS to 611.5 ps, below the block's early 612.6 ps, and 395.3 ps at FF to 375.5 ps, below 375.7 ps.

Netlist, SPEF and SDC
~~~~~~~~~~~~~~~~~~~~~

The netlist holds 187,644 of the final database's 529,536 instances, without fill, decap and tap cells (run P28). The views' run reports 187,158 of 187,595 signal nets with routed wires, and its names check found no cell or net named as a path through no module. The kit's extraction rules hold one RC model, so the two SPEF files hold the same extraction, each written in its own corner's run. Each is read back in that run, and the run fails if a cell or net is named so that a reader of the SPEF cannot find it. The SDC views are written after the mode's constraints are read on the slow corner's parasitics, which choose the reference register of the port budgets. The ``func`` view names 1,207 objects and the ``shift`` view 29,961, and every one of them was found in the design.

What has not run
~~~~~~~~~~~~~~~~

- The views are built from run P28's final database, whose whole sign-off and release run passed (README, section What is closed and what is open).
- Nothing built is committed, so the views are rebuilt with ``make views`` from the final database; no ``[[rebuilt]]`` entry holds a committed view.

What is estimated
-----------------

- Every SRAM timing arc, because the fakeram macros ship only a typical view (0.7 V, 25 C). The block's own analyses derate them by 10% for SS and FF, but the Liberty models carry no derate (Hand-off views).
- The SRAM power (3.2 mW a macro at 1.188 GHz) and therefore the IR-drop figures, from the same typical view.
- The SRAM contents of the GDS, since the fakeram macros are abstract and have no layout. DRC and LVS of the SoC treat them as black boxes.
- The cell count and area until the first synthesis, and the routed timing until routing is run.
- The comparison of the Liberty models with the block, where paths touch an SRAM macro.
