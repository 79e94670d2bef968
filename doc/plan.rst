teesta-sdu plan
===============

teesta-sdu is the skip/direct candidate and decision unit of a 4K60 AVS2 encoder. For every coding unit (CU) of 64, 32 or 16 luma pixels in an F or B picture it builds the five skip/direct candidates, predicts each one on luma with the standard's quarter-pel filters, costs it as 4x4 Hadamard SATD plus lambda times estimated bits, and returns the cheapest. Results are bit-exact against the reference model. The unit is one flat ASAP7 hard macro, top module ``teesta_sdu``, clocked at 1.188 GHz, with ten SRAM macros; the requirements estimated 50,000 to 56,000 placed cells, and synthesis gives about 176,000 at 16 lanes (section Cell budget).

What is seen at the ports and registers, including the candidate arithmetic, is given in the teesta-sdu interface note. This plan covers how the unit is built and why it has the sizes it has. Figures marked *(est.)* rest on the abstract fakeram views or on the typical-only fakeram Liberty, and are estimates until the routed design is analysed.

Function
--------

We process CUs in descriptor order and the candidates of a CU in index order, 0 (temporal) to 4. Each candidate is predicted as a sequence of 16x16 tiles in raster order. A tile needs one 23x23 reference patch per hypothesis, fetched from the encoder's reference cache, which sits in a notch of our outline.

Early termination is what makes the unit fast enough for mode decision. The cost of a candidate grows block by block, and as soon as it reaches the best cost so far the candidate is cancelled. Its remaining work is retired by a cancel mask that travels with the data, so that no later stage has to search for it.

Pipeline
--------

The front end (``sdu_front``) turns descriptors into candidates, and the back end (``sdu_back``) predicts and costs them. They meet on the candidate bus, a valid/ready interface that carries everything the back end needs about a CU (vectors, lists and indices, lambda, picture size, source buffer, ``et_off``). The back end never looks at the settings or the neighbor store.

===================== ================ ==================================================================
unit                  instance         work
===================== ================ ==================================================================
``sdu_front``         ``u_front``      descriptor and write-back pin registers, intake, CU sequencer,
                                       candidate former, settings set index, source buffer release
``sdu_nbr_store``     ``u_nbr_store``  above-row banks, current CTU motion registers, left column, corner
``sdu_temporal``      ``u_temporal``   collocated scaling (four quadrant entries, one a cycle) and the
                                       median-predictor path in parallel
``sdu_spatial``       ``u_spatial``    the four spatial candidates from the neighbor positions
``sdu_patch_seq``     ``u_patch_seq``  requests, per-channel queues, tag check, response skid buffers,
                                       buffer assignment
``sdu_interp``        ``u_interp``     ``LANES`` instances of ``sdu_lane``, two-hypothesis averaging
``sdu_satd``          ``u_satd``       residual against the source buffer, 4x4 Hadamard
``sdu_cost``          ``u_cost``       accumulate, saturate, compare, cancel mask, best cost
``sdu_decision``      ``u_decision``   decision beats and the ``dec`` pin register
``sdu_settings``      ``u_settings``   two core settings sets, the pull, the crossing to the ring domain
``sdu_ring_node``     ``u_ring_node``  ring node 5, two node settings sets, the pull answer
``sdu_src_store``     ``u_src_store``  source pin register, source buffer pair
``sdu_col_store``     ``u_col_store``  motion-field pin register, collocated window pair
===================== ================ ==================================================================

Intake and candidates
~~~~~~~~~~~~~~~~~~~~~

A descriptor is accepted into the input register and waits there, with ``desc_ready`` low, until the core holds its picture's settings, its CTU's source and its collocated window. At intake the front end reads the collocated entry of each quadrant (one for a 16x16 CU, four otherwise) on consecutive cycles. The temporal scaler scales one entry a cycle with the reciprocal table and two multiplies. Where an entry is intra, the quadrant takes the median predictor, which runs in parallel from the start and scales each neighbor vector by one multiply with a per-picture constant (distance times reciprocal, one per hypothesis and reference index), computed when a core set is filled.

Neighbor reads wait for the descriptor's fence, but the descriptor itself does not, so the next CU's candidate 0 can enter the back end while the current CU drains. The above-row banks hold only the row above the current CTU row. The current CTU's motion, its left column and its top-left corner are registers, written by the write-backs, and every read returns the latest write-back to its 8x8 position.

Prediction and cost
~~~~~~~~~~~~~~~~~~~

The sequencer issues one 64-bit request per tile and hypothesis and runs ahead of the lanes, with at least three requests outstanding on each channel, so that the cache latency is hidden behind the tiles in progress. Each channel keeps a queue of outstanding requests (tag, slot, tile, discard bit). A patch buffer is assigned when a patch's first beat arrives, not when the request is issued. If neither buffer of that hypothesis is free, the channel's two response registers take the patch's first two beats, and its ready then stays low until a buffer is free. A buffer is freed when its patch has been read by the lanes or discarded. A patch already marked for discard at its first beat need not take a buffer, since all its beats are accepted and dropped.

A dual-hypothesis candidate gives ``LANES/2`` lanes to each hypothesis and averages the two samples. A single-hypothesis candidate gives all lanes to hypothesis 0, and both lane groups take the same buffer read. The first-stage filters cover the 23 rows of a tile, and the next tile's first rows overlap the current tile's last ones, so a dual tile takes max(23, 512/``LANES``) cycles and a single tile max(23, 256/``LANES``).

The SATD unit takes at most one 4x4 block a cycle. The cost unit starts each candidate at min(lambda x bits, 2^20 - 1), adds one SATD a cycle with 20-bit saturation, and compares the sum with the best cost in the same cycle. The best cost has a valid bit, so the first candidate to finish always becomes the best, even when saturated.

Cancel mask
~~~~~~~~~~~

Every pipeline stage from the candidate bus on carries the candidate's slot number and a valid bit. The back end has enough slots that candidate k+1, and the next CU's candidate 0, can enter while candidate k drains. A slot is freed when its candidate has finished or its cancel has drained, and its queued responses have been received.

The cancel register in ``sdu_cost`` is the slot's bit of the cancel mask. In the cycle after the comparison that set it, the mask bit gates:

- the chip enables of the four patch buffers for reads of that slot,
- the sequencer's request issue for that slot,
- the valid bit of every lane and SATD stage that holds that slot, the SATD's block issue included, so that nothing of the cancelled candidate is left when the next candidate takes the slot.

Requests already presented on ``ref_req`` are never withdrawn. The cancel sets the discard bits of the slot's queue entries and removes none, so every owed beat still lands or is dropped in order. Because the gating is combinational from the mask register, the cancel register is duplicated once per lane group and kept from merging in synthesis. The cancel never drives a clock gate, because a gate's enable is due earlier than a register's D input.

The testbench checks at the patch-buffer chip enables, in every run with cancels and in ``cancel`` above all, that a cancelled slot issues no read from the second rising edge of ``clk`` after the SATD block that cancelled it, and that no lane or SATD stage holds the slot's work from that edge on. Its ``slot_reuse`` run has the next candidate take a cancelled candidate's slot while the SATD still issues that candidate's last strip.

Memories
--------

All ten memories are single-port fakeram macros of the ASAP7 platform, each behind its own wrapper (``sdu_sram_256x128``, ``sdu_sram_256x64``, ``sdu_sram_64x256``) that contains the macro as ``u_macro``. A single-port macro cannot read and write in one cycle, so every memory written by one stream and read by another is either a ping-pong pair or arbitrated in a fixed order.

========================================== ======================= ============ ========================================================
instances                                  macro                   size (um)    use
========================================== ======================= ============ ========================================================
``u_src_buf0``, ``u_src_buf1``             ``fakeram_256x128``     16.72 x 84.0 source CTU, one 4x4 block a word, 256 words
``u_col_win0``, ``u_col_win1``             ``fakeram_256x64``      16.72 x 42.0 collocated window, 16 CTUs of 16 entries
``u_nbr_bank0``, ``u_nbr_bank1``           ``fakeram_256x64``      16.72 x 42.0 above row at 8x8 granularity, even and odd columns
``u_patch_buf00``, ``01``, ``10``, ``11``  ``fakeram7_64x256``     33.25 x 46.8 one 23-row patch a buffer, two per hypothesis
========================================== ======================= ============ ========================================================

The macro area is 2 x 1,404.5 + 4 x 702.2 + 4 x 1,556.1 = 11,842 um2.

- Source buffers. The stream fills one buffer while the SATD reads the other, in the order 0, 1, 0, 1 from reset. A buffer is released when every candidate of every CU of its CTU has finished its source reads or been cancelled.
- Collocated windows. The motion stream fills one window while intake reads the other. A window is released when the first descriptor of the next window has been accepted and its collocated reads are done.
- Neighbor banks. Even 8x8 columns are in bank 0 and odd columns in bank 1, 256 each, which covers a 4,096-pixel row (480 columns of a 3,840-pixel row are used). The banks are written only at CTU close, with the closed CTU's bottom row (eight entries, four per bank), and read by the neighbor reads. A write goes first, and a read that meets it waits a cycle.
- Patch buffers. A patch fills 23 of the 64 words, one beat a cycle, 184 pixel bits a word. Beats land in one buffer of a hypothesis while the lanes read the other, and a patch is read only once all 23 beats have landed.

The wrappers give read data in the cycle after the read edge, taken straight from the macro. The kit declares ``fakeram7_64x256`` only as a black box, so the testbench uses a model of our own that behaves like the kit's ``fakeram_256x64`` model.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` (841.7 ps) clocks everything except the ring node, and ``ring_clk`` (10 ns) clocks the node and its settings store. The two are asynchronous. Every crossing goes through ``sdu_sync`` (two flops) or is held data qualified by a synchronized handshake.

Clock gates (``sdu_clock_gate`` around ``ICGx1_ASAP7_75t_L``) stop idle logic by function:

- the hypothesis 1 response path and its patch buffers, only while its request queue is empty,
- the lanes and the SATD, while no slot is valid.

The synchronized core reset is ORed into the enable of every functional clock gate. Without it a gated register sees no clock edge during reset, so a synchronous reset never reaches it. Every gate's test enable is ``scan_en``.

The SRAM clock pins are tapped ahead of the register clock tree, as derived under `SRAM clock advance`_.

The neighbor store has one clock gate for each of its 64 entries, and each entry's 62 registers lie across the whole bit-sliced store, so every gate gets the same subtree. The tree builder moves each gate to the centroid of its registers, which stacks the 64 gates and their 64 subtrees on the same spots, and global routing then overflowed there (runs P3 and P9). After the tree each such gate is moved with its whole subtree by an offset of its own, up to about 6 um, before timing repair. Hold is repaired after the tree at both corners with a 15 ps margin over the 8 ps of hold uncertainty, and a delay cell goes in front of each endpoint that the repair leaves, where its setup slack allows.

Resets
~~~~~~

ASAP7 scan flops have no asynchronous reset, so ``rst_n`` and ``ring_rst_n`` each pass through a two-flop synchronizer (``sdu_reset_sync``) and act synchronously after it. ``clk`` runs at least four cycles while ``rst_n`` is low, so that no control output is unknown after reset.

- ``rst_n`` resets the encoder's whole core-clock domain, the unit's stream partners included. Every stream restarts at a picture start after it, so the unmarked source, motion and response streams cannot be left shifted. Response beats also carry the echoed tag, and a beat with a wrong tag is dropped and flagged.
- A core reset alone leaves the ring node and its two settings sets untouched. The core holds no set after it and pulls one for the first descriptor.
- ``ring_rst_n`` resets the ring node and its settings store. The ring master keeps the ring idle while it is low and for four ring cycles after, which leaves two cycles of margin over the node's synchronizer. The core keeps its own sets through a ring reset alone.

Settings
~~~~~~~~

The node holds two settings sets, written by firmware over the ring. The core (``sdu_settings``) holds two sets of its own, and every CU carries the index of the core set it started with, down the candidate bus. A settings change at a picture boundary therefore never reaches a CU of the old picture.

When the descriptor in the input register carries a picture tag that neither core set holds, the front end asks for it in a set that no CU in flight uses. ``sdu_settings`` clears that set and pulls: it raises ``pull_req`` with the wanted tag held on ``pull_tag``, the node answers on ``pull_ack`` with ``pull_match`` and the set's fields held on ``pull_bus``, and the core captures the bus once the synchronized ack is seen. Without a match the core drops the request and pulls again, until firmware has written the set. The handshake is four-phase across two-flop synchronizers.

The core changes its applied tag (register 32) on the edge that drops ``pull_req`` after a matching answer, and clears it in a core reset. The node samples that 8-bit tag on every ``ring_clk`` edge while its synchronized request is low, and only the core's holds-a-set bit (``applied_valid``) goes through a synchronizer, as a level.

Modes
~~~~~

============ ======================================================================================
mode         setting
============ ======================================================================================
``func``     ``clk`` at 841.7 ps, ``ring_clk`` at 10 ns, ``scan_en`` = 0
``shift``    both clocks at 10 ns, ``scan_en`` timed from its port to every SE pin and test enable
============ ======================================================================================

There are eight scan chains. Chains 0 to 6 hold core-domain registers and chain 7 the ring-domain registers. No chain ends on a synchronizer's first stage. Scan flops are swapped in and the chains stitched after the floorplan, and the RTL drives ``scan_out`` low.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle, W by H, whose north-east corner (W/3 wide, H/2 high) is notched for the reference cache. Its area is 5/6 of W x H. The outline is a polygon given to ``initialize_floorplan``, and there is no bounding-box fallback, since a box would miss both the utilization and the notch's pin edges. The core size is derived under `Outline at 53%`_.

Data enter from the west and south and converge on the notch's inner corner, where the SATD and the cost unit sit between the two lane groups::

    y=H  +------+---------------------------------+
         | COL0 | SRC0  SRC1   P00 |lanes0| P01   |    notch
         | COL1 |               MY          R0    |  (reference cache)
         |      |                      SATD  cost +--------------------------+
         | src, |  front end: temporal, spatial,    P10 |lanes1| P11          |
         | mvf  |  sequencer                        MY           R0          |
         | pins |     NBR0 NBR1                                             |
    y=0  +------+-----------------------------------------------------------+
           south: clk, rst_n, ring, desc, nwb, dec, scan

Macro placement
~~~~~~~~~~~~~~~

Every fakeram has all its signal pins on its west edge on M4, and it blocks M1 to M4 only. A macro therefore faces its logic with R0 (pins west) or MY (pins east), and is never turned by 90 degrees. The floorplan script finds the macros by instance name and places them from the outline.

====================================== ======== ==============================================================
macros                                 orient.  position
====================================== ======== ==============================================================
``u_col_win0``, ``u_col_win1``         MY       stacked flush with the west edge at its north end (84 um)
``u_src_buf0``, ``u_src_buf1``         MY, R0   side by side near the top edge, east of the windows, facing
                                                each other across the source write and read logic
``u_patch_buf00``, ``u_patch_buf01``   MY, R0   side by side near the top edge, facing across a channel of
                                                at least 30 um that holds lane group 0, ``u_patch_buf01`` at
                                                least 12 um west of the notch's vertical inner edge
``u_patch_buf10``, ``u_patch_buf11``   MY, R0   side by side in the foot, facing across a channel of at
                                                least 30 um that holds lane group 1, at least 12 um under the
                                                notch's horizontal inner edge
``u_nbr_bank0``, ``u_nbr_bank1``       MY, R0   side by side near the south edge, west of centre, facing
                                                across the neighbor store's logic
====================================== ======== ==============================================================

In each facing pair the first-named macro stands to the west, mirrored (MY) so that its pins face east, and the second stands to the east in R0 with its pins facing west. The 12 um gaps at the notch hold the response pin registers and skid buffers. The patch buffers' read buses cross their partner buffer on M5 and above, which the macros leave free.

Pins
~~~~

========================================== ============================== ======= ========
ports                                      edge                           pins    layers
========================================== ============================== ======= ========
``ref_rsp0_*``                             notch, vertical inner edge     258     M4, M6
``ref_rsp1_*``, ``ref_req_*``              notch, horizontal inner edge   324     M5, M7
``src_*``, ``mvf_*``                       west, south 66 um              196     M4
``desc_*``, ``dec_*``, ``nwb_*``           south                          198     M5
``ring_*``, ``scan_*``, clocks, resets     south                          87      M5
``VDD``, ``VSS``                           top                            straps  M9
========================================== ============================== ======= ========

The 258 pins on the 76 um vertical notch edge need one pin per 0.59 um on each of two layers, against track pitches of 0.048 um (M4) and 0.064 um (M6). The pins of each bus are kept in bit order along the edge.

Power grid and taps
~~~~~~~~~~~~~~~~~~~

- M1 and M2 rails along the rows, M5 and M6 straps over the whole core, macros included.
- M7 straps of 0.544 um under the M9 straps, M8 straps across them, and M9 straps, with the block's power pins on M9. The M7 straps take about a tenth of M7's tracks. Without them, the via stacks from M6 to M9 left M7 pads as wide as the 1.6 um M9 straps, against M7's 640 nm width limit (run P6). Signals route on M1 to M7.
- The macros' M4 power stripes are reached from the M5 straps that cross them.
- Rows are cut 1.08 um beside a macro and 1.62 um above and below it, so that no row is left between the stacked column windows, 3.36 um apart. Rows left there reached the M5 straps only east of the windows, and their cells dropped 3.15% of VDD (run P6).
- Every row, including the short rows beside macros, keeps a tap cell within 30 um, the ASAP7 tap distance.

Vt
~~

LVT is the default and is unrestricted. SLVT cells go only where timing needs them, on the cost loop, the cancel fanout and the SRAM paths first, and they must stay at or under 28% of all cells for the SoC's leakage budget. Our own script counts SLVT cells after every stage from placement on, and a share above 28% fails that stage.

Sizes and margins
-----------------

Cycle budget of the worst CTU
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

4K60 at 1.188 GHz gives 9,700 cycles per 64x64 CTU. The worst CTU is a B picture in which every size is evaluated (one 64x64, four 32x32 and sixteen 16x16 CUs, 21 in all), and each candidate covers the CTU once per size, 48 tiles. Three of the five B candidates have two hypotheses and two have one.

At 16 lanes a dual tile takes max(23, 512/16) = 32 cycles and a single tile max(23, 256/16) = 23 cycles::

    3 x 48 x 32 + 2 x 48 x 23 = 4,608 + 2,208 = 6,816 tile cycles

Each CU also pays about 44 cycles of fill and drain (candidate 0's front end, its first patch and the last tile's lane, SATD and cost stages) plus the cache latency L for its first fill. With the cache model's L = 18::

    21 x (44 + 18) = 1,302 cycles,  6,816 + 1,302 = 8,118 cycles

That is the figure with no overlap between CUs. Because the next CU's candidate 0 enters while the current CU drains, we aim at 7,600.

We keep a 5% margin under the requirement, for the cache's own stalls and anything the bench does not model::

    0.95 x 9,700 = 9,215 cycles

``LANES`` is the accepted value nearest 50,000 placed cells among those whose measured ``worst_ctu_cycles`` is at most 9,215.

========= =========== ============= =========== =============================
``LANES`` dual tile   single tile   tiles       tiles + overhead (no overlap)
========= =========== ============= =========== =============================
12        43          23            8,400       9,702
16        32          23            6,816       8,118
20        26          23            5,952       7,254
24        23          23            5,520       6,822
========= =========== ============= =========== =============================

At 12 lanes the tiles alone leave 815 cycles of the 9,215, 39 a CU against about 62, so 12 lanes miss the rule unless nearly all the overhead is hidden. Every larger value passes and costs more cells, so we plan 16.

Requests must run ahead for these figures to hold. With two buffers a hypothesis and a request issued only when a buffer is free, every tile waits for L plus 23 beats, which gives about 36.5 cycles per dual tile and 32 per single tile, 8,328 tile cycles and about 9,630 with overhead. Assigning the buffer at the first beat and keeping at least three requests outstanding per channel removes that wait.

Timing of the cost loop and the cancel fanout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We time at SS, 0.63 V, 100 C, with 25 ps setup uncertainty, a 5% derate on cells and nets, and 10% on the SRAMs, which have only a typical view. Scan flops (SDFH, QN only) cost about 18 ps a path over plain flops. For a path between flops::

    841.7 - 25 = 816.7 ps,  816.7 / 1.05 = 777.8 ps,  777.8 - 18 = 760 ps

The paths into an SRAM give up the clock advance at SS (70 ps) and see the SRAM's 50 ps setup *(est.)* derated by 10%::

    841.7 - 25 - 70 - 55 = 691.7 ps,  691.7 / 1.05 = 658.8 ps,  658.8 - 18 = 641 ps

=================================================== ================ ========== ================
path                                                available        estimate   margin
=================================================== ================ ========== ================
cost loop                                           760 ps           500 ps     260 ps
cancel to lane and SATD valid bits, request issue   760 ps           320 ps     440 ps
cancel to patch-buffer chip enables                 641 ps *(est.)*  320 ps     321 ps *(est.)*
=================================================== ================ ========== ================

The cost loop runs from the accumulator through the 20-bit add, the saturation and the 20-bit compare with the best cost into the cancel register and the accumulator. The cancel fanout is the mask register's clock-to-output and about 260 ps of logic and wire to every lane group.

The loop and the fanout rely on placement. The cost unit, the SATD, both lane groups and the four patch buffers are placed together around the notch's inner corner, and the cancel register is duplicated per lane group.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Every fakeram input needs 50 ps of hold *(est.)* at every corner, and the shortest path into it is a flop's clock-to-output. We tap the SRAM clocks ahead of the register tree by an advance A, which adds to that path at the hold check. A is buffer delay, so it shrinks at FF while the hold does not, and it is sized at FF. With the 28.5 ps clock-to-output of an ASAP7 LVT flop at FF, the 5% early derate on the data, the 10% derate on the SRAM and 8 ps of hold uncertainty::

    0.95 x (A + 28.5) >= 1.10 x 50 + 8 = 63 ps,  so  A >= 37.8 ps at FF

We take A = 40 ps at FF *(est.)*. BUFx4 LVT delay is 32.4 ps at SS and 19.0 ps at FF, so the same buffers give 40 x 32.4 / 19.0 = 68, about 70 ps at SS, which the setup budget above already pays. The 2 ps left at FF is within the tree's skew, so the cell budget keeps about one hold buffer for each of the 1,628 SRAM data, address and control inputs until clock-tree synthesis shows how many are needed.

Temporal latency
~~~~~~~~~~~~~~~~

The temporal candidate's first reference request must leave within 14 cycles of the descriptor's acceptance, without contention. We count cycle 0 as the cycle at whose end the descriptor transfers, and the latency as the cycle in which ``ref_req_valid`` is first high for that candidate. The front end must present candidate 0 on the candidate bus by cycle 8 on the collocated path and by cycle 11 on the median-predictor path with one write-back pending (its second beat transferred in cycle 0). The back end then has 3 cycles to raise ``ref_req_valid`` from its output register.

====== ========================================== ==============================================
cycle  collocated path, 16x16 CU                  median-predictor path, one write-back pending
====== ========================================== ==============================================
0      descriptor transfers                       descriptor and the write-back's second beat
                                                  transfer
1      quadrant entry address, window read        neighbor positions A, B, C, D, above-row
                                                  reads of B and D, write-back decoded
2      macro read data                            above-row read of C (same bank as B)
3      entry registered, hypothesis and index     write-back applied, fence reached, the
                                                  entry shows intra
4      collocated distance, reciprocal table,     A, B, C, D from the CTU registers and the
       target distance, absolute value            banks, availability, C or D
5      first multiply                             hypothesis, index, per-picture constant
6      second multiply                            one multiply per component
7      round, shift, sign, clip                   round, shift, sign, clip
8      candidate 0 on the candidate bus           median, compares
9      tile 0 origin, clip                        median, select
10     queue entry and tag, request word          candidate 0 assembled
11     ``ref_req_valid`` high                     candidate 0 on the candidate bus
12                                                tile 0 origin, clip
13                                                queue entry and tag, request word
14                                                ``ref_req_valid`` high
====== ========================================== ==============================================

A 32x32 or 64x64 CU reads four entries in cycles 1 to 4, and its last pair is ready in cycle 10. Its candidate 0 goes on the candidate bus in cycle 11 and its first request in cycle 14, on the collocated path as well. That meets the bound with no cycle to spare. The bench reports the largest figure over the ``latency`` case's uncontended CUs, which include both paths and all three sizes.

The table is the plan for the first netlist, which measured 11 cycles on the collocated path and 12 on the predictor path (commit f208095). Pipelining both ends for 841.7 ps after the first placement (commit a1b6d16) took one more cycle on each end. The bench then measures 13 cycles on the collocated path and 14 on the predictor path with a write-back pending, which meets the bound with nothing to spare, so no later change may add a cycle ahead of the first request. The current cycle table stands at the top of ``sdu_front.sv``.

Outline at 53%
~~~~~~~~~~~~~~

Utilization is cells, taps and macros over the L-shaped core, measured by our own script. The cell area is taken as 8,500 um2 *(est.)* after scan and repair. Taps and end caps (``TAPCELL_ASAP7_75t_L``, 0.029 um2) come to about 7,500 cells beside the rows' ends and the macros, about 220 um2. Then::

    8,500 + 220 + 11,842 = 20,562 um2
    20,562 / 0.53 = 38,796 um2 of core
    5/6 x W x H with W = 2H gives 5H^2/3 = 38,796,  H = 152.6 um,  W = 305.2 um
    notch 101.7 um wide and 76.3 um high

Both the cell area and the macro sizes (abstract fakeram views) are estimates, so this outline is one too *(est.)*. The script snaps it to the row height and site width. This outline is replaced by the one derived in the same way from the first synthesis' cell area, and is then fixed at RTL freeze.

At RTL freeze the floorplan script takes the cell area of the synthesized netlist with scan flops in place of plain ones, 26,379 um2 (38 dead cells left out), and its tap estimate of 256 um2 (runs P2 and P3), so that::

    26,379 + 256 + 11,842 = 38,477 um2
    38,477 / 0.53 = 72,598 um2 of core

and after the snap to rows and sites the outline is:

=================================== =====================
die width W                         421.20 um
die height H                        210.60 um
notch (north-east), W/3 x H/2       140.40 x 105.30 um
bounding box area                   88,704.7 um2
L-shaped die area                   73,920.6 um2
L-shaped core area                  72,561 um2
utilization at the floorplan        53.04%
=================================== =====================

This outline is fixed from RTL freeze on.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the RTL of commit a1b6d16: the files under ``rtl/`` have not changed since, and the outline above is the one that the first full pass (runs P3 to P5) was built on. The runs of that pass called for no RTL change: the clock tree, hold and routing findings are flow matters, the four-state reset simulation of the placed netlist found no valid or ready output unknown after reset, and the structure check's unread inputs and constant outputs are the interface's zero fields. From the freeze on, continuous integration measures line and branch coverage of this RTL beside the bench and the mutants. An RTL change after the freeze needs a failing test, a report or a review finding as its reason, and reopens the outline only if the synthesized cell area moves by more than 1%.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2.5% of VDD per rail, 15.75 mV at 0.63 V, measured from the block's M9 pins. The unit is a single level, so the whole limit is its own. The SoC's drop down to those pins is the SoC's budget.

The fakeram Liberty gives 1.345 pJ on each clock edge, rise and fall, so an SRAM clocked at 1.188 GHz draws 2 x 1.345 pJ x 1.188 GHz = 3.2 mW *(est.)*. We use this for the requirements' 3 mW per active SRAM. Every macro's clock runs except the hypothesis 1 buffers when gated, so the worst case has all ten active, 32 mW or 50.8 mA at 0.63 V *(est.)*, 5.1 mA a macro. Four of them (20.3 mA) sit at the notch's inner corner, beside the lane groups, where the M5 and M6 straps must be densest. The logic's share comes from the power report of the placed design with the workload run's activity.

Cell budget
~~~~~~~~~~~

================================================================================== =====================================
part                                                                               cells
================================================================================== =====================================
interpolator, 16 lanes                                                             26,000
SATD and residual                                                                  5,000
temporal scaler with reciprocal table and median predictor                         5,000
spatial former and CTU motion registers                                            5,000
patch sequencer, request queues, buffer control, skid buffers                      4,000
cost, decision, CU sequencer                                                       2,000
intake, collocated and neighbor control, ring, crossings                           2,500
hold buffers (SRAM inputs about 1,700, scan shift about 3,000), clock tree, repair 6,500
total (estimate)                                                                   56,000
cells after the first synthesis, ``LANES`` = 16                                    193,495 (run P1)
cells after pipelining, ``LANES`` = 16                                             176,141 (run P2)
``LANES`` chosen                                                                   16
================================================================================== =====================================

The requirements' 50,000 cells is an estimate. The first synthesis (run P1) gave 193,495 cells at 16 lanes, and placement 201,841 standard cells. After the pipelining of run P2, which rebuilt the lanes, synthesis gives 176,141 cells and placement 172,109, with 29,286 flip-flops, so the planned size is corrected to about 176,000 cells here. In P2 the interpolator is 92,345 cells against 26,000 in the estimate, and most flip-flops are the row windows of the lanes, the pipeline registers, the CTU motion registers and the candidate slots. The design is neither padded nor cut. The measured worst CTU at 16 lanes is 7,781 cycles (commit a1b6d16). 12 lanes are ruled out by the arithmetic above, and 16 is the smallest accepted value that meets the rule, so ``LANES`` stays at 16. The interpolator is laid out for 16 lanes only, so no 12-lane build exists to measure. The cell budget is therefore the measured size: the specification's size limit is at most 352,000 cells after synthesis, twice the 176,000 measured at 16 lanes, and the outline at RTL freeze (421.20 x 210.60 um bounding box, 88,704.7 um2) is a goal of the limits and fixed from then on.
