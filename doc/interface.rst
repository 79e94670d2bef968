teesta-sdu interface
====================

teesta-sdu takes coding-unit (CU) descriptors for F and B pictures, costs the five skip/direct candidates of each CU on luma, and returns the cheapest as a decision. This note gives what is seen at the ports and registers, with the results, fully enough to verify the unit from. Sizes and budgets are derived in the plan.

All numbers in tables are decimal unless written in Verilog notation. Bit 0 is the least significant bit. Vectors are quarter-pel, two's complement. A field marked zero is written as 0 by the sender and ignored by the receiver.

Clocks and resets
-----------------

============== ==== ========================================================================
port           dir  description
============== ==== ========================================================================
``clk``        in   core clock, 841.7 ps (1.188 GHz); clocks every port but the ring
``rst_n``      in   core reset, active low, asynchronous to ``clk`` at the pin
``ring_clk``   in   ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n`` in   ring reset, active low, asynchronous to ``ring_clk`` at the pin
============== ==== ========================================================================

Each reset is synchronized by two flip-flops in its own domain and acts synchronously after that. ``clk`` must run for at least four cycles while ``rst_n`` is low, and ``ring_clk`` for at least four cycles while ``ring_rst_n`` is low. After that no valid or ready output of the domain is unknown, and ``ring_out_data`` is zero after the ring reset. Other data outputs are defined only while their valid is high.

``rst_n`` is the reset of the encoder's whole core-clock domain, so the unit's stream partners (descriptor and write-back source, source and motion streams, reference cache, decision sink) are reset with it.

- Every ready and valid output of the core domain is low from the third rising edge of ``clk`` after ``rst_n`` is sampled low, and stays low while the synchronized reset is active, including the two cycles of synchronizer latency after ``rst_n`` rises. No port accepts a transfer in that time.
- Partners hold their valid outputs low while ``rst_n`` is low.
- After the reset, every stream restarts at the start of a picture: the first descriptor is a CU of the CTU at (0, 0) with ``ctu_first`` and ``win_first`` set, the source stream starts with that CTU, the motion stream with window 0, and the write-back count starts at 0. The reference cache holds no outstanding request.
- A core reset alone keeps the ring node and both settings sets of the ring domain. The core pulls the settings again for the first descriptor.

``ring_rst_n`` resets the whole register ring, the node and its settings store included.

- The ring master keeps ``ring_in_valid`` low while ``ring_rst_n`` is low and for four ``ring_clk`` cycles after it rises.
- Both settings sets of the node become invalid. The core keeps the sets it holds, so CUs in flight and later CUs of pictures it already holds go on unchanged.
- A settings pull in progress is answered after the ring leaves reset, with no valid set until firmware writes one.
- The node's synchronized reset ends with the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises. A ring word present at that edge or earlier is lost, neither applied nor sent on, and ``ring_out_valid`` is low. Words from the third edge on are handled, so the master's four idle cycles leave a margin of two.

Ports
-----

All streams use valid/ready. A transfer happens on a rising edge of ``clk`` at which both valid and ready are high. A sender holds valid and data stable until the transfer. Every input is registered at the pin and every output comes from a register. The ready of each port is a register output, so a port accepts at most one word a cycle and may drop ready for a cycle after a transfer.

======================= ===== ======= ======== ===============================================
port                    dir   width   edge     use
======================= ===== ======= ======== ===============================================
``desc_valid``          in    1       south    CU descriptor
``desc_ready``          out   1       south
``desc_data``           in    64      south
``dec_valid``           out   1       south    decision
``dec_ready``           in    1       south
``dec_data``            out   64      south
``nwb_valid``           in    1       south    neighbor write-back
``nwb_ready``           out   1       south
``nwb_data``            in    64      south
``src_valid``           in    1       west     source pixels
``src_ready``           out   1       west
``src_data``            in    128     west
``mvf_valid``           in    1       west     collocated motion field
``mvf_ready``           out   1       west
``mvf_data``            in    64      west
``ref_req_valid``       out   1       notch    reference request
``ref_req_ready``       in    1       notch
``ref_req_data``        out   64      notch
``ref_rsp0_valid``      in    1       notch    reference response, hypothesis 0
``ref_rsp0_ready``      out   1       notch
``ref_rsp0_data``       in    256     notch
``ref_rsp1_valid``      in    1       notch    reference response, hypothesis 1
``ref_rsp1_ready``      out   1       notch
``ref_rsp1_data``       in    256     notch
``ring_in_valid``       in    1       south    register ring, on ``ring_clk``, no ready
``ring_in_data``        in    32      south
``ring_out_valid``      out   1       south
``ring_out_data``       out   32      south
``scan_en``             in    1       south    scan shift enable, 0 in functional mode
``scan_in``             in    8       south    scan chain inputs
``scan_out``            out   8       south    scan chain outputs
======================= ===== ======= ======== ===============================================

Scan chains 0 to 6 hold core-domain registers and chain 7 the ring-domain registers. The RTL declares the scan ports and drives ``scan_out`` low; the chains are stitched after synthesis.

Motion entry
------------

The collocated window, the neighbor store and the write-back use one 64-bit motion entry for an 8x8 or 16x16 block.

======= ========= ============================================================
bits    name      meaning
======= ========= ============================================================
13:0    mv0x      hypothesis 0 vector, x, 14-bit signed
27:14   mv0y      hypothesis 0 vector, y
41:28   mv1x      hypothesis 1 vector, x
55:42   mv1y      hypothesis 1 vector, y
57:56   dir       0 intra or unavailable, 1 hypothesis 0 only, 2 hypothesis 1 only, 3 both
59:58   ref0      reference index of hypothesis 0
61:60   ref1      reference index of hypothesis 1
63:62   zero
======= ========= ============================================================

In a B picture hypothesis 0 is the forward reference list and hypothesis 1 the backward list, and ``ref0`` and ``ref1`` are 0, since each list has one reference. In an F picture both hypotheses refer to the forward list, each with its own index.

CU descriptor
-------------

======= ============ ===========================================================
bits    name         meaning
======= ============ ===========================================================
11:0    x            CU left edge in luma pixels, a multiple of the CU size
23:12   y            CU top edge in luma pixels, a multiple of the CU size
25:24   size         0: 16x16, 1: 32x32, 2: 64x64 (3 is not used)
26      ctu_first    first CU of a new CTU
27      win_first    first CU of a new collocated window
28      et_off       early termination off: every candidate is costed to its end
36:29   pic_tag      picture tag, selects the settings
44:37   fence        write-back count that neighbor reads of this CU wait for
52:45   cu_id        echoed in the decision
63:53   zero
======= ============ ===========================================================

Descriptors arrive in coding order. CTUs are in raster order within a picture, and the CUs of one CTU share its CTU coordinates (x/64, y/64). Every CTU of a picture has at least one CU. A CU may extend past the picture's right or bottom edge, and is then costed over its whole area. ``ctu_first`` is set on the first CU of every CTU, ``win_first`` on the first CU of every collocated window (every 16th CTU of a picture in raster order, counting from CTU 0, and the first CTU of every picture).

The fence of every CU of a CTU counts the ``ctu_close`` write-back of the previous CTU, so that no CU reads the previous CTU's motion registers as its own.

A descriptor waits in the unit's input register, with ``desc_ready`` low, until the core holds the settings of its ``pic_tag`` (see Settings pull), the source of its CTU has been received in full, and the collocated window that it names has been received in full.

Fence. The unit counts applied write-backs modulo 256 from reset. Neighbor reads for a CU wait until that count has reached ``fence``, that is, until (count − fence) mod 256 is below 128. The descriptor is accepted without waiting for the fence, and so are later descriptors. The encoder sends a descriptor only when its fence is at most 128 ahead of the count, and sends at most 127 write-backs beyond a CU's fence before that CU's decision.

Source stream
-------------

Each word of ``src_data`` is one 4x4 block of 8-bit luma, pixel (i, j) of the block (column i, row j) in bits 8(4j+i)+7 to 8(4j+i). A CTU is 256 words, block (bx, by) of the 16x16 blocks grid at word 16·by + bx. CTUs follow in descriptor order, one for each ``ctu_first``. The unit holds two CTUs (ping-pong). It accepts the words of CTU n+2 only after every candidate of every CU of CTU n has finished its source reads.

Collocated motion stream
------------------------

Each word of ``mvf_data`` is a motion entry of the collocated picture for one 16x16 block, as seen from the current picture. A window is 256 entries: 16 CTUs, each 16 entries in raster order of its 16x16 blocks, entry 16·c + 4·by + bx for CTU c of the window. A window that runs past the end of a picture is padded to 256 entries with any value. The unit holds two windows (ping-pong) and accepts window w+2 once the descriptors of window w+1 have begun (the first descriptor with ``win_first`` after window w's has been accepted and its collocated reads are done).

For each CU the unit reads, at intake, the entries at the top-left 16x16 block of each quadrant: one entry for a 16x16 CU (its own block), and for 32x32 and 64x64 CUs four entries, of the quadrants in raster order. ``dir`` = 0 marks an intra collocated block.

Neighbor write-back
-------------------

A write-back is two beats on ``nwb``: a header and a motion entry.

======= ============ ============================================================
bits    name         header meaning
======= ============ ============================================================
8:0     x8           left edge in 8x8 units (pixel x / 8)
17:9    y8           top edge in 8x8 units
20:18   w8           width in 8x8 units, minus 1
23:21   h8           height in 8x8 units, minus 1
24      ctu_close    last write-back of its CTU
63:25   zero
======= ============ ============================================================

The rectangle lies inside one CTU, the CTU of the most recent ``ctu_first`` descriptor presented on ``desc``, or the one before it. A CTU's write-backs all follow the ``ctu_close`` write-back of the CTU before it. Every 8x8 position of the rectangle takes the motion entry. A position takes the latest write-back to it, so the encoder may write tentative motion for a CU size under evaluation and overwrite it with the final motion.

For a prediction unit narrower or shorter than 8 pixels, the encoder writes each 8x8 position with the motion of the unit that covers the position's top-left pixel.

After the write-back with ``ctu_close``, the unit keeps the CTU's bottom row of 8x8 entries as the above row for the next CTU row, its right column as the left column of the next CTU, and the above-row entry at its top-right corner as the next CTU's top-left corner, and then reads every position of the new CTU as unavailable until written. The encoder sends ``ctu_close`` only after it has received the decisions of every CU of the CTU, and it sends the write-backs of a CTU in order.

A write-back is applied, and counts for the fence, once both beats have been accepted. Application takes at most three cycles after the second beat. A neighbor read that a fence allows always sees every write-back that the fence counts.

Neighbor positions
------------------

For a CU at (x, y) of size S the spatial and predictor candidates read these 8x8 positions, each in pixels:

====== ====================== ====================
name   position               use
====== ====================== ====================
F      (x − 1, y + S − 1)     spatial
G      (x + S − 1, y − 1)     spatial
C      (x + S, y − 1)         spatial, median
A      (x − 1, y)             spatial, median
B      (x, y − 1)             spatial, median
D      (x − 1, y − 1)         spatial, median (for C)
====== ====================== ====================

A position is unavailable, read as ``dir`` = 0, when it lies outside the picture, when it lies in the current CTU's rows and right of the current CTU, or when nothing has been written to it since the start of its CTU (for the above row, since its CTU closed in the previous CTU row).

Reference request
-----------------

======= ============ ============================================================
bits    name         meaning
======= ============ ============================================================
12:0    ox           patch origin x, 13-bit signed, in [−22, width − 1]
25:13   oy           patch origin y, 13-bit signed, in [−22, height − 1]
27:26   ref          reference index
28      list         0 forward list, 1 backward list
29      chan         response channel, 0 for ``ref_rsp0``, 1 for ``ref_rsp1``
37:30   tag          request tag, echoed in every beat of the response
63:38   zero
======= ============ ============================================================

A request asks for the 23x23 luma patch whose top-left pixel is (ox, oy). The cache pads the picture by edge replication, so the pixel at (x, y) is the picture's pixel at (clip(x, 0, width − 1), clip(y, 0, height − 1)). Tags count from 0 after reset, one sequence for each channel, modulo 256.

Reference responses
-------------------

The cache answers each request with 23 beats on the channel it names, rows 0 to 22 of the patch, in request order on that channel. A beat carries pixel i of the row in bits 8i+7 to 8i for i = 0 to 22, the request's tag in bits 191:184, and zero above.

The unit keeps a queue of outstanding requests for each channel. A beat whose tag is not that of the oldest request in the queue is dropped, the request is not advanced, and the error flag is set in the first decision header that appears on ``dec_data`` four or more rising edges of ``clk`` after the wrong beat's transfer edge, or in a later one when the beat arrived behind a patch's first beat that waits for a buffer. A request, once presented on ``ref_req``, is never withdrawn, and every beat of every request is accepted, even for a candidate that has been cancelled. When neither patch buffer of a channel's hypothesis is free, the unit may take the first two beats of the next patch and then hold the channel's ready low until a buffer is free. A response ready is also low while its channel has no request outstanding, from the second cycle after the last beat of the channel's last request until the next request for that channel is presented on ``ref_req``.

The two response channels are independent: a beat waiting for ready on one channel must never hold back the beats of the other, because a two-hypothesis tile needs both patches before either buffer is freed. The latency of the cache is its own. The testbench's cache model returns the first beat 18 cycles after the request's transfer, and the rest back to back, unless told to stall.

Decision
--------

A decision is a header beat followed by one or four vector beats. Decisions leave in descriptor order.

======= ============ ============================================================
bits    name         header meaning
======= ============ ============================================================
7:0     cu_id        the descriptor's ``cu_id``
10:8    index        winning candidate, 0 to 4
30:11   cost         winning cost, 20-bit unsigned
31      dual         the winner has two hypotheses
33:32   ref0         reference index of hypothesis 0
35:34   ref1         reference index of hypothesis 1, zero for one hypothesis
38:36   beats        vector beats that follow, 1 or 4
39      tag_error    a response beat was dropped (see Reference responses)
40      saturated    the cost is 2^20 − 1
48:41   pic_tag      the descriptor's ``pic_tag``
63:49   zero
======= ============ ============================================================

======= ============ ============================================================
bits    name         vector beat meaning
======= ============ ============================================================
15:0    mv0x         hypothesis 0 vector, 16-bit signed
31:16   mv0y
47:32   mv1x         hypothesis 1 vector, zero for one hypothesis
63:48   mv1y
======= ============ ============================================================

The temporal candidate of a 32x32 or 64x64 CU has four vector beats, one for each quadrant in raster order. Every other winner has one. A one-hypothesis winner has its vector in mv0 and its index in ref0, including the B picture's BWD candidate, whose list follows from its index.

Register ring
-------------

The ring carries 32-bit words on ``ring_clk``, with a valid bit and no ready. The node registers every word once and sends it on in the next ``ring_clk`` cycle, so a word spends exactly one cycle in the node.

======= ============ ============================================================
bits    name         meaning
======= ============ ============================================================
19:0    data         write data, or read data in a response
25:20   addr         register address
29:26   node         node number; this unit is node 5
30      write        1 write, 0 read
31      response     set by the node that answers a read
======= ============ ============================================================

A word with ``node`` = 5 and ``response`` = 0 is for this unit. A write updates the register and the word goes on unchanged, so that its return tells the master it was applied. A read goes on with ``response`` = 1 and the register in ``data``. Any other word goes on unchanged. Writes to unused addresses are ignored and reads of them return 0.

Settings registers
------------------

The node holds two settings sets, 0 and 1. Set s occupies addresses 16·s to 16·s + 7.

========= ========== ======= ==================================================
address   name       bits    meaning
========= ========== ======= ==================================================
+0        control    7:0     picture tag
                     8       picture type, 0 F, 1 B
                     9       set valid (read only; written as the write's value is ignored)
+1        lambda     19:0    lambda, unsigned integer
+2        width      11:0    picture width in luma pixels, a multiple of 8
+3        height     11:0    picture height in luma pixels, a multiple of 8
+4        dist01     7:0     distance to reference 0 (B: forward reference)
                     15:8    distance to reference 1 (B: backward reference)
+5        dist23     7:0     distance to reference 2
                     15:8    distance to reference 3
+6        col01      7:0     collocated picture's distance to its reference 0
                     15:8    ... to its reference 1
+7        col23      7:0     ... to its reference 2
                     15:8    ... to its reference 3
========= ========== ======= ==================================================

=========== ========== ======= ==================================================
address     name       bits    meaning
=========== ========== ======= ==================================================
32          applied    7:0     picture tag that the core last pulled
                       8       the core holds a set (read only)
=========== ========== ======= ==================================================

Register 32 follows the core: its tag is taken from the core whenever no pull is in progress, and bit 8 through a synchronizer. After a ring reset alone it reads the core's applied tag again from the fourth ``ring_clk`` edge after the node leaves reset. After a core reset alone it reads 0 with bit 8 clear until the core's first pull ends. A read within six ``ring_clk`` cycles after ``rst_n`` falls may return any value.

A write to any register of a set clears that set's valid bit, and a write to its control register sets it. Firmware writes the fields of a set and its control register last, into the set that does not hold the picture that the core is using. Distances are 1 to 255; a distance of 0 is read as 1.

Settings pull
-------------

The core holds two sets of its own. Every CU in flight keeps the index of the core set that it started with, so a settings change at a picture boundary never reaches a CU of the old picture. When the descriptor in the input register carries a ``pic_tag`` that neither core set holds, the core pulls it into a set that no CU in flight uses: it sends the wanted tag to the ring domain with a request, the node answers with the valid set of that tag, if there is one, and a match bit, and the core takes the set as held data. Without a match the core repeats the pull until one comes. ``desc_ready`` stays low while the input register is full, so the descriptor waits at the port. A picture's ``pic_tag`` differs from those of the two pictures before it, since the core uses a set that it holds without pulling it again.

The pull is a four-phase request and acknowledge across two-flop synchronizers, with the wanted tag and the answered set held stable while they are read. After a core reset alone the core holds no set and pulls for the first descriptor. After a ring reset alone the core keeps its sets.

Candidates
----------

Each CU has five candidates, costed in index order. The estimated bits of candidate k are min(k + 1, 4).

===== ============================= ================================
index B picture                     F picture
===== ============================= ================================
0     temporal, two hypotheses      temporal, one hypothesis
1     spatial BID, two hypotheses   spatial DUAL_1ST, two hypotheses
2     spatial BWD, one hypothesis   spatial DUAL_2ND, two hypotheses
3     spatial SYM, two hypotheses   spatial SINGLE_1ST, one hypothesis
4     spatial FWD, one hypothesis   spatial SINGLE_2ND, one hypothesis
===== ============================= ================================

Scaling. With inv(d) = 16384 / d (integer division, d from 1 to 255), a vector component v is scaled from distance ds to distance dd by one of three roundings, as the standard's reference decoder does for each use (``>>`` is an arithmetic shift)::

    scale(v, dd, ds)        = sign(v) * ((abs(v) * dd * inv(ds) + 8192) >> 14)
    scale_skip(v, dd, ds)   = (v * dd * inv(ds) + 8192) >> 14
    scale_biskip(v, dd, ds) = sign(v) * ((inv(ds) * (1 + abs(v) * dd) - 1) >> 14)

Each result, and each negated result, is clipped to [−32768, 32767], so −(−32768) gives 32767.

Temporal candidate. For each collocated entry read, with ``dir`` ≠ 0: take hypothesis 0's vector and index if ``dir`` has hypothesis 0, else hypothesis 1's, as (mv, r), with ds = col_dist[r].

- F picture: mv0 = scale_skip(mv, dist[0], ds), reference index 0.
- B picture: mv0 = scale_biskip(mv, dist[0], ds) and mv1 = −scale_biskip(mv, dist[1], ds), reference indices 0 and 0.

With ``dir`` = 0 (intra), the vectors come from the median predictor: for each hypothesis h used (h = 0 in F pictures, h = 0 and 1 in B pictures), take A, B and C (D where C reads ``dir`` = 0). A neighbor with hypothesis h gives scale(its vector, dd, ds); in a B picture dd = ds = dist[h], since each list has one reference, and in an F picture dd = dist[0] and ds = dist[its index]. A neighbor without hypothesis h gives (0, 0). The candidate's vector is the component-wise median of the three. A 16x16 CU has one collocated entry; a 32x32 or 64x64 CU has four, and each 16x16 tile uses the entry of its quadrant. The median predictor is the same for every quadrant.

Spatial candidates, each searching F, G, C, A, B, D in that order. "First with dir d" means the first available position whose ``dir`` equals d; vectors are the 14-bit ones sign-extended, and indices are the entry's.

- B, BID: first with dir 3 gives (mv0, ref0, mv1, ref1). Else mv0 from the first with dir 1 or 3 and mv1 from the first with dir 2 or 3, each (0, 0) with index 0 if none.
- B, BWD: first with dir 2 gives mv1; else the first with dir 3 gives its mv1; else (0, 0). It is fetched as hypothesis 0 on the backward list.
- B, SYM: first with dir 3 gives mv0; else the first with dir 1; else (0, 0). mv1 = −scale(mv0, dist[1], dist[0]), reference indices 0 and 0.
- B, FWD: first with dir 1 gives mv0; else the first with dir 3 gives its mv0; else (0, 0).
- F, DUAL_1ST: first with dir 3 gives (mv0, ref0, mv1, ref1); else (0, 0) with index 0 and (0, 0) with index 1.
- F, DUAL_2ND: second with dir 3; else the first; else as DUAL_1ST's default.
- F, SINGLE_1ST: first with dir 1 gives (mv0, ref0); else (0, 0) with index 0.
- F, SINGLE_2ND: second with dir 1; else the first; else (0, 0) with index 0.

Where no entry supplies an index, the index is 0.

Prediction
----------

A candidate is predicted tile by tile, in raster order of the 16x16 tiles of the CU. For a tile at (tx, ty) and a hypothesis vector (mvx, mvy), the request origin is (tx + (mvx >> 2) − 3, ty + (mvy >> 2) − 3), clipped to [−22, width − 1] and [−22, height − 1], with arithmetic shifts. The fractions are fx = mvx & 3 and fy = mvy & 3. A one-hypothesis candidate is fetched on channel 0 with its own list and index. A two-hypothesis candidate fetches hypothesis 0 on channel 0 and hypothesis 1 on channel 1; in a B picture these are the forward and backward lists, in an F picture both are the forward list.

Luma interpolation follows the eight-tap filters of the standard (IEEE 1857.4, luma sample interpolation), with taps at −3 to +4:

====== =====================================
frac   taps
====== =====================================
1      −1, 4, −10, 57, 19, −7, 3, −1
2      −1, 4, −11, 40, 40, −11, 4, −1
3      −1, 3, −7, 19, 57, −10, 4, −1
====== =====================================

- fx = fy = 0: the integer pixel.
- fy = 0: horizontal filter, (sum + 32) >> 6, clipped to [0, 255].
- fx = 0: vertical filter, (sum + 32) >> 6, clipped.
- otherwise: horizontal filter without rounding or shift, then the vertical filter on those values, (sum + 2048) >> 12, clipped.

A two-hypothesis prediction is (p0 + p1 + 1) >> 1 of the two filtered samples.

Cost and decision
-----------------

The SATD of a 4x4 block is half the sum of the absolute values of the Hadamard transform of the residual: with D = source − prediction and H the 4x4 Hadamard matrix of ±1 entries, satd = (sum of abs(H·D·Hᵀ)) >> 1. The blocks of a tile are taken in raster order.

For candidate k the accumulator starts at min(lambda · bits(k), 2^20 − 1). Each 4x4 block adds its SATD, with the sum saturated at 2^20 − 1. After each addition, when a best cost is held and the sum is at or above it, the candidate is cancelled. A candidate that finishes every block without being cancelled becomes the best if no best is held or its sum is below the best. Candidate 0 therefore always becomes the best, and ties go to the lower index. The decision gives the best candidate at the end of the CU.

Temporal latency. With no other CU in flight, the settings held, the cache ready and its request queue empty, the first request of candidate 0 is transferred at most 14 cycles after the descriptor, counted from the descriptor's transfer edge to the request's transfer edge. This holds on the collocated path and on the predictor path with one write-back pending (its second beat transferred in the descriptor's cycle). The collocated path does not wait for the fence. On the predictor path the bound counts from the later of the descriptor's transfer and the second beat of the write-back that reaches the fence.

Early termination. A cancel takes effect at the patch-buffer read enables, the request issue and the lane valid bits in the cycle after the comparison that raised it: from the second rising edge of ``clk`` after the SATD block that caused it was added, no patch-buffer read is issued for the cancelled candidate. Its outstanding responses are still received and discarded. With ``et_off`` set, no candidate of the CU is cancelled, and the decision is the same.

Ordering on shared resources
----------------------------

=========================================== ==========================================================
where requests meet                         outcome
=========================================== ==========================================================
write-back against a neighbor read          a read that its fence allows sees every write-back counted by the fence; a later write-back to the same position may or may not be seen (the order is free)
neighbor bank write (CTU close) and read    the read goes first; a read of a column that the close has not yet copied is served from the CTU's bottom-row registers, so every read sees the data as if the copy had gone first
source stream and SATD reads on one buffer  never meet: the stream writes the other buffer of the pair
motion stream and collocated reads          never meet: the stream writes the other window
response beats and buffer reads             a patch is read only once its 23 beats have landed; a buffer is refilled only after it has been read or discarded
settings pull and picture switch            a CU keeps its core set; a pull fills only a set that no CU in flight uses
tag echo                                    beats are matched to the oldest outstanding request of their channel
ring write and core pull on one set         the pull returns the set as held at the node's answer; a set is matched only when valid
core reset alone                            ring domain unchanged; core restarts at a picture start and pulls again
ring reset alone                            core keeps its sets; node's sets invalid until written
=========================================== ==========================================================
