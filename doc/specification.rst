Linnet-ISF specification
========================

1 Design
--------

Linnet-ISF follows the LE Audio isochronous streams, both connected (CIS) and broadcast (BIS), that the analyzer's 40-channel demodulator bank captures. Each captured PDU is matched to a tracked stream by its access address, placed in the stream's predicted schedule, checked for CRC, decrypted and authenticated with AES-CCM, and filed by payload number in a frame of its stream. Retransmitted copies are dropped. A frame leaves on the read-out stream when all its bursts are in, or when its flush point has passed.

The block is one flat module, ``linnet_isf``, on sky130hd with eight SRAM macros. The core runs at 75 MHz (``clk``) and the APB side at 25 MHz (``pclk``). It tracks ``N_STREAMS`` streams, 12 in this build. The plan gave 16 streams and about 37,000 placed cells, but the first synthesis at 16 streams came to 104,741 cells, so the block is built at the smallest accepted size and the planned size is corrected in section 2. Ports, registers and data formats are given in the Linnet-ISF interface, and this document gives the rules behind them.

Data flows from west to east through the units listed in the following table.

=========================  =====================================================================
Unit                       Function
=========================  =====================================================================
``isf_ingest``             Input register, time base, lookahead buffer, framing and CRC-24 per
                           channel, realignment of payload bytes, pool writes
``isf_header``             Header decision: address match, window and direction, payload number,
                           CIS flow state, slot claim, anchor correction, CRC error count
``isf_predictor``          Schedule of every stream in flops, visited round robin, with flush
                           requests
``isf_csa2``               Channel Selection Algorithm #2 for every new window
``isf_aligner``            Open frames, received and pending bits, free slot list, CCM job queue
``isf_pool``               Arbitration of the four payload banks and the descriptor memory
``isf_ccm``                AES-128 with one round per cycle, counter mode interleaved with
                           CBC-MAC, MIC check
``isf_readout``            Frame assembly on the 64-bit read-out stream, slot release
``isf_apb``, ``isf_regs``  APB3 slave, handshake to the core, registers, statistics, table
                           windows
=========================  =====================================================================

2 Floorplan
-----------

The outline is a rectangle of aspect ratio 1.5:1 at 48% starting utilization. The macro areas come from the macro LEF views, and the cell area is the synthesis estimate. The outline follows from them as the following table shows.

=================================  ==================  =======================================================================
Item                               Value               Derivation
=================================  ==================  =======================================================================
sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.50 um  LEF view, four instances (stream table, group table, keys, descriptors)
sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54 um  LEF view, four instances (payload banks)
Macro area                         1.90 mm2            4 x 0.191 + 4 x 0.285 mm2
Standard cell area                 0.85 mm2            94,595 cells after synthesis at 12 streams, scan flops
Core area                          5.73 mm2            (1.90 + 0.85) / 0.48
Core width x height                2.932 x 1.956 mm    width = sqrt(1.5 x 5.73 mm2)
=================================  ==================  =======================================================================

The macros stand in two rows of four. Each row is 480 + 683 + 683 + 480 = 2,326 um wide. A 60.3 um street with rows separates each outer macro from the west or east core edge, so that the pins on the macros' outer edges have drivers and routing beside them, and a 79.6 um routing channel separates each table macro from its payload bank, sized for the 130 nets that cross it. The remaining 327.5 um between the two payload banks is a street with rows. Vertically, two rows of at most 416.5 um leave 1,123 um. The north and south streets are 88.0 and 90.9 um high (about 33 rows each) and hold the port-0 registers of the macros beside them, and the middle street takes the remaining 943.7 um and holds the rest of the logic. The rows are moved by up to 3.5 um from equal outer streets so that the macros' port-1 edges stand 0.8 um inside a 6.9 um cell of the global router, which leaves the cells that hold the macro pins mostly outside the macros. While the global placer runs, everything outside the middle street is held by partial blockages of 25%, so that the cells it spreads for routability stay in the middle street. The placer takes a blockage's share off the free area before it applies its target density of 0.40, so these areas stay at about a tenth of their area (run r12). The macros block met1 to met4 over their whole area, so every route between an outer street and the middle street must pass a channel, an edge street or the payload bank street. With the plan's 337, 505 and 280 um streets the placer filled the outer streets with logic that works with the middle street (configuration register reads and part of the header decision), over 1,100 nets crossed the top macro row, and global routing could not converge (run r08). The top row is mirrored about the x axis and the bottom row is not, so that the read port (port 1) of every macro faces the middle street, where the data path runs. The rows hold the macros listed in the following table.

===========  ===================================================
Row          Macros from west to east
===========  ===================================================
Top (MX)     ``u_tbl_stream``, ``u_pay0``, ``u_pay1``, ``u_key``
Bottom (R0)  ``u_tbl_group``, ``u_pay2``, ``u_pay3``, ``u_desc``
===========  ===================================================

Channels between macros carry routing only and have no standard cell rows. The demodulator stream enters at the middle of the west edge and the read-out stream leaves at the middle of the east edge. APB, scan, ``clk`` and ``rst_n`` are on the north edge. Signals use met1 to met4, and met5 carries only the power straps.

3 Clocking and resets
---------------------

``clk`` (13.333 ns) and ``pclk`` (40 ns) are asynchronous in every mode. The only crossings are the APB request and acknowledge, each through a two-flop synchronizer (``isf_sync2``), the abort flag that carries the core reset to the APB side, and the two reset synchronizers (``isf_rst_sync``). Address, write data and read data cross as held values, stable while the request is high. Crossings are constrained by a maximum delay of one core period.

Each reset is asserted asynchronously and released through its own synchronizer. ``rst_n`` clears the core, and ``presetn`` clears only the APB side. The behaviour of each reset, the outcome of an access that a reset cuts off, and the minimum reset lengths of 250 ns are given in the Linnet-ISF interface, section 3.

In scan shift both clocks run at 40 ns, ``test_mode`` bypasses the reset synchronizers and opens every clock gate, and the flops form eight chains, seven on ``clk`` and one on ``pclk``.

The chains are stitched after global placement. Flops are ordered along a Hilbert curve over the die and cut into equal runs, so that each chain covers one compact region, and chains 0 to 6 differ in length by at most one flop (2,225 or 2,226 flops at 12 streams). Chain 7 holds the 88 ``pclk`` flops. A synchronizer shifts as one group, and no first stage ends a chain.

The ``clk`` pin sits at the middle of the north edge, above the street between ``u_pay0`` and ``u_pay1``. The clock tree is rooted in a ``clkbuf_16`` at the centre of the middle street, which the pin reaches down that street, so that both macro rows and the three streets are reached from the centre. The tree below the root is built of ``clkbuf_4`` to ``clkbuf_16`` only, because the smaller clock buffers left slews of several nanoseconds on the long branches. The SRAM clock pins are sinks of the same tree as the registers that capture their read data. The SRAM views' insertion delay is left out of the balancing, because with it the tree builder padded both trees with chains of delay buffers (3 ns before every register). Every clock gate is a ``sdlclkp_4``, since the smallest gate took 1.1 ns to drive its branch. Each gate is split into copies that drive at most 6 registers within 100 um (half perimeter), placed at the centre of their registers, and the copies are sinks of the tree with no tree of their own. The split is made at the start of the place stage, so that its repair sees each enable drive every copy of its gate (run r51). The tree builder does not balance a gated branch against the free ones, and a gate with a tree of its own below it clocked its registers 1.2 ns after the free ones, so hold repair put delay cells into setup-critical paths (run r09). The enable of a split gate reaches every copy, so the enables are repaired electrically after the split, like any other net. Bounding the copies to 120 um took the skew from 2.53 to 1.56 ns (run r11). ``pclk`` has its own root at the centre of the APB registers.

High-fanout signal nets (``scan_en`` with 15,667 loads, the core reset with 5,858) get a geometric buffer tree of at most 24 loads a buffer before placement repair.

4 Time base
-----------

Capture timestamps count ``clk`` cycles modulo 2^32. Every comparison of two times is a signed 32-bit difference, which is valid for differences below 2^31 cycles (28.6 s). Intervals that can be longer, such as a flush point at FT 255 of 4 s events, are therefore kept as event counts and compared with the 39-bit event counter, never as times.

The core keeps capture time ``now``. After a core reset ``now`` is invalid and no stream advances. The first beat 0 of any PDU loads ``now`` with its timestamp plus CTRL.min_latency and makes it valid. Afterwards ``now`` increments every cycle, and a beat 0 whose timestamp plus min_latency lies ahead of ``now`` raises it to that value. A long gap in capture time (an idle channel or a 4 s ISO interval) therefore costs no core cycles.

Each stream s has a watermark ``wm = now - max_latency[s]``. Every PDU with a timestamp before the watermark has presented its access-address word, because the demodulator delivers beat 0 within max_latency. The schedule of a stream may therefore drop a window once the watermark has passed the start of the following window.

5 Schedule following
--------------------

5.1 Stream state
~~~~~~~~~~~~~~~~

The predictor holds, for every stream, a current window and a next window. A window is one subevent of one event and has a start time, a subevent index, an event number (39 bits) and a channel. Of the following window, the one after the next, the predictor holds the subevent index and the channel, because its event number follows from the next window's and its start is formed when it becomes the next window. The predictor also holds a pending anchor correction. The loop parameters (Linnet-ISF interface, section 6.5) are kept in flops beside this state, because the stream's schedule needs sub_interval or event_gap, max_latency, ww, nse and ft at every visit.

When a stream is enabled, its current and next windows are both subevent 0 of event event_start at anchor, and its following window is subevent 1, or subevent 0 of the next event when nse is 1. The channel of the next window is requested first and that of the following window after it. The first advance then takes place without the watermark, so the stream starts with subevent 0 of event event_start as its current window and subevent 1 at anchor + sub_interval (or subevent 0 of the next event at anchor + event_gap) as its next window. Until that advance, a PDU of the first window is matched as the next window, since the current window has no channel. The enable clears the pending correction.

The predictor reads the window of the stream it visits one cycle ahead (section 12). The window banks take a load at the end of its cycle, so a stream enabled in the cycle before its visit would be visited with the window it held before. That visit leaves the stream alone, and its first advance comes at a later visit. The anchor and event_start of a stream are therefore read only by its own window bank and by the APB read-back.

5.2 Advance
~~~~~~~~~~~

The predictor visits stream (cycle mod ``N_STREAMS``). At a visit it advances the stream when

    wm - (next.start - ww) >= 0 (signed 32 bit),

that is when every PDU that could belong to the current window has been delivered, and when the channel of the following window is in place (section 5.3). The advance makes the next window current and adds the pending correction to its start. It makes the following window next, at that corrected start + step, where step is event_gap when the following window is subevent 0 and sub_interval otherwise. The pending correction is then cleared. The advance also decides the window after the new next window, subevent se + 1 of the same event, or subevent 0 of the next event once se has reached nse - 1, and its channel is requested. A new nse therefore takes effect for the window that the next advance decides, one window later than sub_interval, event_gap and ww. At most one advance per stream takes place per visit, and no stream advances while ``now`` is invalid, CTRL.enable is 0 or the stream is disabled.

This one-cycle loop (select, 32-bit add, compare, flush decision, write-back) sets the core's logic depth. Its budget is derived in section 12.

A stream whose windows lie behind the watermark, after ``now`` was raised by a gap in capture time or after a late enable, advances at the first visit after the channel of its following window is in place. With E streams enabled it therefore walks its windows at one per ceil((4E + 26) / ``N_STREAMS``) visits at the slowest, seven visits (84 cycles) at 12 streams and six (144 cycles) at 24 with every stream enabled. Its flush requests come with these advances (section 5.4), and no other stream can hold them back for longer.

5.3 Channel selection
~~~~~~~~~~~~~~~~~~~~~

Every new window gets its channel from Channel Selection Algorithm #2 (Bluetooth Core Specification, Vol 6, Part B, Section 4.5.8.3). The channel identifier is aa[31:16] XOR aa[15:0], the event counter is the window's event number modulo 2^16, and the channel map is the stream's group in the group table. Subevent 0 uses the event mapping. A later subevent k uses the subevent mapping from the remapping index and prnSubEvent_lu of subevent k-1, so ``isf_csa2`` keeps these two values per stream and receives each stream's requests in subevent order. The sum of the subevent mapping is taken modulo the channel count of the group at the request, also when the group was rewritten after subevent k-1 and the index of subevent k-1 lies above that count.

The channel of a window is requested when the window is decided, one advance before it is created, and the advance that creates it waits for the channel. A window is therefore created with its channel, and only the current window between an enable and the first advance has none. A stream has at most one request waiting or in ``isf_csa2`` at a time, apart from one whose answer it discards after a reload. The waiting streams are served round robin, independently of the visits, whenever ``isf_csa2`` can take a request. The unit refuses a request 4, 7 and 11 cycles after another, so that the group table reads of two requests do not meet, and under that rule k requests in a row are issued within 4k + 7 cycles. With E streams enabled, the channel of a window is in place at most 4E + 26 cycles after the advance that decides it, as the following table shows.

==============================  ==========  ==============================================
Step                            Cycles      Note
==============================  ==========  ==============================================
Request flag and pick           2           both registered
Requests of E streams           4E + 7      round robin, the stream's own last
Request register                1
``isf_csa2`` pipeline           15
Channel written                 1
Total                           4E + 26     74 at 12 streams, 122 at 24, all enabled
==============================  ==========  ==============================================

A request reads the stream's aa and group when it goes out, so a change of either applies to the windows whose channel is requested after the write.

The window after the next is created at the first visit after its stream becomes due, within ``N_STREAMS`` - 1 cycles, if the channel it needs is in place by then. The previous advance took place at most ``N_STREAMS`` - 1 cycles after its own due time, and a correction can shorten a step by ww, so this holds while step is at least 4E + 25 + ``N_STREAMS`` + ww. The earliest PDU of the created window is a central PDU ww before a start that a correction moved ww earlier, and it reaches the header decision with ``now`` at its timestamp + min_latency + 1 or later. The window is therefore in place before its first PDU can be decided while max_latency - min_latency + ww + ``N_STREAMS`` is at most step. Both limits are given in the Linnet-ISF interface, section 6.5, where step stands for sub_interval, or event_gap when nse is 1. A window whose channel is not known rejects every PDU as a window miss.

The predictor unit test refuses requests as ``isf_csa2`` does and checks the channel bound at 12 and 24 streams. A checker bound to the predictor fails the test when a request goes out while another stream, enabled, with its channel to request and none in ``isf_csa2``, has waited since the previous request and lies between the two requests' streams in round-robin order. Case jump checks the walk rate after two jumps of ``now``, and cases one_schedule and least_step run every stream on one schedule at the largest max_latency, with a step of 2,000 cycles and at the least step, and check that each window is in place with its channel before ``now`` reaches its start less ww (less 2 x ww for the window after the next).

5.4 Flush requests
~~~~~~~~~~~~~~~~~~

An advance whose new current window is subevent 0 of event E issues a flush request for frame E - FT of that stream, where FT is the loop register ft for a CIS stream and 1 for a BIS. No request is issued while E is below FT, because frame E - FT does not exist. At that moment the watermark has passed the start of event E, so every PDU of earlier events has arrived. A CIS payload of frame F may be sent in events F to F + FT - 1, and a BIS payload of frame F is sent in event F or earlier (pre-transmission), so frame E - FT can receive nothing more.

6 Header decision
-----------------

6.1 Pipeline
~~~~~~~~~~~~

The decision must be complete within 7 cycles of the access-address word, because the demodulator's channel FIFO holds eight words and the PDU's words leave the lookahead buffer from cycle c8 on. The stages are given in the following table.

=====  ==========================================================================
Cycle  Work
=====  ==========================================================================
c0     Beat 0 registered (access address, timestamp, channel), access address
       compared with every enabled stream
c1     Beat 1 registered (header), pair selected, windows and both CIS flow
       states of the pair captured, stream table word 8p+0 read issued
c2     Distances from the timestamp to the current and next window, word 8p+1
       read issued
c3     Window compare, direction and channel check
c4     Word 8p+0 data (BN, FT, IRC, PTO, encryption), payload number candidates
c5     Word 8p+1 data (CRC init, key index, direction bits), payload number,
       open pair and framing context check
c6     Slot claim to the aligner
c7     Claim answer, decision registered
=====  ==========================================================================

An assertion in ``isf_header`` fails if any decision is registered at another cycle than c7. Beats 0 and 1 always arrive in consecutive cycles, so a new PDU can start at most every second cycle. Port 1 of the stream table therefore has room for two reads per PDU, and the decision reads only words 8p+0 and 8p+1.

6.2 Address match and pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CIS is configured as an adjacent pair of streams, central-to-peripheral in stream 2p (type 1) and peripheral-to-central in stream 2p+1 (type 2), with one access address. Both directions' state is read at c1, and the direction is chosen after the window compare at c3, so no stage waits for the direction. A BIS pair holds two BISes of one BIG with different access addresses, and the address match names the stream directly.

While CTRL.enable is 0 every access-address hit is masked, so every PDU is an address miss. Otherwise the lowest pair with a matching enabled stream is selected, and within it the lower matching stream. Its windows, window widening and type are used for the window compare. A PDU whose access address matches no enabled stream is an address miss.

A pair is busy from the claim of a PDU until the end of that PDU (section 6.4). When the aligner refuses the claim, the pair is free again after the refusal at c7, except for a CIS PDU that keeps its framing context after a slot overflow (section 6.4), which keeps the pair until its end. A PDU whose pair is busy in any cycle from c1 to c5 is dropped as a duplicate. A PDU that has more than one reason to be dropped is counted once, by the first reason in this order: address miss, window miss, busy pair, no free framing context (slot overflow), and the answer of the aligner.

6.3 Window and direction
~~~~~~~~~~~~~~~~~~~~~~~~

A PDU is compared with the current and next window of the selected stream. For a CIS both streams of the pair keep the same schedule, and the timestamp also gives the direction. The rule is given in the following table, where d is ts - cur.start and dn is ts - next.start. The conditions are evaluated in the order of the table, each with its window's channel equal to the PDU's channel, and the first that holds names the window. A BIS PDU is checked against the two central rows only and belongs to the selected stream.

=====================  ======  =======  ==========================
Direction              Stream  Window   Timestamp condition
=====================  ======  =======  ==========================
Central to peripheral  2p      current  ``|d| <= ww``
Peripheral to central  2p+1    current  ``d > ww`` and ``dn < -ww``
Central to peripheral  2p      next     ``|dn| <= ww``
Peripheral to central  2p+1    next     ``dn > ww``
=====================  ======  =======  ==========================

A peripheral PDU can be decided before its window becomes current, because the advance waits for max_latency after the window start. The last row therefore needs no upper bound. A central PDU of the window after next cannot be decided before that advance, because max_latency keeps its margin below sub_interval (section 5.3).

The PDU's channel (``s_axis_tuser[37:32]``) must equal the channel of the named window, and the stream of the chosen direction must itself be enabled with the PDU's access address. A PDU that meets none of the conditions or names a direction whose stream is not enabled is a window miss.

6.4 Framing and the beat order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The demodulator interleaves beats of different channels at word granularity, because an eight-word channel FIFO fills in 128 us at 2 Mb/s while a maximum-length PDU takes about 1.06 ms. The ingest therefore keeps framing state per channel (open flag, byte count, CRC register, slot and decision). Full contexts, with CRC and pool write state, exist for accepted PDUs and for the refused CIS PDUs of the next paragraph. There are eight of them, more than the six pairs at 12 streams. A PDU that passes every check but finds none free at c5 is counted as a slot overflow and makes no claim. The context and the pair of any other refused claim are held through that PDU's c7, so a PDU whose c5 falls in that cycle does not find them free. A dropped PDU's channel is only marked to discard its beats up to ``tlast``.

A CIS PDU refused as a slot overflow keeps its context for the CRC alone when the flow state read for it at c1 is valid. Its beats are not written to the pool, and its end reaches the header decision but not the aligner. There a good CRC writes the flow state of its stream and moves that of the other stream (section 7.2), exactly as for an accepted PDU, and a bad CRC changes nothing. The PDU gives no anchor correction, and it is counted once, as a slot overflow, whatever its CRC. Only an accepted PDU starts a flow state. A refused PDU opens no frame, and a flow state without an open frame would let a later PDU with a corrupted SN and a bad CRC open the stream above the refused payload, so that the next copy of that payload would be late. A refused BIS PDU is not checked either, because a BIS has no flow state.

The ingest realigns the payload by two bytes per open PDU, so that byte i of a slot holds payload byte i. The two header bytes travel with the claim, and the CRC bytes are not stored. A PDU that holds a context ends a fixed delay after its last beat, when the ingest reports its CRC result (Linnet-ISF interface, section 4.1). A PDU whose beat 0 comes 11 or more cycles after that last beat finds the pair and a framing context free. When an accepted PDU fails its CRC, the header decision counts a CRC error and the aligner frees the slot.

7 Payload numbering
-------------------

The payload counter of a PDU gives its CCM nonce, its frame (counter / BN) and its burst index (counter mod BN). A payload sent in a later event than its own is therefore still filed in its own frame.

7.1 BIS
~~~~~~~

A BIS payload number follows from the subevent's position (Bluetooth Core Specification, Vol 6, Part B, Section 4.4.6). Subevent k of event E is in group g = k / BN with burst b = k mod BN. For g < IRC the payload number is E x BN + b. For the pre-transmission groups (g >= IRC) it is (E + PTO x (g - IRC + 1)) x BN + b. BN, IRC and PTO come from stream table word 8p+0.

The lead of a PDU is the number of events by which its frame lies ahead of the event that carries it, PTO x (g - IRC + 1) in a pre-transmission group and 0 otherwise. A CIS PDU has lead 0. The claim carries the lead to the aligner, saturated at 3 (section 9.2).

7.2 CIS
~~~~~~~

A CIS payload number follows from the acknowledgement history, which the follower sees through the SN and NESN bits (header byte 0, bits 3 and 2) of both directions (Bluetooth Core Specification, Vol 6, Part B, Section 4.5.13). The header keeps a flow state per stream: valid flag, a reference payload number R with its SN, and an acknowledged flag. R is the last payload of the direction that the follower took, or a later one that the peer has acknowledged since.

Two bounds hold for the PDU in subevent k of event E. No payload below floor = max(E - FT + 1, 0) x BN can still be sent, because the earlier ones are past their flush point, and an event below FT - 1 has no earlier frame, so its floor is 0. No payload above bound = E x BN + min(k, BN - 1) can be sent yet, because a payload is first sent in its own event, and within it only once the payload before it was acknowledged. A peripheral PDU has the subevent index of the central PDU before it, and BN and FT are those of the PDU's own stream. The number is chosen by the first row of the following table that applies.

===================================  ============================
Flow state and SN                    Payload number
===================================  ============================
Not valid                            bound
SN differs from the SN of R          min(max(R + 1, floor), bound)
SN equals the SN of R, R >= floor    min(R, bound)
SN equals the SN of R, R < floor     min(max(R + 2, floor), bound)
===================================  ============================

A sender that has had every payload acknowledged at its first transmission, here called in step, sends exactly the bound in every subevent below BN, so it is numbered right from the first PDU that the follower takes, whatever the event at which the stream is followed. A sender that is still behind at that PDU, because it sends a payload of an earlier event, is numbered too high by the payloads that it is behind, and the later payloads keep that offset. The bound takes the number down to the right one at the first PDU that such a sender sends in step, at the latest in subevent 0 of the first event in which it is in step.

A PDU of the stream that passes its CRC writes the flow state. R becomes its payload number with its SN, and the acknowledged flag becomes 0, with two exceptions. A copy of R, numbered by the third row with R not above the bound, keeps the flag, because a peer answers every copy of a payload that it already holds with the same NESN, so the copy leaves what the peer has acknowledged unchanged. The PDU that makes the flow state valid sets the flag when the peer's PDU just before it in its event was taken with a good CRC and its NESN differs from the PDU's SN, because that NESN then shows that the peer already holds the payload. For a central PDU in subevent k of at least 1 that is the peripheral PDU of subevent k - 1, and for a peripheral PDU in subevent k it is the central PDU of subevent k. A central PDU in subevent 0 has none, because its peer's PDU before it lies before an event start, at which a payload can reach its flush point. The header keeps, per pair, the event, subevent and stream of the last PDU of the pair that reached its claim, whether the aligner accepted it or not, and from its end whether it passed its CRC and its NESN bit. Enabling either stream of the pair clears it.

A PDU of the other stream of the pair that passes its CRC moves the flow state, while it is valid, as the following table shows. NESN is the bit of that PDU.

============  ======================  ==================================================
Acknowledged  NESN                    Change
============  ======================  ==================================================
0             differs from SN of R    acknowledged set to 1
1             equals SN of R          R becomes R + 1, its SN is inverted
============  ======================  ==================================================

In every other case the flow state is kept. R + 1 steps the burst index and carries into the frame at BN, with the BN of the stream whose flow state moves. The peripheral's PDU acknowledges the central's PDU of the same subevent, and the central's PDU acknowledges the peripheral's PDU of the subevent before. Each sender decides its next payload from the peer's PDU just before its own. A peer also moves its NESN past a payload that reaches its flush point without being received. The acknowledged flag therefore tells that the peer has taken R, and every further change of the peer's NESN tells that the peer has taken, or flushed, the payload after R, so that R follows the peer through any number of payloads that the follower does not take, because they were not captured, failed their CRC or were not checked at their claim (section 6.4), as long as the follower takes a PDU of the peer between any two changes of its NESN. A payload whose SN differs from that of R is the payload after R, and a payload with the SN of R is R sent again, because the sender missed the peer's acknowledgement.

The last row covers a payload whose acknowledgement was not captured. R is then past its flush point and cannot be sent again, so the PDU is new and at least two payloads later.

The flow state becomes invalid, with the acknowledged flag 0, when the stream is enabled. The new SN and number are held with the PDU and written to the flow state only when its CRC passes, and the flow state of the other stream moves only on a PDU that passes its CRC. Both happen at the end of an accepted PDU, and at the end of a PDU refused as a slot overflow once the flow state is valid (section 6.4), so a read-out stall leaves the numbering of later payloads unchanged. A PDU dropped before its claim or refused as a duplicate writes neither. A PDU whose SN or NESN bit was corrupted fails its CRC and so cannot move either. The flow state is never reset at a flush point, because it alone tells a payload carried over into the next event from a new one.

The follower does not interpret the NPI bit, so a null PDU is numbered and filed like a payload of length 0.

8 Anchor correction and window widening
---------------------------------------

The transmitter's clock differs from the analyzer's, so the schedule follows the received PDUs. A PDU that passes its CRC and comes from a BIS or from the central-to-peripheral direction of a CIS gives the correction

    corr = clamp(ts - window.start, -ww, +ww).

The correction goes to both streams of the pair, where it replaces any pending correction. The next advance adds it to the start of the window that it makes current, and every later window follows from that start (section 5.2). Peripheral PDUs give no correction, because their start depends on the length of the central PDU before them. A correction that arrives in the cycle the predictor consumes the previous one becomes the new pending correction.

Window widening must cover the drift between two corrected events plus the timing error of the capture. At 50 ppm and a 10 ms ISO interval the drift is 0.5 us (37.5 cycles) per event, and at 4 s it is 200 us (15,000 cycles). The 16-bit ww field holds up to 65,535 cycles (874 us), which covers a combined clock error of up to 218 ppm at a 4 s interval. Without correction a 50 ppm offset moves a 10 ms BIS out of a 1 us window within a few events, and the follower would lose it.

9 Frames, flush and slot ownership
----------------------------------

9.1 Slot life cycle
~~~~~~~~~~~~~~~~~~~

The pool has 32 slots of 256 bytes. Word w of slot s is in bank w mod 4 at address 16s + w/4, so one 16-byte AES block is one word in each of the four banks at the same address. A slot has exactly one owner at a time, in the order given in the following table.

=========  ==============================  ===========================================
Owner      Enters when                     Leaves when
=========  ==============================  ===========================================
Free list  reset, or release               claim accepted or parked at c6
Ingest     claim accepted or parked        last beat written. CRC fail frees the slot.
CCM        CRC good (job queued in order)  MIC result. MIC fail frees the slot.
Park       MIC good, or not encrypted, of  take (section 9.2), or freed at a take or by
           a parked copy                   a reload
Frame      MIC good, or not encrypted, or  frame enters the frame queue (section 9.3)
           take
Read-out   frame enters the frame queue    last beat of the frame sent, then free
=========  ==============================  ===========================================

A parked slot (section 9.2) is marked as such from its claim until its take. It belongs to no frame while it is marked, so the close of a frame, the slot events and the read-out's lookup of a burst pass over it.

Port 0 and port 1 of a bank never address the same word in one cycle, because only the slot's owner reads or writes it. An assertion in the RTL checks this on every macro.

9.2 Frames
~~~~~~~~~~

The aligner keeps, for every stream, an open flag, a base frame number B and up to two open frames, B and B + 1. Frames below B are late. A stream opens at its first accepted claim, which sets B to the claim's frame. A claim for B is accepted while B + 1 is open, so a burst of B that comes after one of B + 1 is kept. Each open frame has a received and a pending bit per burst, a MIC-fail bit per burst, and the timestamp of its first received PDU. A claim for (stream, frame F, burst b) is answered as the following table shows, from the first row that applies.

=========================================  ===================================================
Case                                       Answer
=========================================  ===================================================
Stream not open, lead 2 or more            Parked, or slot overflow (below)
Stream not open, and it holds a closed     Slot overflow
frame (section 9.3) or no slot is free
Stream not open                            Accepted, stream opened with B = F, frame F opened
F < B                                      Late, dropped as duplicate
F >= B + 2, lead 3 or more                 Parked, or slot overflow (below)
F open, burst b received or pending        Duplicate
F not open, stream holds a closed frame    Slot overflow
F >= B + 2 and no room in the frame queue  Slot overflow
for the open frames that the claim closes
F >= B + 2                                 Frames closed and B moved as the next table shows,
                                           then as below
No free slot                               Slot overflow
Otherwise                                  Accepted, pending bit set, frame F opened if needed
=========================================  ===================================================

A CIS PDU whose claim is refused as a slot overflow can still be checked for its CRC, for the flow state alone (section 6.4).

A claim for F from B + 2 up with a lead of at most 2 moves the base whether or not a frame is open, as the following table shows. Of the frames it closes, only those that were opened are sent. The base moves even when the claim then finds no free slot, so a later claim for a frame below the new base is late.

=====================================  ====================  ===========
Claim                                  Frames closed         New B
=====================================  ====================  ===========
F = B + 2, B + 1 not complete          B                     F - 1
F = B + 2, B + 1 complete              B and B + 1           F
F >= B + 3                             B and B + 1           F - 1
=====================================  ====================  ===========

The groups of a BIS event are sent in subevent order, so a copy with lead L, sent in event F - L, comes after every copy of the frames up to F - L. A claim for F from B + 2 up moves the base past every frame below F - 1, and past F - 1 only when it is complete, and a claim that opens the stream sets the base to F. Each is therefore taken only while the incomplete frames it passes are at or below F - L, which a lead of at most 2 ensures for the first and a lead of at most 1 for the second. A copy with a larger lead would pass frames whose own copies are still to come, so it is parked instead: it takes a slot, which goes through the CRC check and CCM as any other, but it opens no frame and moves no base. A parking table of 16 entries holds the frame number, stream, burst and BN of every parked slot, and the CCM job of a parked slot takes its frame and BN from there. A copy that would park while the 16 entries are in use, or while no slot is free, is refused as a slot overflow. An entry is freed in the cycle after its slot leaves parking. Parking does not depend on the stream's closed frames.

A parked slot whose CRC or MIC fails is freed at its end of PDU or at its CCM result, without an operation of the lane, and a MIC failure is counted, with no frame bit set. A parked slot with a good result waits. The aligner visits the 16 entries in turn, one per cycle, and holds a visited entry whose slot waits while its stream is open and its frame F is at most B + 1. Its answer is decided when the entry is checked, from the stream's record one cycle before the take, and registered for the lane. The take is an operation of the lane (section 9.4), answered as a claim of frame F with lead 0 whose result is already known, from the first row of the following table that applies.

=========================================  ===================================================
Case                                       Answer
=========================================  ===================================================
F < B                                      Freed (late)
F not open, stream holds a closed frame    Kept parked, taken at a later visit
F open, burst b received                   Freed (duplicate)
F open, burst b pending                    Kept parked, taken at a later visit
Otherwise                                  Burst received, frame F opened if needed, and a
                                           base frame that it completes closes as at a good
                                           result (section 9.3)
=========================================  ===================================================

A pending copy of the burst can still fail its CRC or MIC, so the parked copy waits for that result rather than being freed. A parked slot is counted once, as an accepted PDU at its claim, and a freed one is not counted again. A reload of its stream frees it, at once when its result is known and otherwise at its end of PDU or CCM result. A parked slot of a stream that never opens waits for a reload.

A visited entry holds the visit for two cycles, one in which it is checked and one in which it is taken or passed over. The lane serves a take only in a cycle without any other operation, and not while its stream is in the write stage, because the registered answer is then out of date. The check also waits while the entry's stream is in the write stage. Each operation of another source that the lane takes therefore delays a take by at most three cycles. The take of a parked slot of frame F is decided at most 33 cycles after the later of its good result and the decision that brings F to B + 1 or B, plus these delays for the operations that the lane takes in that time.

F cannot close before that take when the next operation that closes it, a flush of F or above or a claim for F + 2 or above with a lead of at most 2, is decided later. For a stream that follows its schedule, F is at most B + 1 from the flush of F - 2 on, which comes with the advance into event F - 1 (section 5.4), and the earliest of those operations belongs to event F. It comes at least one ISO interval less max_latency - min_latency + ``N_STREAMS`` cycles later, and the limits of the Linnet-ISF interface, section 6.5, keep that above event_gap + ww, since pre-transmission needs nse of 2 or more. At nse 2 with a sub_interval of 2,000 cycles, an event_gap of 3,000 and max_latency 400, it is at least 4,588 cycles at 12 streams. The race remains in two cases. A stream that walks its windows behind the watermark (section 5.2) issues its flushes at its advances, at most one per visit, so at nse 2 the flush of F can follow that of F - 2 by four visits, 48 cycles at 12 streams, and the take misses it when the lane's other operations delay it by 15 cycles or more. A read-out stall delays a take whose frame cannot open while its stream holds a closed frame, and a flush of F then closes F without it. In either case the copy is freed as late and its payload is lost, unless another copy of it reached the frame.

Otherwise the payload of a pre-transmitted copy leaves in its own frame whenever one of its copies is captured with a good CRC and MIC and finds a free parking entry and slot. Frames below the frame that opens a stream are not followed, so a copy parked for such a frame is freed as late.

A CRC or MIC failure clears the pending bit and frees the slot, so a later copy of the burst is accepted. A MIC failure also sets the burst's MIC-fail bit. A good result sets the received bit.

When a stream is enabled, any frame still open for it is closed and the stream is no longer open, so its next accepted claim sets B again. A flush request for a stream that is not open is ignored. Frames that were never opened produce no output.

9.3 Closing a frame
~~~~~~~~~~~~~~~~~~~

A frame is closed in four ways.

* It completes (all BN bursts received) while it is the base frame B, and B + 1 closes with it if B + 1 is complete as well. B becomes B + 1, or B + 2 when both close. A complete frame above the base waits for the base to close, whether the base is open and incomplete or was never opened.
* A flush request for frame X >= B closes B, and B + 1 as well when X > B or B + 1 is complete. B becomes X + 1, or X + 2 when a complete B + 1 closes with B = X. A flush request for a frame below B closes nothing.
* A claim for frame F from B + 2 up with a lead of at most 2 closes B, or B and B + 1, as the second table of section 9.2 gives.
* A reload of an enabled stream closes every open frame of the stream.

A complete B + 1 above a base that was never opened therefore leaves with the flush of B or with a claim for B + 2 or above whose lead is at most 2. A claim for B before then is accepted and opens B, and B's completion or flush then closes both in frame order.

A closed frame keeps its received and MIC-fail bits, its first timestamp and the BN in effect when it closed. It is sent with the flushed bit when it has fewer than BN bursts, and if it has no burst at all it is sent as a descriptor only. A PDU still pending when its frame closes is freed when its result arrives, and a failure is still counted.

Closing never waits for the read-out. A closed frame enters the frame queue in the write stage of the operation that closed it when the queue has room for every frame that the operation closes and the stream holds no closed frame already. Otherwise the frame is held in its stream's record, and a later move operation (section 9.4) puts it into the queue once the read-out has made room. The frames of one stream therefore enter the queue in the order they closed, which is increasing frame number between two reloads of the stream, and the frames of different streams enter in any order. The slots of a held frame stay with the frame owner of section 9.1 until the move.

While a stream holds a closed frame, a claim for it that would open a frame is refused as a slot overflow. A claim for a frame that is already open is answered as usual, and a frame that its PDU completes is held as well. The stream's two frame entries carry its open and held frames together, so a stream has at most two frames open or held, and its held frames have consecutive numbers. The record keeps the number of the lower held frame.

A flush, a reload and a slot event are decided as they would be with room in the frame queue, given the same open frames. Back-pressure at the read-out therefore changes the frames that are sent only through the claims that it refuses as slot overflows (Linnet-ISF interface, section 5.2) and through the takes of parked slots that it delays (section 9.2). Held frames are moved whether or not their stream and CTRL.enable are set, and a core reset clears them with the frame queue.

9.4 Operation lane
~~~~~~~~~~~~~~~~~~

Every change to the frame table goes through one operation lane, which takes one operation per cycle in two stages. In the decision stage the lane reads the stream's record, decides the outcome and registers the claim answer, so a claim presented at c6 is answered at c7. In the write stage, one cycle later, the record, the slot table and the frame queue are written. The lane serves its sources in the order of the following table.

========  =====================================  ==========================================
Priority  Operation                              Stream select
========  =====================================  ==========================================
1         Claim                                  decoded from ``claim_stream``
2         Frame read for the next CCM job        register set when the job is taken
3         Flush request                          register beside the head of the flush queue
4         Reload of an enabled stream            register, picked in the cycle before
5         Slot event (CRC fail, MIC result)      register beside the picked slot
6         Move of held frames to the queue       register, picked in the cycle before
7         Take of a parked slot                  register of the visited parking entry
========  =====================================  ==========================================

Every source but the claim presents its stream as a one-hot register, so that the record read in the decision stage is a decode of ``claim_stream`` and a single select level. The reload and the move are picked in the cycle before they run, from the requests pending in that cycle, leaving out the stream that the lane is executing for that source. A reload therefore runs at the earliest two cycles after its ``stream_load`` pulse, and reloads pending together run in consecutive cycles. The move is picked round robin, starting after the stream that moved last (after a core reset, as if stream ``N_STREAMS`` - 1 had moved last), so every stream that holds a frame is served within ``N_STREAMS`` moves. Its room is taken in its decision stage, like that of every other operation, counting the frames that the write stage adds. It moves the stream's lower held frame, or both when the queue has room for two, and without room it does nothing and stays pending. A take runs in a cycle in which no other source has an operation, a move without room not counted, and its stream is not in the write stage (section 9.2). A parked slot that fails its CRC or MIC is freed at its end of PDU or CCM result, so a parked slot is never a slot event of source 5.

An operation on the stream whose record is in the write stage reads that record instead of the stored one, so operations on one stream in consecutive cycles see every earlier result. The decision stage also allows for the rest of the write stage. The slot claimed there is left out of the free list, the frames it puts into the queue count against the room in the queue, and a slot event of a frame it closes is treated as discarded.

The frame queue holds eight closed frames, the one being sent among them, and the flush queue holds eight flush requests. Only a claim and a move depend on the room in the frame queue. A claim never waits, and it is refused as a slot overflow when the queue has no room for the frames that it would close or when its stream holds a closed frame and the claim would open a frame. A flush, a reload and a slot event are decided when the lane takes them, in the same order and with the same outcome whatever the read-out does, so the flush queue drains at the speed of the lane. The frame read for a CCM job waits for a cycle without a claim.

10 Decryption
-------------

``isf_ccm`` decrypts and authenticates encrypted payloads in place with AES-CCM (NIST SP 800-38C) as the Bluetooth Core Specification, Vol 6, Part E uses it for isochronous PDUs. The parameters are listed in the following table.

================  ======================================================================
Item              Value
================  ======================================================================
Key, IV           Key memory entry of the pair's key index (Linnet-ISF interface,
                  section 6.8)
Nonce (13 bytes)  Payload counter bits [38:0] as 5 bytes, least significant first, with
                  the direction bit in bit 7 of byte 4, then IV bytes 0 to 7
B0                Flags 0x49, nonce, payload length without MIC (2 bytes, most
                  significant first)
AAD (1 byte)      Header byte 0 AND 0xE3 for a CIS, AND 0xC3 for a BIS
Counter blocks    Flags 0x01, nonce, block index (2 bytes, most significant first)
MIC               4 bytes after the ciphertext, compared with the first 4 bytes of E(A0)
                  XOR CBC-MAC
================  ======================================================================

One AES-128 round unit is shared on alternate cycles by the counter block and the CBC-MAC block, with the round key computed on the fly. A 16-byte block takes 20 round cycles plus one cycle to load and one to write back, 22 cycles in all. The keystream of block i+1 runs beside the MAC of block i, so the MAC always has the plaintext it needs. A payload of n blocks takes n + 2 block times, because B0 and the AAD block are also authenticated and A0 gives the MIC mask. An encrypted PDU shorter than 4 bytes fails its MIC. Unencrypted streams pass through the job queue with a good result.

11 Read-out
-----------

``isf_readout`` takes closed frames in order, reads each received burst's descriptor from ``u_desc`` and its payload from the pool (8 bytes from two banks per beat, at most one beat every 5 cycles), and sends the frame in the format given in the Linnet-ISF interface, section 5. It reads the pool on port 1, where the CCM has priority, and it honours ``m_axis_tready`` on every beat. After a frame's last beat its slots return to the free list.

12 Derived sizes and margins
----------------------------

The main sizes and margins of the design are derived in the following table.

=================  ==================  ================  ============================================================
Quantity           Need                Design            Derivation
=================  ==================  ================  ============================================================
Header decision    7 cycles            8-word lookahead  decision at c7, words leave from c8
Anchor loop        9.9 to 10.8 ns      11.8 ns           13.333 ns less clock-to-output, setup with scan and 0.4 ns
                                                         uncertainty, at ss with derates, 16 streams
CCM throughput     80 Mb/s             436 Mb/s          16 bytes x 8 / (22 x 13.333 ns), 40 channels x 2 Mb/s demand
CCM per PDU        80 Mb/s             374 Mb/s          247 bytes in (16 + 2) x 22 = 396 cycles
Input stream       80 Mb/s             2.4 Gb/s          32 bits x 75 MHz
Read-out stream    80 Mb/s             0.96 Gb/s         64 bits in 5 cycles (read request, three cycles of read
                                                         latency, beat) with port 1 free of CCM reads
Slot size          255 bytes           256 bytes         largest length byte
Framing contexts   6                   8                 one open PDU per busy pair, 6 pairs at 12 streams
Parked copies      BN x PTO            16 entries        copies of frames E + 1 to E + PTO in event E, above
                                                         B + 1, with one pre-transmission group, 15 at BN 1 and
                                                         PTO 15
Parked take        before the close    33 cycles         one visit of 16 entries at two cycles each and one cycle
                   of its frame                          to pass the stale entry over, plus the lane's other
                                                         operations (section 9.2)
Time comparison    4 s                 28.6 s            2^31 cycles at 75 MHz
Flush point        1,020 s             2^39 events       FT 255 x 4 s, kept as event count
event_gap          4 s                 7.16 s            29 bits
sub_interval       ISO interval / NSE  224 ms            24 bits. Longer sub-intervals cannot be configured.
max_latency        256 us              874 us            16 bits. Beat 0 waits at most for a full 8-word channel FIFO
                                                         at 1 Mb/s.
ww                 874 us              874 us            16 bits, 218 ppm at a 4 s ISO interval (section 8)
Anchor correction  +-ww                +-65,535          17-bit signed
Channel request    within one step     4E + 26 cycles    from the advance that decides a window to its channel, one
                                                         step before the window is created (section 5.3), 74 cycles
                                                         at 12 streams with every stream enabled
Least step         4E + 25 + N + ww    85 + ww cycles    sub_interval, or event_gap when nse is 1, so that the
                                                         channel is in place when the stream is due (section 5.3),
                                                         at 12 streams with every stream enabled
Latency margin     N + ww              12 + ww cycles    step less max_latency - min_latency, so that a window is in
                                                         place before its first PDU (section 5.3), at 12 streams
Macro row width    2,486 um            2,932 um          section 2, two 79.6 um channels, two 60.3 um edge streets
                                                         and a 327.5 um street
Minimum reset      213 ns              250 ns            Linnet-ISF interface, section 3.3
=================  ==================  ================  ============================================================

The predictor reads the state of the stream it visits next one cycle ahead, so the stream select lies outside the anchor loop and the loop is register, add and compare, and write-back at any ``N_STREAMS``. Synthesized alone with ideal clocks, the loop has 1.68 ns of slack at 16 streams and 1.69 ns at 24.

Synthesis maps each register array to flops entry by entry. Where an array's entry count is not a power of two, its read multiplexer has leaves with no entry behind them, which Yosys reports as 672 bits used without a driver and ``setundef -zero`` ties to 0. ``make check-rdmux`` traces every reported bit to such a leaf and fails on any other. In the header unit, ``flow_frame``, ``flow_burst`` and ``flow_sn`` are read at ``{pair_index, d}``, and ``pair_index`` never exceeds 5 (a SAT query for each leaf finds no index that selects it). The ingest unit's ``map_context`` holds 40 channels and is read with the 6-bit channel number from ``s_axis_tuser``, so channels 40 to 63 do select empty leaves, but such a beat never sets ``work_valid`` and the value is not used. The aligner's ``record`` read that can reach entries 12 to 15 serves only the immediate assertions, which are removed before mapping. The tie value therefore never reaches a result that is used.

13 Verification
---------------

13.1 Reference model
~~~~~~~~~~~~~~~~~~~~

The reference model under ``model/`` is written in Python 3.11 with the standard library only. It reads the same stimulus as the testbench, groups the beats into PDUs as the ingest does, and applies the rules of this document at transaction level: time base, schedule and advances, Channel Selection Algorithm #2, window and direction, payload numbering, flow state, anchor correction, claims, frames, flushes, CRC-24 and AES-CCM (with its own AES-128). Its outputs are the expected frames of every stream and the nine statistics counters.

The design leaves the exact cycle of many events free (an advance happens within one visit of its due time or of its channel, a CCM result within its block budget, a slot returns after the read-out). The model therefore carries an earliest and a latest time for every event and refuses a stimulus in which an outcome would depend on the order of two events whose times overlap. Every generated vector set has passed this check, so any correct implementation must produce exactly the expected output.

The model also follows the read-out stalls of a stimulus (``ready`` records). It keeps the frame queue with an entry and a departure time for every frame, and a closed frame that finds no room, or whose stream already holds one, is held (section 9.3). A held frame can enter the queue from the first departure that leaves room for it, and at the latest once every frame held before or beside it has moved, because the model allows any order of moves across streams. A claim of a stream whose hold may end within the margin, and a close that may or may not find room, are refused as races. Only claims read the hold and the room, so a stall changes the frames that are sent and the statistics only through the claims it refuses as slot overflows. The model checks this for every stalled stimulus that it is given. It runs the stimulus again without the stalls, with each PDU that the stalled run refused as a slot overflow refused at its claim, and both runs must give the same frames and statistics. A refused CIS PDU is checked for its CRC in both runs. STAT7 and STAT8 count a frame at its last beat.

The self-test (``python3 model/test_model.py``) runs the checks in the following table. A check that cannot run counts as failed.

==========================  ===================================================================
Check                       Reference or expectation
==========================  ===================================================================
AES-128                     FIPS-197, Appendix C.1
CCM                         NIST SP 800-38C, Appendix C, Example 1
Channel Selection           Bluetooth Core Specification, Vol 6, Part C, sample data
Algorithm #2
CRC-24                      Zero residue. The residue form and the compare form give the same
                            verdict on random PDUs and on every decided PDU of cis_bidir, bis
                            and errors.
CIS payload numbering       Every row of both tables in section 7.2, the bound of each row,
                            and a floor of 0 below event FT - 1. A number brought down to
                            the bound is no copy of R. A sender in step is numbered right
                            from its first PDU at any event, and one behind at the join
                            comes right at its first PDU at the bound.
Flag at the start           The PDU that makes the flow state valid sets the flag from the
                            peer's PDU just before it, in both directions, and not from a
                            peer PDU of the event before or one that a later claim of the
                            pair has replaced, and enabling a stream forgets it.
Reference payload           R follows three payloads that the peer takes and the follower
                            misses. In the acks scenario every payload after a missed or
                            refused one is received, and a model whose R stays at the last
                            payload taken gives MIC failures. In the misses scenario two,
                            three and four central payloads missed in a row cost only
                            themselves, and both a model that counts to 2 and one whose R
                            stays give MIC failures.
Refused CIS PDUs            In the refusals scenario both PDUs of one subevent are refused as
                            slot overflows and every later payload is received. A model in
                            which a refused PDU writes no flow state gives MIC failures. A
                            refusal before the flow state is valid leaves it invalid.
Payload numbers             Every filed payload carries the number its transmitter used, and
                            only PDUs with a corrupted MIC fail it.
Flow state                  A corrupted SN leaves it unchanged.
Window and direction        A peripheral PDU matches in the next window. With only the
                            peripheral stream enabled, every central PDU is a window miss.
Error outcomes              Each case of the errors scenario, and STATUS after the drain
Anchor correction           The drift scenario loses PDUs without it.
Pool overflow               Exactly the claims beyond 32 slots are dropped.
Race detection              A loop register write near an advance is refused.
Frame queue hold            A MIC result that arrives while its flushed frame is held is
                            discarded, and the errors scenario without its stall gives the
                            same frames and statistics.
Held completion             A frame that completes against a full frame queue is held and sent
                            complete, as without the stall.
Claims during a hold        A claim that would open a frame of a stream that holds one is a slot
                            overflow, a claim into its open frame is taken, and the frame that
                            it completes is held as a second frame.
Claim that closes two       A claim that closes F - 2 with a complete F - 1 is taken with room
frames                      for two frames and refused with room for one, and then nothing
                            closes.
Base after a claim          After claims for B + 3 and for B + 2 over no open frame, a claim
                            for F - 2 is late and one for F - 1 is taken. A model that moves
                            the base only past the frames a claim closes fails the check.
Completion over an          A complete B + 1 over an unopened B is sent at the flush of B, and a
unopened base               claim for B after B + 1 completes is taken and both are sent in
                            order. A model that closes B + 1 at its completion fails the check.
Early copies                A claim of lead 2 for a stream that is not open and one of lead 3
                            for B + 3 are parked and close nothing, one of lead 3 for B + 1 is
                            taken, and one of lead 2 for B + 2 closes B. A model that ignores
                            the lead fails the check.
Parking limit               The 17th copy that would park is a slot overflow, and a take makes
                            room for the next.
Parked copies               In the parks scenario every payload with a good copy leaves in its
                            own frame, each stream has a frame that only a parked copy brings,
                            and a reload frees its stream's parked copies. A model that drops
                            far copies sends at least four frames fewer.
Move race                   A claim near the move of its stream's held frames is refused.
Move order                  Held frames of one stream enter in increasing number, and the
                            entry times of two streams overlap.
Stall property              A model that sends a frame held for room without its bursts fails
                            the check of section 13.1.
Loop registers              Read-back masks
==========================  ===================================================================

13.2 Vectors
~~~~~~~~~~~~

``python3 model/generate.py`` writes two files per scenario into ``tests/cases/vectors/<scenario>/``. Both begin with a comment line that names the command. Tokens are separated by blanks, one record per line, and lines starting with # are comments. The stimulus file ``stim.txt`` is executed in order and holds the records in the following table.

================================================  ========================================================================
Record                                            Meaning
================================================  ========================================================================
cfg <addr> <data>                                 APB write (hex). The testbench waits for its completion, and ``pslverr``
                                                  must be 0.
chk <addr> <data> <mask>                          APB read (hex). (``prdata`` AND mask) must equal data, and ``pslverr``
                                                  must be 0.
go                                                Core cycle counter T is set to 0.
beat <T> <chan> <phy> <tdata> <ts> <keep> <last>  Beat presented with ``s_axis_tvalid`` in core cycle T (decimal, strictly
                                                  increasing). tdata, ts and keep are hex.
idle <T>                                          Run until cycle T with no beats.
ready <T> <level>                                 ``m_axis_tready`` from core cycle T (decimal, in time order with the
                                                  beat and idle records). Level 0 holds it low, and level 1 returns it
                                                  to the run's own drive.
end                                               End of the stimulus.
================================================  ========================================================================

The expectation file ``expect.txt`` lists the frames of each stream in order. Each frame is a line "frame <stream> <beats>" followed by one line per beat with ``m_axis_tuser``, ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tdata`` (16 hex digits). The testbench compares each stream's frames in order, allows any order across streams, and requires that no frame is missing or left over. The statistics are checked by chk records at the end of ``stim.txt``, after an idle period long enough to drain every frame.

A cfg record after go starts when the record before it has been executed, and the next beat follows at least 150 cycles later. Such a write takes effect within 60 core cycles of its start.

13.3 Scenarios
~~~~~~~~~~~~~~

Every scenario uses streams 0 to 11 only, so the vectors hold for every ``N_STREAMS`` from 12 to 24. The generator runs the model at each even ``N_STREAMS`` in that range and refuses a scenario whose frames or statistics differ between them. The scenarios are listed in the following table. Each is also the name of its testbench run (for example ``bench run test=cis_retx``), except ``reload``, ``queue``, ``flushes``, ``contexts`` and ``ahead``, which the reconfig, bursts, errors and bis runs play after a fresh reset (for example ``+then=reload``, and a list such as ``+then=contexts,ahead`` plays each in turn), ``reloads`` and ``moves``, which the two backpressure runs play as described below the table, and ``edges`` and ``enables``, which the drift run plays as described below the table.

=========  ============================================================  ===========
Scenario   Content                                                       Core cycles
=========  ============================================================  ===========
cis_bidir  Both directions of a CIS, BN 1, NSE 2, encrypted.             45,704
           Unacknowledged retransmission, CRC error then good copy,
           lost peripheral payload, flushed empty frame, a peripheral
           PDU decided before its window becomes current, foreign PDUs
           interleaved on advertising channels.
cis_retx   CIS from event 0 with BN 2, FT 2, NSE 3, encrypted,           73,099
           9-channel map. Unacknowledged retransmission, FT 2
           carry-over, CRC error then good copy, MIC failure then good
           copy, corrupted SN with CRC failure, lost carried-over
           payload, carry-over across a flush point with the same SN.
bis        Two BISes of one BIG, BN 2, IRC 2, PTO 1, NSE 6, one          54,400
           encrypted and one not. Pre-transmitted bursts, CRC error
           then good copy, lost bursts, interleaved foreign PDUs.
           Timestamps in the upper half of the 32-bit range.
drift      BIS followed for 300 events with a transmitter clock offset   125,198
           of +50 ppm and a window widening of 3 cycles.
longft     CIS with a 4 s ISO interval, FT 9, NSE 4, encrypted.          85,003
           Capture time jumps one ISO interval per event, crosses
           2^32, and event numbers cross 2^32. A burst is received two
           events after the rest of its frame, another comes again in
           the event after its frame has left, and the last frame
           leaves at its flush with a burst lost.
errors     Untracked addresses, wrong channel, timestamp between         47,293
           windows, timestamp one cycle before a window, a zero byte
           after the CRC, pool overflow by 35 claims, open pair, a PDU
           of the open pair outside its windows, statistics clear,
           tracked address with CTRL.enable at 0. Then a read-out
           stall fills the frame queue with eight flushed frames, so
           that the next frame is flushed into its stream's record,
           and the MIC result of its only burst arrives while it is
           held there.
workload   12 encrypted BISes, six at a time on disjoint channel maps.   49,149
           Each event brings ten PDUs of maximum length (247 bytes with
           MIC) and two of 151 bytes within about 900 cycles, so up to
           ten wait for the CCM. The mean load is about 80% of the
           CCM's capacity.
reconfig   Two BISes and a live enable of a third stream, unchanged      62,297
           rewrites of live table and key words, ISO interval change,
           channel map change, key change.
bursts     Two encrypted BISes of one BIG, BN 6, IRC 2, NSE 12, with     69,856
           every MIC across a 16-byte block boundary. Repeats of
           bursts 4 and 5 while their frame is open, a MIC failure in
           each MIC byte, CRC error then good copy. The loop registers
           of every other stream hold all ones.
reload     One encrypted BIS, BN 2, NSE 4. The stream is disabled        11,093
           while frame a2 is open with burst 0 and a3 is not, moved to
           a5 and enabled again, so the reload closes a2 alone and
           sends it flushed.
edges      Both directions of a CIS in streams 2 and 3, BN 1, NSE 2,     31,347
           encrypted. Anchor corrections of -3, +5 and -1 cycles, each
           followed by a central PDU at +ww from the corrected window,
           peripheral PDUs sent 44 cycles before the next window and
           delivered 360 cycles late, MIC failure then good copy.
enables    One BIS in stream 1, BN 1, NSE 1, enabled by a live write     2,692
           after a foreign PDU has loaded ``now``, with one PDU in its
           first window.
queue      A CIS with BN 2 on streams 0 and 1, whose central PDUs are    70,574
           claimed in framing context 1 while a long PDU of a BIS on
           stream 4 is open. Then stream 7 alone, an encrypted BIS with
           BN 2, IRC 2, PTO 1 and NSE 6. Its frames take burst 0 or
           burst 1 first, and four odd frames lack burst 0 and are
           flushed together with the complete frame above them. The 48
           frames pass through the frame queue six times. A read-out
           stall over the last eleven frames makes the stream hold
           frames, and four claims overflow.
flushes    Twelve BISes with BN 2 on one schedule, so the predictor      10,522
           issues their flush requests in twelve consecutive cycles.
           The first frame F of streams 0 to 7 has burst 0 only. The
           claims of the even streams for frame F + 1 and the frame
           read of a CCM job take the lane in seven of those cycles, so
           the flush queue fills to eight entries. Every stream is
           disabled once frame F + 1 is complete, so no later flush
           request closes a frame that a lost one left open.
reloads    Two encrypted BISes in streams 2 and 6, BN 2, NSE 4. Both     11,173
           are disabled while frame a2 is open with burst 0, moved to
           a5 and enabled again in one STREAM_EN write, so their
           reloads are pending together and the second is picked while
           the first runs. Each reload sends its a2 flushed.
moves      Twelve BISes with BN 1 on one schedule, so every advance      16,134
           brings twelve flush requests in consecutive cycles. During
           a read-out stall, eight empty frames fill the frame queue
           and odd frame F of streams 3, 4, 5 and 9 is held, one frame
           per stream. The stall ends so that two empty frames leave
           while the flush requests of a later advance hold the lane,
           so the first move finds room for two frames. The four held
           frames must leave in round-robin order of their streams
           (section 9.4), starting at any of them.
contexts   Six CIS central directions in streams 0, 2, 4, 6, 8 and 10,   16,966
           BN 5, NSE 5, encrypted, on one schedule. The six PDUs of a
           subevent overlap, so each takes the framing context of its
           position, and the next PDU of its stream is numbered from
           the flow state that this context wrote. The order turns by
           one stream every subevent and every event, so each of
           contexts 0 to 5 carries bursts 0 to 4.
rooms      Two BISes in streams 6 and 2, BN 2, IRC 1, PTO 2, NSE 4,      18,932
           so subevents 2 and 3 of event E carry frame E + 2. During a
           read-out stall, five frames of stream 6 fill the frame
           queue, and a claim then closes an open frame and a complete
           one above it into the queue together. At seven frames, a
           claim that would close such a pair is refused as a slot
           overflow and the flush holds both frames. A claim of stream
           2 then closes a complete frame over its unopened base into
           the last entry.
shifts     As flushes, with frame F + 5s at the shared event in stream   10,542
           s, so that the streams of the flush queue carry different
           frame numbers. Frame F + 5s + 1 completes in the even
           streams and in streams 9 and 11 before every stream is
           disabled, so a lost flush request leaves a frame open in
           any stream, and a flush that moves a base too far refuses
           a later burst.
lengths    Two BISes in streams 0 and 1, BN 1, NSE 1, one encrypted.     12,553
           Length bytes 247, 248, 249, 250 and 255 without MIC and
           247, 248, 253, 254 and 255 with it, so bursts of 249 to
           251 bytes take 32 payload beats.
regroup    Both directions of a CIS in streams 4 and 5, BN 1, NSE 4,     21,501
           encrypted, on all 37 channels. Both group fields move
           to the map 2, 8, 9, 16, 31, 32 after the channel of
           subevent 1 of the second event is requested, so subevents
           2 and 3 take it with a previous index of 28. Both payloads
           of that event are captured first in subevent 2, on
           channel 2.
acks       Both directions of a CIS in streams 0 and 1, BN 1, NSE 3,     53,496
           FT 5 and 3, encrypted. Every payload is acknowledged at its
           first transmission. The central payload of event 3 and the
           peripheral payload of event 7 are missed while the PDUs
           that acknowledge them are captured. A read-out stall fills
           the frame queue, so that the central claim of event 15 is
           refused and the peripheral PDU after it is taken.
ahead      Two BISes in streams 8 and 9, BN 1, IRC 1, NSE 2, PTO 4,      68,683
           350 cycles apart, where every seventh pre-transmitted copy
           is lost. The first copies are parked and taken in a chain
           once the base reaches them, and later frames mostly leave
           with their pre-transmitted copy. Two BISes in streams 10
           and 11, BN 1, IRC 1, NSE 4, PTO 1, with copies lost at
           random. Stream 10 first sees copies of leads 2 and 3, which
           are parked, and stream 11 opens with a copy of lead 1.
           Copies of lead 3 find their frame at B, B + 1 and B + 2.
           Then an encrypted BIS in stream 4, BN 1, IRC 1, NSE 3,
           PTO 9, which loses every fourth own copy and the copy of
           lead 9 of every third frame, with no copy of a frame beyond
           its last event. A BIS in stream 6, BN 1, IRC 9, NSE 11,
           PTO 1, some of whose frames arrive only in their own
           copies.
lockstep   Twelve BISes with BN 1 on one schedule, NSE 2, sub_interval   38,025
           and event_gap 2,000, ww 4, min_latency 0 and max_latency
           1,972, the largest allowed at 24 streams (section 5.3). All
           twelve decide their windows in one visit round, so their
           channel requests meet at ``isf_csa2``. In each event the
           even or the odd streams send a PDU in subevent 1 at the
           window's start, with beats 0 two cycles apart from two
           cycles after it, and every PDU must be filed.
refusals   Both directions of a CIS in streams 2 and 3, BN 1, NSE 3,     48,704
           FT 4 and 3, encrypted. Every payload is acknowledged at its
           first transmission. A read-out stall fills the frame queue
           and makes both streams hold a frame, so that both PDUs of
           subevent 0 of event 9 are refused as slot overflows. The
           stall ends before the next central PDU.
catchup    Twelve BISes with BN 1 and NSE 1. Stream 4 follows a          14,491
           schedule of 4,300 cycles, stream 3 one of 200,000 and the
           other ten schedules of 300 cycles. A PDU of an unknown
           address raises ``now`` by 30,000 cycles, so the fast
           streams walk about 100 windows each, stream 4 walks 7 and
           stream 3 none. The next PDU of stream 4 falls in the first
           window that the walk rate of section 5.2 must have reached,
           and every PDU must be filed.
misses     Three CIS in streams 0 to 5, FT 3, 4 and 5, BN 1, NSE 3,      101,705
           sub_interval 3,000, event_gap 6,000, encrypted. Every
           payload is acknowledged at its first transmission, so
           payload n is sent in subevent 0 of event n. The
           central PDUs of four, three and two events in a row from
           event 2 are missed while the peripheral PDUs that
           acknowledge them are captured, and every later payload must
           be filed under its own number and decrypt.
parks      Three BISes in streams 0, 2 and 4, BN 1, IRC 1, NSE 2, PTO    96,493
           3, 7 and 15, sub_interval 2,000, event_gap 3,000. Every
           fifth own copy and every seventh pre-transmitted copy is
           lost, and each stream leaves a frame to its parked copy
           alone. Streams 0 and 4 park their first far copies before
           they open. Stream 2 is reloaded two events on while five
           copies are parked, so a frame whose own copy is lost after
           the reload is not sent.
bnmisses   Three CIS in streams 0 to 5, BN 2 in both directions,         152,603
           NSE 4, FT 3, sub_interval 2,500, event_gap 4,500, encrypted.
           Every payload is acknowledged at its first transmission, so
           payloads 2n and 2n + 1 are sent in subevents 0 and 1 of
           event n. Five central payloads in a
           row are missed, from subevent 0 of event 3, subevent 1 of
           event 3 and subevent 0 of event 4 in the three CIS, and the
           peripheral PDU of subevent 1 of event 8 in each, while the
           PDUs that acknowledge them are captured. The reference
           payload steps through the bursts of each frame and into
           the next on acknowledgements alone, and every later payload
           must be filed under its own number and decrypt. In the
           third CIS the central misses the acknowledgement of the
           last missed payload and sends it again in subevent 1, where
           it is captured as a copy of R.
joins      Two CIS followed from a late event, both senders in step,     358,700
           NSE 3, sub_interval 3,000, event_gap 6,000, ww 16,
           max_latency 600, encrypted, every PDU captured for 30
           events. Streams 0 and 1 have BN 2 and FT 2 from event 1183,
           streams 2 and 3 BN 1 and FT 5 from event 1069. Every payload
           must be filed under its own number and decrypt.
ackfirst   Four CIS from event 0, BN 1, NSE 3, FT 3, 4, 5 and 4,         477,948
           encrypted, 40 events. In the first three the central's
           payload 0 is missed while the peripheral PDU that takes it
           is captured, the central misses that answer and sends
           payload 0 again in subevent 1, where it is captured and its
           answer is not, and payload 1 is missed while its answer is
           captured. The fourth does the same with the directions
           exchanged. Payload 0 must be filed once, and payload 2 and
           every later one under its own number.
=========  ============================================================  ===========

The drift run plays ``edges`` and ``enables`` after it, each after a fresh reset (``+then=edges +sweep=enables``). ``enables`` is played repeatedly, because the predictor visits stream (cycle mod ``N_STREAMS``) from the core reset on while an APB write lands in step with ``pclk``, so one pass meets the live enable at one phase of the visit only. Before each pass the testbench cuts two open PDUs with a core reset and checks the reset value of every register. It then moves the release and the traffic after it by whole ``clk`` cycles, until the STREAM_EN write has started at every phase of the visit. The run fails if that takes more than 2 x ``N_STREAMS`` passes. The rest of the two cut PDUs arrives back to back after each release, the later capture time first and the other 1,200 cycles behind it. NOW must then read the first capture time plus the cycles since, within 16 cycles, because only the first of the two beats 0 is ahead of ``now`` (Linnet-ISF interface, section 4.3).

The backpressure runs play ``reloads`` and ``moves`` after a fresh reset (``+then=reloads`` after ``cis_bidir``, ``+then=moves`` after ``workload``). The cis_retx and longft runs play ``rooms`` and ``shifts`` after a fresh reset in the same way, and then ``parks`` and ``misses``, and the longft run ``bnmisses`` after ``misses`` (``+then=rooms,parks`` and ``+then=shifts,misses,bnmisses``). The cis_bidir run plays ``lengths``, ``acks`` and ``lockstep`` in the same way (``+then=lengths,acks,lockstep``), and the errors run plays ``refusals`` and ``ackfirst`` after ``flushes`` (``+then=flushes,refusals,ackfirst``). The backpressure run of ``cis_bidir`` plays ``regroup`` after ``reloads`` (``+then=reloads,regroup``). The reconfig run plays ``catchup`` and ``joins`` after ``reload`` (``+then=reload,catchup,joins``). A scenario played after a fresh reset drives ``m_axis_tready`` from its own stall records alone, without the random back-pressure of the run. The file order.txt of a scenario lists held frames whose order across streams the testbench checks, and the generator writes it for ``moves``.

13.4 Timing rules of the vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator keeps the following rules, so that freedom in the implementation's timing cannot change the outcome.

* Every beat, not only beat 0, is presented between min_latency and max_latency after its PDU's timestamp, in terms of ``now``.
* No two accepted PDUs of one pair overlap, except where a duplicate is intended and then clearly so.
* A copy of a burst arrives either well before or well after the CRC or MIC result of an earlier copy, and every result of a frame falls well before or well after the frame's flush.
* A nonzero anchor correction arrives well away from the advances of its pair.
* The slot count at a claim is not near a release when the pool is almost full.
* A live write to a table, key or loop register is placed away from every read of that word that could see a different value. A write that changes CTRL.enable is placed away from every advance and decision.
* Streams are enabled well before their first window, and ``now`` is loaded by the first PDU.

13.5 Surviving mutants
~~~~~~~~~~~~~~~~~~~~~~

The mutant check leaves eight mutants that no stimulus can show at the ports, seven of them within this specification and mutant 19 under any input, given in the following table with the numbers of the check's default draw on the current RTL. Five of them are in the draw over all modules, one more than its bar of 26 of 30 allows, unless the check sets mutant 2 aside by its rule on a RAM's idle pins, as it did in two of three runs on 99568dd, which then caught 26 of 30. Every bench run passes with each of them. The draw's mutant 1, a wrong stream's burst index in the step of the reference payload (isf_header.sv), is caught by the scenario ``bnmisses`` (section 13.3), which steps the reference payload of three BN 2 streams through five payloads in a row. With the bound of section 7.2 a wrong step no longer shows in the number of a new payload of a sender in step, which the bound brings back, so the third CIS of the scenario sends the payload that the step reached again as a copy of R, and stream 4 then sends a frame that differs from the model's. The check sets mutant 7 aside by its own rule.

===  =====================================================  ==============================================================
No.  Mutation                                               Why no port activity within the specification shows it
===  =====================================================  ==============================================================
2    ``head_channel``, ``head_hit`` and ``head_ts`` are     The header decision samples them only while ``head_valid`` is
     loaded in every cycle, not only from beat 0            high. ``head_valid`` is set at the same edge and by the same
     (isf_ingest.sv)                                        condition that loads them from beat 0, so the decision always
                                                            sees the beat-0 values. In other cycles ``head_hit`` moves
                                                            only the port-1 address of the stream table while port 1 is
                                                            disabled, and neither the macro nor the write collision check
                                                            uses that address then. This holds for every input sequence,
                                                            including ones that break the beat order of the Linnet-ISF
                                                            interface, section 4.2. ``make check-mutant-proof`` proves
                                                            both steps by module with Yosys's equivalence passes.
3    ``pick[1]`` enters ``after_pick[s]`` inverted for      A waiting stream s is taken ahead of the streams after a pick
     one stream s from 2 up, which the check does not       later than s, and with the pick at 1 and the streams between
     name, so stream s counts as after every pick but       them idle it is passed over once and taken at the next pick.
     that of stream 1 (isf_predictor.sv)                    A stream asks again no sooner than 17 cycles after its request
                                                            goes out, so stream s goes out of turn at most once in 17
                                                            cycles, and any other stream waits for a few more requests
                                                            than round robin gives. The vectors must hold at 24 streams,
                                                            where a visit round is 12 cycles longer than on the 12-stream
                                                            testbench, which leaves room for three more requests of 4
                                                            cycles per window. A cycle model of the pick, for s = 5 in an
                                                            earlier draw and not run again for this one, delayed no
                                                            stream by more than 36 cycles over 8 walked windows in 400
                                                            random loads. This rests on that model, not on a proof. The
                                                            order check of the predictor unit test (section 5.3) fails on
                                                            the mutant at 12 and 24 streams, but the mutant check runs
                                                            only the top-level testbench, on a flat netlist, and that
                                                            testbench may not reach inside the design.
10   ``request_dropped`` is never set (isf_apb.sv)          It matters only if ``request_seen`` falls and rises again
                                                            within one core access. Only ``presetn`` can do that. After
                                                            ``presetn`` falls at P, a new access opens no earlier than
                                                            P + 410 ns (250 ns minimum pulse, synchronizer, two settling
                                                            edges, start) and its request rises no earlier than
                                                            P + 450 ns, while the core access it could disturb is taken
                                                            by P + 3 core cycles and ends within about 8 (interface,
                                                            section 3.3), by about P + 150 ns. Port-1 reads delay a write
                                                            by a few cycles at most. The mutant needs a ``pclk`` about
                                                            three times the specified 25 MHz.
11   Port 1 of the read-out's banks reads in every cycle    Reads do not change the SRAM. The extra read data lands in the
     without a CCM read (isf_pool.sv)                       wrapper's held data three cycles later, where nothing takes it.
                                                            The CCM takes its data at step 20 from its own step-17 read,
                                                            and its four-bank read overwrites any earlier extra read. The
                                                            read-out takes its data once, three cycles after its request
                                                            is accepted.
19   A stream's enable sets its acknowledged flag in        The flag is read only by a move of a valid flow state
     place of clearing it (isf_header.sv)                   (``peer_step`` needs ``peer_move``, which needs
                                                            ``flow_valid``), and the enable clears ``flow_valid`` in the
                                                            same cycle. The only write that makes the flow state valid
                                                            again is a write of its own stream, and that write is no
                                                            copy of R (``keep_flag`` needs ``flow_valid``), so it sets
                                                            the flag from ``end_held`` whatever the enable left. The
                                                            mutant is equivalent, and the check's proof, limited to
                                                            20 s of CPU time, does not decide it.
95   ``write_valid`` is inverted in the write-stage term    ``write_close_hit`` is set only in the cycle after an
     of ``pick_discard``, so a slot event decided in the    operation, while ``write_valid`` is high, so the inverted term
     cycle after the close of its frame is not treated as   is always 0. It matters only for a MIC result that the lane
     discarded (isf_aligner.sv)                             decides in the cycle after the operation that closes its
                                                            frame, since a CRC failure frees its slot either way. The
                                                            model keeps every close of a frame at least 4 cycles away from
                                                            the result interval of each of its bursts, and that interval
                                                            reaches 50 cycles past the CCM's budget (section 13.1). A
                                                            result after the close meets the discard flag that the close's
                                                            write stage sets, and frees its slot without a slot event. A
                                                            result before the close reaches the lane after it only if
                                                            other operations hold the lane for longer than that margin, a
                                                            load that no vector set comes near, and the generator cannot
                                                            place that cycle. The aligner unit test, case after, moves a
                                                            flush across a good result cycle by cycle and checks the
                                                            frames that follow and the free slot count.
102  The access fields are reloaded from the hold           The hold registers change only when a new access opens, which
     registers in every cycle but the one that takes the    needs ``pready``, which needs the core's acknowledge, or after
     access (isf_regs.sv)                                   ``presetn``, which gives the same timing as mutant 10.
104  ``received_mic`` is also written in the FINISH cycle   Only ``tag_ok`` reads it, in FINISH, before those writes. Every
     and the first IDLE cycle after it (isf_ccm.sv)         later job that reads it passes through RUN, where byte j is
                                                            written again at step 20 of period ((L + j) >> 4) + 1, which
                                                            comes before FINISH because floor((L + 3) / 16) is at most
                                                            ceil(L / 16) for every length L. Jobs that skip RUN
                                                            (unencrypted, or shorter than 4 bytes) never read it.
===  =====================================================  ==============================================================

The second draw of the check (``--seed 2``) leaves three mutants that no stimulus within this specification can show at the ports, given in the following table with that draw's numbers.

===  =====================================================  ==============================================================
No.  Mutation                                               Why no port activity within the specification shows it
===  =====================================================  ==============================================================
7    ``access_write`` is loaded from the hold register in   It is read only in the execute step. There it holds the write
     every cycle but the one that takes the access          flag of the hold register as the cycle before the take saw
     (isf_regs.sv)                                          it, which is the flag of the access taken, because the flag
                                                            is set one ``pclk`` cycle before the request rises and two
                                                            ``clk`` stages before the core sees it. The flag changes
                                                            during an access only when a new access opens, which needs
                                                            ``pready``, which needs the core's acknowledge, or after
                                                            ``presetn``, which gives the same timing as mutant 10 of the
                                                            default draw.
21   A claim in framing context 6 writes ``record_sn`` of   A framing context is taken at the claim of a PDU and freed at
     context 4 instead (isf_header.sv)                      the end of that PDU or at the refusal at c7, the same events
                                                            that set and clear the busy flag of its pair, so the contexts
                                                            in use belong to different busy pairs (section 6.2). A claim
                                                            needs its own pair free, which at 12 streams leaves at most
                                                            five other pairs busy. The claim takes the lowest free
                                                            context, which is therefore at most 5, so the write of
                                                            context 6 never takes place. The header unit test, case
                                                            context_six, opens seven pairs at 24 streams and checks that
                                                            the SN of a CIS PDU in context 6 reaches the flow state.
95   ``csa_rsp_valid`` is never reset (isf_csa2.sv)         It takes ``valid[14]`` at every ``clk`` edge, and the core
                                                            reset clears the valid flags of the whole pipeline. The
                                                            internal core reset rises at the second ``clk`` edge after
                                                            ``rst_n`` (Linnet-ISF interface, section 3.2), so at least two
                                                            edges load 0 into it while the predictor, its only reader, is
                                                            still held in reset. Only ``test_mode``, which must be low in
                                                            functional mode, bypasses the synchronizer.
===  =====================================================  ==============================================================

The third draw of the check (``--seed 3``) leaves the mutants in the following table, which no stimulus within this specification can show at the ports. The numbers are those of that draw.

===  =====================================================  ==============================================================
No.  Mutation                                               Why no port activity within the specification shows it
===  =====================================================  ==============================================================
1    ``slot_free`` keeps the slot claimed in the write      A new PDU can start at most every second cycle (section 6.1),
     stage in the free list (isf_aligner.sv)                so claims are at least two cycles apart, and the slot that one
                                                            claim takes is in the slot table when the next is decided.
                                                            Only ``free_count`` changes, which is one slot too high in the
                                                            cycle after each claim's write stage. STATUS.free_slots takes
                                                            that count at a core cycle that the Linnet-ISF interface,
                                                            section 6.1, leaves open within an access of up to 16 ``pclk``
                                                            cycles, so no read can be placed on that cycle. The aligner
                                                            unit test, case bypass, presents claims in consecutive cycles,
                                                            gives two of them one slot and fails.
12   The clock gate of loop register word 1 of stream 1     The word then takes its write at the falling edge in the
     (sub_interval) takes ``clk`` inverted (isf_regs.sv)    middle of the execute step instead of the rising edge at its
                                                            end, with the same data, which is held through the step. Two
                                                            registers sample the word at that rising edge. The read-back
                                                            register is loaded in every cycle, so the response of the
                                                            write itself carries the new value instead of the old one,
                                                            but ``prdata`` of a write is defined neither by APB3 nor by
                                                            the Linnet-ISF interface. The predictor selects the loop
                                                            parameters of a stream in the cycle before its visit, so a
                                                            write executed in that cycle applies at that visit instead
                                                            of one visit later. Both timings lie within the 60 cycles in
                                                            which a write takes effect (section 13.2), and the vectors
                                                            keep every write away from a read of its word (section
                                                            13.4). The APB unit test, case word_edges, writes every word
                                                            and checks that none changes away from a rising ``clk``
                                                            edge.
20   The reload pick outside a running reload starts at     Only the order of reloads pending together changes. They still
     the highest pending stream, not the lowest             run in consecutive cycles, each within ``N_STREAMS`` - 1 cycles
     (isf_aligner.sv)                                       of its place in the correct order. A reload decides from its
                                                            own stream's record alone, and frames of different streams may
                                                            leave in any order (Linnet-ISF interface, section 5.2). Slot
                                                            events wait behind the reloads, and a stream that was just
                                                            enabled has no claim or flush request before its first window
                                                            (section 13.4). The frame read of a CCM job can fall between
                                                            two reloads, and it reads the base and BN, which a reload
                                                            leaves unchanged. Whether a queued job of the reloaded stream
                                                            is dropped before the CCM depends on the reload's cycle, which
                                                            the STREAM_EN write sets only to within 60 core cycles (section
                                                            13.2). It changes no specified output of the aligner, so no
                                                            unit test covers it.
109  The frame of framing context 6 is loaded from          Context 6 is never taken at 12 streams, as the row of
     ``claim_frame`` in every cycle, not only at a claim    mutant 21 of the second draw shows, and the frame of a
     in that context (isf_header.sv)                        context is used only at the end of an accepted PDU open in
                                                            it. The header unit test, case context_full, puts a CIS PDU
                                                            in context 6 at 24 streams with two decisions after its
                                                            claim, and checks the payload counter at its end of PDU and
                                                            the number of the copy that follows.
111  A PDU that passes every check but finds no free        Its claim is still withheld. A PDU reaches the context check
     framing context is not counted as a slot overflow      only with its own pair free, so at 12 streams at most five of
     (isf_header.sv)                                        the eight contexts are in use and one is always found (row
                                                            of mutant 21 of the second draw). The header unit
                                                            test, case context_full, fills all eight contexts with eight
                                                            pairs at 24 streams and checks that the PDU of a ninth pair
                                                            is counted as a slot overflow and not claimed.
===  =====================================================  ==============================================================

The fourth draw of the check (``--seed 4``) leaves the mutants in the following table, which no stimulus within this specification can show at the ports. The numbers are those of that draw.

===  =====================================================  ==============================================================
No.  Mutation                                               Why no port activity within the specification shows it
===  =====================================================  ==============================================================
0    The reload pick made while a reload runs takes the     This is the pick that follows a running reload, and mutant 20
     highest pending stream, not the lowest                 of the third draw changes the other one. The select and the
     (isf_aligner.sv)                                       stream number move together, so only the order of three or
                                                            more reloads pending together changes, and they still run in
                                                            consecutive cycles. The argument for mutant 20 of the third
                                                            draw applies unchanged. It changes no specified output of the
                                                            aligner, so no unit test covers it.
3    Bit 1 of the partial product ``partial_low`` is stuck  The index product adds ``partial_middle`` two bits up and
     at 0 (isf_csa2.sv)                                     ``partial_high`` four bits up, so its two lowest bits are
                                                            those of ``partial_low`` and carry nothing into bit 2. Only
                                                            bits 21 to 16 of the product are used, as the scaled index, so
                                                            no channel identifier, counter or channel map gives a
                                                            different channel. No unit test can show it either, since no
                                                            output of ``isf_csa2`` changes.
8    ``discard`` keeps its value when the answer arrives,   ``discard`` is set only by a load of a stream whose channel
     so once set it stays set until the next load           request is out. A load needs a STREAM_EN write that clears the
     (isf_predictor.sv)                                     stream's bit and a later one that sets it. The stream makes no
                                                            request once the first write has executed, and the answer to
                                                            its last request arrives 16 core cycles after the request, so
                                                            the load would have to come within 15 core cycles of the first
                                                            write. Between the two writes lie the acknowledge through the
                                                            two-stage ``pclk`` synchronizer, ``pready``, the setup and
                                                            access phases of the second write, its request and the
                                                            two-stage ``clk`` synchronizer, at least 6 ``pclk`` and 5
                                                            ``clk`` cycles (307 ns, 23 core cycles). An APB reset only
                                                            lengthens this, as the row of mutant 10 of the default draw
                                                            shows, and a core reset clears the request. The mutant needs a
                                                            ``pclk`` of about 45 MHz. The predictor unit test, case
                                                            discard, reloads a stream with its request out and checks that
                                                            its later windows open with their channels.
10   The clock gate of loop register word 7 of stream 11    As for mutant 12 of the third draw, the word takes its write
     (bits 38 to 32 of ``event_start``) takes ``clk``       at the falling edge in the middle of the execute step, with
     inverted (isf_regs.sv)                                 the same data. The read-back register then gives the new value
                                                            in the response of the write itself, whose ``prdata`` is
                                                            undefined. The only other reader is the window load of the
                                                            predictor, in the cycle after a STREAM_EN write, which
                                                            executes at least 23 core cycles after any earlier access (row
                                                            of mutant 8). The APB unit test, case word_edges, writes every
                                                            word of all 16 streams, this word included, and fails with
                                                            this mutant.
101  ``p0_read_q`` of the group table's wrapper is stuck    Port 0 of the group table serves only APB accesses to
     at 1, so the wrapper takes the port-0 output of the    TBL_GROUP. The data of a read reaches the wrapper's output at
     macro in every cycle (isf_sram_256x32.sv)              the third edge after the request, and the response register of
                                                            ``isf_apb`` takes it at the next edge, at which the mutated
                                                            wrapper still holds it. Every read therefore returns the same
                                                            value. Between reads the output follows the macro's undefined
                                                            output, which only the response of a write carries, and
                                                            ``prdata`` of a write is defined neither by APB3 nor by the
                                                            Linnet-ISF interface. The SRAM wrapper unit test checks the
                                                            read data of both ports in every cycle between reads and fails
                                                            with this mutant.
===  =====================================================  ==============================================================

13.6 Read-out stall cases
~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 tests/cases/stall/make_cases.py`` writes the stall cases in the vector format of section 13.2, and ``make check-stall`` runs each of them with the signed-off testbench as the errors scenario. Case ``reset`` runs under the testbench's reset run instead, which pulses ``presetn`` and then ``rst_n`` at 15 to 35% and 55 to 75% of the case, both resets at 30 to 70%, and ``rst_n`` inside a long PDU, and replays the case in full after each cut. The expected frames and statistics are those of the model's run with the stall, and the generator refuses a case that breaks the stall property of section 13.1 or does not give the outcome that it is written for. Every case uses stream 6 (BN 1 or 2, NSE 4, or 2 in ``reset``, ISO interval 640 cycles) unless stated otherwise, and frames a0, a1 and so on are numbered from the first event. The cases are listed in the following table.

========  =====================================================================
Case      Content
========  =====================================================================
complete  Frames a0 to a7 fill the frame queue, and a8 completes against it
          and is held, then sent complete. STAT7 reads 0 during the stall.
fifo      Flushed frames fill the queue, and the flushes of a8 to a19 are
          taken during the stall. STAT8 reads 0 during the stall.
late      As complete, with three more copies of a8's burst after a8 is
          held, each answered late.
mic       The MIC of a8's last burst fails after a8 is flushed and held.
          The result is discarded and counted in STAT5.
toggle    The stream is disabled while a8 is open, its anchor and event_start
          are moved to a12, and it is enabled again. The reload holds a8,
          and the claims of a12 overflow until the move.
streams   All 12 streams, BN 1, NSE 1, 180 cycles apart, and a stall of
          10,000 cycles (2.8 ISO intervals of 3,600 cycles). Every stream
          holds a frame, and 16 claims overflow.
overflow  Frame a8 is held while a9 is open. A claim into a9 is taken and
          completes it as a second held frame, and the claims that would
          open a10 and a11 overflow.
cascade   With room for one frame, the claim of a11 that would close a9 with
          a complete a10 overflows. The flush of a9 then holds both, and a
          later copy of a10 is answered late.
pair      Two held frames behind eight empty frames, so that a move can find
          room for one frame or for two.
reset     A stall over 25 to 85% of the case, under the resets of the
          testbench's reset run. Ten claims overflow.
========  =====================================================================

13.7 Aligner model
~~~~~~~~~~~~~~~~~~

``make model`` checks a cycle-level Murphi model of the aligner with rumur. It contains the operation lane with its decision and write stages and the bypass of section 9.4, the stream records with their open and held frames, the slot table, the parked slots and their takes, the CCM job queue, the flush queue and the frame queue. Flush requests and slot events are decided when the lane takes them, and the move is picked round robin in the cycle before it runs. The read-out releases its head frame in any cycle it chooses, so every stall pattern is explored. Claims and flush requests arrive at most every second cycle each, and a claim may carry any lead, which the model reduces to three classes (at most 1, 2, and 3 or more). A stream that is not open takes no claim after its flush of the last frame, because no later flush would close the frame that the claim opens. Once the inputs are spent, every unit answers at once, and a cycle that changes nothing is reported as a deadlock.

A claim parks as section 9.2 gives, in a parking table whose size is given as Park below. The take is served after the move, for the lowest parked slot that waits with its frame at most B + 1 of an open stream, and it is decided against the record as the lane reads it, which the RTL ensures by waiting while the stream is in the write stage. The inputs keep the condition of section 9.2 under which a frame cannot close before its parked copy is taken: while a parked slot of frame F has not been taken or freed, no flush of F or above is requested, no claim of lead at most 2 opens its stream or moves its base above F, and a flush also waits while a claim could still open the stream. No copy parks after the flush of its frame, since it would come after the watermark.

The model is checked at the sizes given in the following table. The flush queue holds one request and the pool two slots at every size. Parking is left out at the two-stream size of BN 2, where a trial with a parking table of one entry had not finished after nine minutes, and the second two-stream size covers it with two streams. The whole check, with the damaged copies below, takes about fifteen minutes on two threads.

=======  ==  ======  ===========  ======  ====  ==========  =====
Streams  BN  Frames  Frame queue  Claims  Park  States      Time
=======  ==  ======  ===========  ======  ====  ==========  =====
2        2   2       2            3       0     16,706,261  562 s
2        1   2       1            3       1     4,019,965   117 s
1        1   3       1            3       1     277,245     7 s
1        1   3       2            4       1     931,620     23 s
1        1   4       1            3       1     907,654     23 s
=======  ==  ======  ===========  ======  ====  ==========  =====

The two-stream sizes cover the round robin of the move, and the first the move of two frames. A completion that is held needs a frame queue filled by other frames, and a claim that closes frames needs frame 2, so both are reached at the one-stream sizes. So is a complete B + 1 that waits over an unopened base until the flush of B closes it or an accepted claim for B opens the base below it. A claim refused because its stream holds a frame is reached with the frame queue of one, and a claim for B + 2 that closes B and a complete B + 1 into the queue with the frame queue of two. A claim for B + 3, and a claim for B + 2 over an unopened base, need frame 3 and are reached only with four frames, where a claim also moves the base while no frame is open. A copy parks on a stream that is not open at every size with parking, and above B + 1 from three frames on. The takes that open a frame, complete the base, find the burst received or pending, wait over a held frame or find their frame below B, and a copy refused with a free slot because the parking table is full, are each reached at the one-stream sizes.

The properties in the following table are checked in every state between two cycles or at the step named.

==============================  ===========================================================
Property                        Check
==============================  ===========================================================
Slot ownership                  A pending bit of an open or held frame has exactly one live
                                slot, a received bit exactly one frame slot of that frame,
                                and a read-out slot belongs to a queued frame of its stream
                                and number. The CCM and job queue hold CCM slots only.
                                Parked slots belong to no frame until their take.
Content at close                A held frame reaches the move with the received bits it had
                                when it closed. A sent frame carries exactly the bursts of
                                its read-out slots, with the flushed bit set when a burst is
                                missing.
Results before a flush          No frame closes while a good MIC result of it has reached
                                a free lane without being taken.
Parked copies                   A parked slot with a good result is freed at a take only
                                when its burst has been received in its own frame, by its
                                take or by another copy, so its payload leaves in its own
                                frame.
Entry order                     A frame enters the frame queue above every queued frame of
                                its stream and below every frame the stream still holds.
Queues                          Neither the frame queue nor the flush queue overflows.
Held frames                     A stream holds at most two frames, with consecutive numbers
                                below B, never in an entry of an open frame.
Base frame                      The base frame of a stream is never complete while open,
                                so a complete frame waits only as B + 1 over a base that
                                is unopened or incomplete.
Deadlock                        With the inputs spent, every slot returns to the free list,
                                except a parked slot of a stream that never opened, and
                                every held frame is sent.
==============================  ===========================================================

Every check is seen to fail on a damaged copy of the model, run at one stream with a frame queue of one and a parking table of one entry. The damaged copies are given in the following table.

=======================  =================================================  ================================
Case                     Damage                                             Error reported
=======================  =================================================  ================================
upper_held_first         The move sends the upper of two held frames first  Frames enter out of order
flush_waits              A flush waits at its source for room in the frame  Flush queue overflow
                         queue, as before the back-pressure change
event_waits              A slot event waits while the frame queue is full,  Frame closed without a result
                         as before the back-pressure change                 that reached the lane
claim_over_held          A claim that opens a frame is taken while its      Held frame in an open entry
                         stream holds one
held_results             A held frame keeps its pending PDUs and moves      Held frame changed after its
                         once they have finished                            close
move_never               The move is never offered                          Deadlock
base_alone               The completion of B closes it alone and leaves a   Base frame complete while open
                         complete B + 1 open
parked_freed             A take frees its parked slot instead of opening    Good parked copy freed without
                         its frame                                          its payload
=======================  =================================================  ================================

The model leaves out the reload of an enabled stream (lane source 4), the frame read of a CCM job (source 2), CTRL.enable, STREAM_EN, the core reset, MIC-fail bits, first timestamps and a change of BN. Of parking it leaves out the visit of the parking table in turn, the registered frame relation, the one-cycle lag of a freed entry, the timing bound of section 9.2, which its inputs assume, and the counting of parked copies. The flush queue check holds flush requests to the rate of the claims at a queue of one entry, and does not derive the bound for eight entries and ``N_STREAMS`` streams.

13.8 CIS direction model
~~~~~~~~~~~~~~~~~~~~~~~~

``make model`` also checks a message-level Murphi model of the central direction of one CIS at BN 2, FT 2 and NSE 3 over four events, with its slot claims, CCM jobs and flushes. The central sends each payload from event 0 until the peripheral acknowledges it or it reaches its flush point, and the SN of payload p is p mod 2. A follower that joins later is the same follower missing the first events. In every subevent the follower may miss the central PDU, take it with a bad or good CRC, take a copy whose MIC fails or refuse the claim of a good copy as a slot overflow, and it may take the peripheral's PDU or check it at a refused claim. The follower numbers the central PDUs by the table of section 7.2, moves the flow state on the peripheral's NESN, sets the flag at the start from the pair's last claimed PDU, and lets a refused copy write a valid flow state (section 6.4). The peripheral direction, whose flag at the start comes from the central PDU of the same subevent, is not modelled.

The properties in the following table are checked at every capture or in every state.

==================  ===================================================================
Property            Check
==================  ===================================================================
Numbering           Once a correctly numbered good copy has written R, a good copy of R
                    or of the payload after R keeps its own number. So does a good copy
                    whose previous payload the follower has seen the peripheral take,
                    while the peripheral has taken at most one payload between any two
                    of its PDUs that the follower took since R was written. The write
                    of R counts as such a PDU that expects R, and when the write makes
                    the flow state valid, the peripheral's PDU just before it in its
                    event counts instead, if the follower took it. So does a good copy
                    of the payload after the last correctly numbered copy that was
                    taken or checked at a refused claim.
Copy at the bound   A good copy sent at the bound of its subevent keeps its own number
                    when it finds no valid flow state. Under the condition on the
                    peripheral's PDUs above, it also keeps it once R is at or above the
                    payload of the copy that wrote it.
Acknowledged flag   While the flag is set, the peripheral has taken R.
==================  ===================================================================

A first capture is numbered at the bound of its subevent. It is right when the central sends in step, and otherwise too high by the payloads that the central is behind, so the numbering property starts at the first correctly numbered copy, and the bound property shows that a central that was behind comes right at its first copy sent at the bound.

The condition on the peripheral's PDUs is needed, because the follower cannot see every change of the peripheral's NESN. Without it the model reaches a misnumbered copy whenever the peripheral's NESN changes twice between two of its PDUs that the follower takes, counting the write of R as above. The first change goes unseen in four ways. The follower misses the peripheral's PDU that acknowledges a payload, a payload reaches its flush point without the peripheral taking it, the PDU that makes the flow state valid carries a payload that the peripheral has already taken while the follower did not take the peripheral's PDU just before it in its event, or a retransmission of R brought down to the bound after a first capture numbered too high clears the flag of a payload that the peripheral holds. The second change is a payload that the peripheral takes or that reaches its flush point. With all four excused the model finds no error, and with any one of them not excused it finds one.

The check covers 2,380,601 states in 68 s. Every check is seen to fail on a damaged copy of the model, as the following table shows.

=================  =======================================================  ==================================
Case               Damage                                                   Error reported
=================  =======================================================  ==================================
reference_fixed    The peripheral's NESN sets the flag but never moves R    Good copy misnumbered
flag_ignored       A NESN equal to the SN of R moves R whatever the flag    Reference payload behind the peer
flag_kept          A write of the flow state leaves the flag                Reference payload behind the peer
flag_cleared       A move of R clears the flag                              Good copy misnumbered
sn_kept            A move of R keeps the SN of R                            Reference payload behind the peer
refused_unchecked  A claim refused as a slot overflow writes no flow state  Good copy misnumbered
copy_clears_flag   A copy of R clears the flag                              Good copy misnumbered
no_clamp           A number above the bound of its subevent is kept         Good copy misnumbered at the bound
first_at_floor     The first number is the floor instead of the bound       Good copy misnumbered at the bound
clamp_copy         A number brought down to the bound counts as a copy      Reference payload behind the peer
                   when it equals R
held_ignored       The write that makes the flow state valid always         Good copy misnumbered
                   clears the flag
held_any_subevent  The flag at that write comes from any earlier            Reference payload behind the peer
                   peripheral PDU of the event
held_any_event     The flag at that write comes from the peripheral PDU     Reference payload behind the peer
                   of the subevent before, in any event
=================  =======================================================  ==================================

The model runs on two threads, so the first error that a damaged copy reaches can differ between runs. Where both numbering checks can stop it, the case expects the text that both messages begin with.

14 Limitations
--------------

The follower has the following known limitations.

* The NPI bit is not interpreted (section 7.2).
* The two streams of a pair share CRC init, key index, IRC and PTO. BISes of one BIG whose CRC init or IV differ use separate pairs.
* A read-out stall drops PDUs as slot overflows once a stream holds a closed frame or the 32 slots are taken (section 9.3). The frames that are sent are those of the same input without the stall in which the refused PDUs are refused at their claims, except where the stall delays the take of a parked copy past the flush of its frame (section 9.2). A refused CIS PDU still moves a valid flow state when its CRC passes (section 6.4), so only the refused payloads are lost.
* A CIS PDU that finds no free framing context, or that is refused as a slot overflow before its stream has a valid flow state, is not checked for its CRC and counts as a missed payload in section 7.2. The first needs eight other pairs busy at once, so it cannot happen at 16 streams or fewer.
* Two changes of a peer's NESN between two of its PDUs that the follower takes cannot be seen, and they leave the reference payload of section 7.2 one behind the peer. This happens when a payload is missed together with the peer's PDU that acknowledges it, and when a payload reaches its flush point without the peer taking it and the peer takes the next before the follower takes a PDU of the peer. R is also left one behind when the PDU that makes its flow state valid carries a payload that the peer already holds while the follower did not take the peer's PDU just before it in its event, or when that PDU is a central PDU in subevent 0, because no flag is then set (section 7.2). The next payload with the SN of R is then taken as its retransmission while R is not yet past its flush point, so the later payloads of that direction are numbered two too low and fail their MIC, until the stream is enabled again or its payloads fall back to their flush point.
* A CIS sender that is still behind, sending a payload of an earlier event, at the first PDU of its stream that the follower takes is numbered too high by the payloads that it is behind, until it sends a PDU in step (section 7.2). Those payloads fail their MIC. The PDU that the bound brings down to its own number clears the acknowledged flag, as every write other than a copy of R does, so when the peer already holds that payload, R is left one behind as in the entry above.
* At most 16 pre-transmitted BIS copies are parked at a time (section 9.2). A copy refused for that reason is lost when no other copy of its payload, its own included, is captured.
* The take of a parked copy is bounded by 33 cycles plus the operations that the lane serves meanwhile, and nothing holds back the operation that closes its frame (section 9.2). A stream that walks its windows behind the watermark can flush the frame 48 cycles after bringing it to B + 1, so a parked copy can be lost when the lane is busy, and so can one whose take a read-out stall delays. A parked copy of a stream that never opens keeps its slot and parking entry until the stream is reloaded.

15 References
-------------

The design relies on the following documents.

* Bluetooth Core Specification, Vol 6, Part B, Section 3.1.1 (CRC generation)
* Bluetooth Core Specification, Vol 6, Part B, Section 4.4.6 (broadcast isochronous streams)
* Bluetooth Core Specification, Vol 6, Part B, Section 4.5.8.3 (Channel Selection Algorithm #2)
* Bluetooth Core Specification, Vol 6, Part B, Section 4.5.13 (connected isochronous streams)
* Bluetooth Core Specification, Vol 6, Part C (sample data)
* Bluetooth Core Specification, Vol 6, Part E (link layer security)
* FIPS-197, Advanced Encryption Standard, Appendix C.1
* NIST SP 800-38C, Recommendation for Block Cipher Modes of Operation, the CCM Mode, Appendix C
