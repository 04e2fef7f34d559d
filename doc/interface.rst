Linnet-ISF interface
====================

1 Design
--------

Linnet-ISF is one block, ``linnet_isf``, with four interfaces. The demodulator bank delivers captured PDUs on a 32-bit AXI4-Stream at the west edge. Completed and flushed frames leave on a 64-bit AXI4-Stream at the east edge. Configuration, statistics and the three tables are reached through APB3 on the north edge, where the scan ports also sit. All following is done in the core clock domain (``clk``). The APB side (``pclk``) holds one access at a time and hands it to the core through a four-phase request and acknowledge handshake.

The block has one parameter, ``N_STREAMS``, the number of tracked streams. It is 12 in this build and may be any even number from 12 to 24. A tracked stream is one BIS or one direction of a CIS. Streams 2p and 2p+1 form pair p. The two directions of a CIS are always one pair, with the central-to-peripheral direction in stream 2p.

2 Ports
-------

The ports are listed below in the order of the module header. Every port is a scalar or a packed vector, and every input is registered before use.

=================  ===  =====  =====  ======================================================
Port               Dir  Width  Clock  Function
=================  ===  =====  =====  ======================================================
``clk``            in   1      .      Core clock, 75 MHz
``rst_n``          in   1      async  Core reset, active low
``pclk``           in   1      .      APB clock, 25 MHz, asynchronous to ``clk``
``presetn``        in   1      async  APB reset, active low
``s_axis_tdata``   in   32     clk    Demodulator word (section 4)
``s_axis_tuser``   in   40     clk    Timestamp [31:0], channel [37:32], PHY [39:38]
``s_axis_tkeep``   in   4      clk    Valid bytes of the last beat of a PDU
``s_axis_tlast``   in   1      clk    Last beat of a PDU
``s_axis_tvalid``  in   1      clk    Beat valid
``s_axis_tready``  out  1      clk    High whenever the core is out of reset
``m_axis_tdata``   out  64     clk    Read-out word (section 5)
``m_axis_tkeep``   out  8      clk    Valid bytes of the beat
``m_axis_tuser``   out  4      clk    Beat type
``m_axis_tlast``   out  1      clk    Last beat of a frame
``m_axis_tvalid``  out  1      clk    Beat valid
``m_axis_tready``  in   1      clk    Host accepts the beat
``psel``           in   1      pclk   APB select
``penable``        in   1      pclk   APB access phase
``pwrite``         in   1      pclk   APB write
``paddr``          in   12     pclk   Byte address, bits [1:0] ignored
``pwdata``         in   32     pclk   Write data
``prdata``         out  32     pclk   Read data, 0 when ``pslverr`` is high
``pready``         out  1      pclk   End of the access
``pslverr``        out  1      pclk   Access refused, valid with ``pready``
``scan_en``        in   1      .      Scan shift enable
``test_mode``      in   1      .      Bypasses reset synchronizers, opens clock gates
``scan_in``        in   8      .      Scan chain inputs (7 chains on ``clk``, 1 on ``pclk``)
``scan_out``       out  8      .      Scan chain outputs
=================  ===  =====  =====  ======================================================

In functional mode ``scan_en`` and ``test_mode`` must be low. ``scan_out`` is driven only after scan insertion and is low in the RTL.

3 Clocks and resets
-------------------

3.1 Clocks
~~~~~~~~~~

``clk`` has a period of 13.333 ns and ``pclk`` a period of 40 ns. The two clocks have no phase or frequency relation. In scan shift both clocks run at 40 ns. Capture time, all schedule arithmetic and every latency in this document count ``clk`` cycles.

3.2 Behaviour of each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain, so the internal reset rises at the second rising edge of its clock after the pin rises. ``s_axis_tready`` is registered behind the core reset and rises at the third rising edge of ``clk`` after ``rst_n`` rises, so the first beat can be taken at the fourth edge. A release of ``rst_n`` inside the setup and hold window of ``clk`` can add one cycle. The core reset (``rst_n``) and the APB reset (``presetn``) act independently, as the following table shows.

=======================  ===========================================================  ===================================================
Item                     ``rst_n`` low                                                ``presetn`` low
=======================  ===========================================================  ===================================================
Cleared                  CTRL, STREAM_EN, loop registers, statistics, ``now`` and     APB state machine, request flag, abort synchronizer
                         ``now_valid``, schedule, flow state, open and held frames,
                         frame queue, free slot list, CCM jobs, read-out
Kept                     Stream table, group table and key memory contents, APB hold  Everything in the core
                         registers
Keeps running            APB side (every core access ends with ``pslverr``)           Core: ingest, schedule, decryption, read-out
``s_axis_tready``        0, no beat is taken                                          Unchanged
``m_axis_tvalid``        0, a frame in progress is abandoned                          Unchanged
``pready``, ``pslverr``  Access ends with ``pready`` and ``pslverr`` high             0, no access completes
=======================  ===========================================================  ===================================================

The core reset clears its control state asynchronously. Data-path registers with no control meaning (the lookahead buffer, hold registers) are not reset. The SRAM contents survive both resets, except for the case of section 3.4.

After a core reset every register reads as 0 except ID, N_STREAMS and STATUS.free_slots, which reads 32. Software must write the loop registers and STREAM_EN again before following resumes. The tables and keys need not be rewritten.

A frame cut off on ``m_axis`` by a core reset is not completed. The next beat after the reset is a frame descriptor (``m_axis_tuser`` = 1), which is how the host recognizes the truncated frame. On ``s_axis``, the first beat of each channel after a core reset is taken as the access-address word of a new PDU. The remaining beats of a PDU that the reset cut in two are therefore discarded up to its ``tlast`` and normally counted as an address miss.

3.3 Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must stay low long enough to clear every synchronizer and handshake that crosses to the other domain.

A core reset must end any open APB access before the core leaves reset, or the core could still perform a request that the APB side reports as refused. The abort flag (core reset seen in the ``pclk`` domain) takes up to one ``pclk`` cycle to the first sampling edge and two cycles through its synchronizer. The APB state machine then needs one cycle to end the access and drop the request. That is 4 ``pclk`` cycles (160 ns). The core then releases its reset synchronizer and its request synchronizer, two ``clk`` stages each, with the request already low at their input, which adds 4 ``clk`` cycles (53.3 ns). The sum is 213.3 ns.

An APB reset must let the core finish the access it has sampled and drop its acknowledge before the APB side samples the acknowledge again. The core sees the request fall after at most 3 ``clk`` cycles, finishes a table access within 4 cycles (one arbitration hold and the three-cycle wrapper latency) and drops the acknowledge in the next cycle, 8 ``clk`` cycles (107 ns) in all. The acknowledge synchronizer on the APB side is held at 0 until ``rst_apb_n`` rises, two ``pclk`` cycles (80 ns) after ``presetn``, so 27 ns of ``presetn`` would suffice. The same 4 ``pclk`` plus 4 ``clk`` cycles are specified for symmetry.

The resulting minimum lengths are given in the following table. They also hold when both resets are low together, in either order of release.

===========  =========================  =======
Reset        Derivation                 Minimum
===========  =========================  =======
``rst_n``    4 x 40 ns + 4 x 13.333 ns  250 ns
``presetn``  4 x 40 ns + 4 x 13.333 ns  250 ns
===========  =========================  =======

3.4 Accesses cut off by a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome of an APB access that meets a reset depends on how far the access had come. The following table gives every case.

=====================================================  ========================================================  ===========================================================
Case                                                   APB result                                                Effect in the core
=====================================================  ========================================================  ===========================================================
``rst_n`` asserts before the core sampled the request  ``pready``, ``pslverr`` = 1, ``prdata`` = 0               None
``rst_n`` asserts after the core sampled a write       ``pready``, ``pslverr`` = 1                               Undefined for the addressed word only. No other word
                                                                                                                 changes.
``rst_n`` asserts after the core sampled a read        ``pready``, ``pslverr`` = 1, ``prdata`` = 0               None
``rst_n`` asserts as the acknowledge crosses to APB    Normal completion or ``pslverr``, up to 4 ``pclk``        A write takes effect and a read returns its data when the
                                                       cycles after ``rst_n`` falls                              access completes normally
Access begins while the core is in reset               ``pready``, ``pslverr`` = 1, 2 to 3 ``pclk`` cycles       None
                                                       after the access phase begins
Access begins less than 250 ns after ``rst_n`` rises   Either ``pslverr`` or normal completion                   None after ``pslverr``, normal otherwise
``presetn`` asserts during an access                   Access abandoned, no ``pready``                           A write already sampled by the core takes effect. A sampled
                                                                                                                 read completes and its data is dropped.
Access begins while the APB side is in reset           Held with ``pready`` low, then completes normally         Normal
=====================================================  ========================================================  ===========================================================

From 250 ns after ``rst_n`` rises, every access completes normally.

4 Demodulator stream
--------------------

4.1 Beat format
~~~~~~~~~~~~~~~

A PDU arrives as a sequence of beats of one channel. Beat 0 carries the access address and the capture timestamp. The PDU bytes that follow the access address (header, payload and CRC) are packed four to a beat in little-endian order. The fields are listed in the following table.

======================  ===========================================================
Field                   Content
======================  ===========================================================
Beat 0 ``tdata``        Access address, bit 0 first on air
Beat 0 ``tuser[31:0]``  Capture time of the start of the access address, in ``clk``
                        cycles
Beat 1 ``tdata``        Header byte 0 in [7:0], header byte 1 (length) in [15:8],
                        payload bytes 0 and 1 in [31:16]
Later beats             Four PDU bytes each, lowest byte in [7:0]
``tuser[37:32]``        Channel index 0 to 39, on every beat
``tuser[39:38]``        PHY, not used by the follower
``tkeep``               Valid bytes of the last beat (low bytes, contiguous). 4'hF
                        on other beats.
``tlast``               Set on the last beat
======================  ===========================================================

A PDU with payload length L (the length byte, which includes the 4-byte MIC when the stream is encrypted) must have exactly L + 5 bytes after the access address, in 1 + ceil((L + 5) / 4) beats. Bytes of the last beat that ``tkeep`` marks invalid do not exist. An accepted PDU with any other byte count is a CRC error, and the length byte itself is not limited, because every length fits a 256-byte slot. The timestamp of beats after beat 0 is ignored, and beats with a channel index above 39 are ignored.

The CRC is the CRC-24 of the Bluetooth Core Specification, Vol 6, Part B, Section 3.1.1, with the pair's CRC init. The three CRC bytes follow the payload, least significant byte first. The ingest checks it as follows.

* The 24-bit register is loaded with the CRC init reversed, so that register bit 23 - i holds bit i of the CRC init.
* Every byte after the access address, the three CRC bytes included, enters least significant bit first. Each bit b shifts the register right by one, and the register is XORed with 0xDA6000 when b XOR the old bit 0 is 1.
* The PDU passes when the register ends at zero and the byte count is L + 5.

This gives the same verdict as comparing the register after the payload with the received CRC bytes. The steps over the CRC bytes are linear and invertible, and they clear the register exactly when the register and the received CRC are equal.

4.2 Beat order
~~~~~~~~~~~~~~

``s_axis_tready`` is high whenever the core is out of reset, so the demodulator never waits. Beats of different channels may interleave at word granularity, subject to the following rules.

* At most one PDU per channel is open (beat 0 seen, ``tlast`` not yet seen).
* Beats 0 and 1 of a PDU are presented in consecutive cycles.
* Beats of one PDU keep their order.

4.3 Delivery latency
~~~~~~~~~~~~~~~~~~~~

The core keeps capture time ``now``, which counts ``clk`` cycles. It is invalid after a core reset. The first beat 0 after the reset loads it with its timestamp plus CTRL.min_latency. From then on, a beat 0 whose timestamp plus min_latency lies ahead of ``now`` (signed 32-bit difference) raises ``now`` to that value, and otherwise ``now`` increments by one per cycle.

Beat 0 of a PDU must be presented no earlier than timestamp + min_latency and no later than timestamp + max_latency of its stream, both in terms of ``now``. A PDU presented later than that can find its window already closed and is then counted as a window miss. The remaining beats follow at the rate the demodulator receives them, and a PDU whose last beat comes after the flush of its frame is freed without entering the frame.

4.4 Outcome of a PDU
~~~~~~~~~~~~~~~~~~~~

Every PDU ends in one of the outcomes below, which the statistics counters of section 6.4 count. A PDU is accepted when its stream, window and slot are found, and an accepted PDU is checked for CRC and MIC. A CIS PDU whose claim is refused as a slot overflow after its direction has a valid flow state is checked for its CRC alone, so that a good CRC still moves that flow state. Until it ends, another PDU of its pair is a duplicate, and it is counted only as a slot overflow.

=============  ============================================================
Outcome        Condition
=============  ============================================================
Address miss   The access address matches no enabled stream, or CTRL.enable
               is 0.
Window miss    The timestamp lies in no window of the stream (or pair), the
               window's channel is not yet known, the channel differs from
               the window's, or the stream of the direction is not enabled.
Duplicate      Another PDU of the same pair is claimed and not yet ended, or
               the burst is already received or pending, or the frame is
               already closed (late).
Slot overflow  No free slot or no free framing context. A PDU whose claim
               would close frames also overflows when the frame queue has no
               room for them, a PDU whose claim would open a frame when
               its stream holds a closed frame (section 5.2), and a
               pre-transmitted BIS copy that would be parked while 16 slots
               are parked.
CRC error      Accepted, and the CRC fails or the byte count is not L + 5.
               The slot is freed.
MIC failure    Accepted, CRC good, encrypted, and the MIC fails. The slot
               is freed.
Received       Accepted, CRC good, MIC good or not encrypted. The payload
               joins its frame, or, for a pre-transmitted BIS copy ahead of
               the frames that its stream can open, waits parked in its
               slot until its frame can take it or has taken another copy.
Discarded      Accepted, but its frame was closed before its CRC or MIC
               result. The slot is freed.
=============  ============================================================

5 Read-out stream
-----------------

5.1 Frame format
~~~~~~~~~~~~~~~~

Each frame is sent as a sequence of 64-bit beats. Bytes are in little-endian order, and ``m_axis_tkeep`` is 8'hFF on every beat except a partial last payload beat. The beat types are identified by ``m_axis_tuser`` as the following table shows.

================  =====  ===========================================================
Beat              tuser  ``m_axis_tdata``
================  =====  ===========================================================
Frame descriptor  4'h1   [4:0] stream, [8] flushed, [15:12] BN, [23:16] received
                         mask, [31:24] MIC-fail mask, [63:32] timestamp of the first
                         received PDU, other bits 0
Frame number      4'h2   [38:0] frame number, other bits 0
PDU descriptor    4'h3   [3:0] burst index, [15:8] payload length without MIC,
                         [23:16] header byte 0 as received, [62:24] payload counter
                         [38:0], other bits 0
Payload           4'h4   Decrypted payload bytes, 8 per beat, MIC removed
================  =====  ===========================================================

A frame is one frame descriptor, one frame number beat, and then, for each received burst in increasing burst order, one PDU descriptor followed by ceil(length / 8) payload beats. A burst of length 0 has no payload beat. The last payload beat of a burst carries ``tkeep`` for its valid bytes only. ``m_axis_tlast`` is set on the last beat of the frame, which is the frame number beat when no burst was received.

The descriptor fields have the following meaning.

* The flushed bit is set when the frame was closed with fewer than BN bursts received.
* Bit b of the received mask is set when burst b is in the frame. Bit b of the MIC-fail mask is set when a copy of burst b failed its MIC while the frame was open. Both bits can be set for one burst.
* The timestamp is the capture time of the first PDU that entered the frame, in the order the CCM finished them. It is 0 when no burst was received.
* The frame number is the payload counter divided by BN, and the payload counter is frame number x BN + burst index.

5.2 Frame order
~~~~~~~~~~~~~~~

Frames of one stream leave in the order they closed, which is increasing frame number between two enables of the stream. A frame that completes while an older frame of its stream is still open waits until the older frame has been sent. Frames of different streams may leave in any order. A frame's slots return to the free list after its last beat.

The read-out honours ``m_axis_tready`` on every beat, and ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser`` and ``m_axis_tlast`` stay stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low. Back-pressure delays frames, and it can cause slot overflow at the input (STAT6) in two ways. Frames waiting to be sent hold their slots, and a stream whose closed frames wait for room in the read-out refuses every PDU whose claim would open a frame. A PDU of a frame that is already open is taken as usual. The frames that are sent, their order within each stream and the statistics are the ones that the same input gives with ``m_axis_tready`` held high when each PDU dropped in this way is refused at its claim as a slot overflow. The exception is a parked pre-transmitted BIS copy whose frame cannot open while its stream waits for room, when the flush of that frame comes first. The copy is then freed and its burst is missing from the frame (Linnet-ISF specification, section 9.2).

6 Configuration interface
-------------------------

6.1 APB access
~~~~~~~~~~~~~~

The slave follows APB3 with word accesses only. Every access crosses to the core, so every access has wait states. ``pready`` comes at most 16 ``pclk`` cycles after the access phase begins, including the return to idle of the previous handshake, and a write has taken effect in the core when ``pready`` is asserted. Hold registers for the address, the write data and the read data have no reset.

An access ends with ``pslverr`` high, ``prdata`` = 0 and no effect in the following cases.

* The address is not mapped.
* The address is a per-stream register of stream s >= N_STREAMS.
* A write goes to a read-only register other than the statistics counters.
* A read goes to the key window.
* The core is in reset (section 3.4).

6.2 Register map
~~~~~~~~~~~~~~~~

The register map is given in the following table. Offsets are byte addresses.

============  ============  ==================  =================================================
Offset        Name          Access              Content
============  ============  ==================  =================================================
0x000         ID            RO                  0x1515_0100
0x004         CTRL          RW                  Section 6.3
0x008         STATUS        RO                  Section 6.3
0x00C         NOW           RO                  Capture time ``now``
0x010         STREAM_EN     RW                  Bit s enables stream s (s < N_STREAMS)
0x014         N_STREAMS     RO                  N_STREAMS
0x020..0x040  STAT0..STAT8  RO, a write clears  Statistics counters (section 6.4)
0x100..       LOOP          RW                  8 words per stream s at 0x100 + 32s (section 6.5)
0x400..0x7FF  TBL_STREAM    RW                  Stream table, 256 words (section 6.6)
0x800..0xBFF  TBL_GROUP     RW                  Group table, 256 words (section 6.7)
0xC00..0xFFF  KEY           WO                  Key memory, 256 words (section 6.8)
============  ============  ==================  =================================================

Reserved fields read as 0, and writes to them are ignored. Bits of STREAM_EN at or above N_STREAMS read as 0.

6.3 Control and status
~~~~~~~~~~~~~~~~~~~~~~

The fields of CTRL and STATUS are listed in the following table. All of them reset to 0 except free_slots.

========  =======  ===========  ============================================================
Register  Bits     Name         Function
========  =======  ===========  ============================================================
CTRL      [0]      enable       Following. With 0, every PDU counts as an address miss, no
                                stream advances and no flush is issued. The time base runs
                                regardless.
CTRL      [31:16]  min_latency  Minimum delivery latency in cycles, added to each timestamp
STATUS    [0]      now_valid    ``now`` has been loaded since the last core reset
STATUS    [1]      enable       Copy of CTRL.enable
STATUS    [13:8]   free_slots   Number of free payload slots, 0 to 32
========  =======  ===========  ============================================================

Writing a bit of STREAM_EN from 0 to 1 loads the schedule of that stream from its loop registers (section 6.5). Clearing the bit stops matching and advancing for the stream.

6.4 Statistics
~~~~~~~~~~~~~~

The nine counters are 32 bits wide, saturate at 0xFFFF_FFFF and are cleared by a write of any value to their address. Each counts the event given in the following table.

======  =====  ===============  ===========================================================
Offset  Name   Counter          Counts
======  =====  ===============  ===========================================================
0x020   STAT0  PDUs accepted    Claims that found a slot
0x024   STAT1  CRC errors       Accepted PDUs whose CRC or byte count was wrong
0x028   STAT2  Address misses   PDUs whose access address matched no enabled stream, and every
                                PDU while CTRL.enable is 0
0x02C   STAT3  Window misses    PDUs rejected by the window, direction or channel check
0x030   STAT4  Duplicates       PDUs dropped as open pair, duplicate burst or late frame
0x034   STAT5  MIC failures     Accepted PDUs whose MIC failed
0x038   STAT6  Slot overflows   PDUs dropped as slot overflows (section 4.4)
0x03C   STAT7  Frames complete  Frames sent with all BN bursts, counted at the last beat
0x040   STAT8  Frames flushed   Frames sent with fewer than BN bursts, including empty ones,
                                counted at the last beat
======  =====  ===============  ===========================================================

A PDU whose frame was closed while it was still pending is freed when it finishes. It still counts in STAT1 or STAT5 if it fails, but it appears in no frame.

6.5 Loop registers
~~~~~~~~~~~~~~~~~~

Each stream s has eight loop registers at 0x100 + 32s. They are held in flops because the schedule reads them every time it visits the stream. Their fields are given in the following table.

======  =======  ============  ===========================================================
Offset  Bits     Field         Function
======  =======  ============  ===========================================================
+0x00   [31:0]   aa            Access address
+0x04   [23:0]   sub_interval  Cycles from the start of one subevent to the next within an
                               event
+0x08   [28:0]   event_gap     Cycles from the start of the last subevent to subevent 0 of
                               the next event
+0x0C   [15:0]   max_latency   Maximum delivery latency in cycles
+0x0C   [31:16]  ww            Window widening in cycles
+0x10   [4:0]    nse           Subevents per event, 1 to 31
+0x10   [11:8]   bn            Burst number, 1 to 8
+0x10   [23:16]  ft            Flush timeout in events, 1 to 255 (CIS only)
+0x10   [25:24]  type          0 BIS, 1 CIS central-to-peripheral, 2 CIS
                               peripheral-to-central
+0x10   [30:28]  group         Group table entry with the channel map, 0 to 7
+0x14   [31:0]   anchor        Start time of subevent 0 of event event_start, in capture
                               time
+0x18   [31:0]   event_start   Event counter of the first event, bits [31:0]
+0x1C   [6:0]    event_start   Event counter of the first event, bits [38:32]. Event
                               numbers times bn must stay below 2^39.
======  =======  ============  ===========================================================

The loop registers of an enabled stream may be rewritten. A new aa takes effect for the next PDU. The other loop parameters take effect at the stream's next advance, and anchor and event_start only when the stream is enabled. An advance decides the window after the one it creates, so a new nse applies from that window, and a new aa or group applies to the channels requested after the write, which are those of the windows decided at later advances (Linnet-ISF specification, section 5.3). The two streams of a CIS pair must hold the same aa, anchor, event_start, sub_interval, event_gap, ww, max_latency, nse and group.

The configuration must keep the limits in the following table, where step is sub_interval, or event_gap when nse is 1, N is ``N_STREAMS`` and E is the number of enabled streams. All terms are in cycles.

============================================  ==========================================================
Limit                                         Reason
============================================  ==========================================================
max_latency - min_latency + ww + N <= step    A window is in place, with its channel, before its first
                                              PDU can be decided.
step >= 4E + 25 + N + ww                      The channel of a window is in place when its stream
                                              becomes due, so the stream follows its schedule (85 + ww
                                              at 12 streams and 145 + ww at 24, every stream enabled).
2 x ww < sub_interval and event_gap           The windows of one stream do not overlap.
============================================  ==========================================================

Within these limits every window is created with its channel, and a stream whose windows fall behind ``now`` catches up at the rate given in the Linnet-ISF specification, section 5.2.

6.6 Stream table
~~~~~~~~~~~~~~~~

The stream table holds the parameters that the header decision reads per PDU. Pair p uses words 8p to 8p+7 of the window at 0x400, laid out as the following table shows. Bits [23:8] of word 8p+0 hold the FT of both streams for a CIS pair and IRC and PTO for a BIS pair, as the type of the matched stream (section 6.5) selects.

=======  =======  ====================================================
Word     Bits     Field
=======  =======  ====================================================
8p+0     [3:0]    BN of stream 2p
8p+0     [7:4]    BN of stream 2p+1
8p+0     [15:8]   CIS pair: FT of stream 2p
8p+0     [23:16]  CIS pair: FT of stream 2p+1
8p+0     [11:8]   BIS pair: IRC, 1 to 15
8p+0     [15:12]  BIS pair: PTO, 0 to 15
8p+0     [23:16]  BIS pair: not used
8p+0     [29:24]  Not used
8p+0     [30]     Stream 2p encrypted
8p+0     [31]     Stream 2p+1 encrypted
8p+1     [23:0]   CRC init, shared by the pair
8p+1     [28:24]  Key index 0 to 31, shared by the pair
8p+1     [29]     Nonce direction bit of stream 2p
8p+1     [30]     Nonce direction bit of stream 2p+1
8p+2..7           Free for software
=======  =======  ====================================================

BN must match the loop registers of the same stream, and so must FT for a CIS. Because the pair shares CRC init, key index, IRC and PTO, two BISes whose CRC init or IV differ must be placed in different pairs.

6.7 Group table
~~~~~~~~~~~~~~~

The group table holds up to eight channel maps for Channel Selection Algorithm #2. Group g uses words 32g to 32g+31 of the window at 0x800, as the following table shows.

==============  ============================================================
Word            Content
==============  ============================================================
32g+0           [5:0] number of used channels N, 2 to 37
32g+1..32g+10   Used channel list. Entry i is in word 1 + i/4, byte i mod 4,
                bits [5:0].
32g+11..32g+20  Remapping table. Entry c (channel 0 to 36) is in word 11 +
                c/4, byte c mod 4. It holds the index of channel c in the
                used list, or 0x3F when c is not used.
32g+21..32g+31  Free for software
==============  ============================================================

The used list must be in increasing channel order, and the remapping table must be its inverse.

6.8 Key memory
~~~~~~~~~~~~~~

The key memory holds 32 entries of a key and an IV. Entry k uses words 8k to 8k+7 of the window at 0xC00, as the following table shows. Byte 4j+i of a field is in bits [8i+7:8i] of its word j. The key bytes are in the order of FIPS-197.

=======  =========================
Word     Content
=======  =========================
8k+0..3  AES-128 key bytes 0 to 15
8k+4..5  IV bytes 0 to 7
8k+6..7  Reserved
=======  =========================

Keys are write-only. A read of the key window ends with ``pslverr``.

7 Requests that meet on one resource
------------------------------------

Several requesters share the SRAM ports, the slots and the schedule state. The following table gives the outcome, or states that the order is free, wherever two requests can meet on one address or resource.

=================  ==================================  ==============================================================
Resource           Requests that meet                  Outcome
=================  ==================================  ==============================================================
Stream table       APB write (port 0) against the      The write is held for one cycle when port 1 reads the same
                   header decision read (port 1)       word in that cycle. A PDU decided before the write uses the
                                                       old value, one decided after ``pready`` uses the new value,
                                                       and one decided in between uses either, never a mix within one
                                                       word.
Group table        APB write (port 0) against a CSA#2  The write is held as above. A window whose channel was
                   read (port 1)                       requested before the write keeps its channel, and windows
                                                       whose channel is requested after ``pready`` use the new map.
Key memory         APB write (port 0) against a CCM    The write is held as above, word by word. A key entry must not
                   key read (port 1)                   be rewritten while a PDU that uses it is between its claim and
                                                       its MIC result. Such a PDU may read a mix of old and new
                                                       words, and then fails its MIC. Other entries are unaffected.
Loop registers     APB write against the schedule      The write lands between two visits. The new value applies from
                   visit                               the stream's next advance, and nse, aa and group from the
                                                       window that it decides (section 6.5).
Payload banks      Port 0 against port 1 of one bank   Slot ownership excludes it. A slot is written by the ingest,
                                                       read and written back by the CCM, then read by the read-out,
                                                       and never by two at once.
Payload banks      Ingest write against CCM            The ingest has priority on its bank. The write-back uses the
                   write-back on port 0                other banks first and completes within two cycles.
Payload banks      CCM read against read-out read on   The CCM has priority. The read-out waits, which only delays
                   port 1                              frames.
Descriptor memory  Aligner or CCM write (port 0)       Slot ownership excludes a read of the word being written.
                   against read-out read (port 1)
Frame              Flush against a PDU of that frame   The frame is sent without that burst. The PDU's slot is freed
                   still in the ingest or CCM          when its CRC or MIC result arrives, and a failure is still
                                                       counted.
Frame              Claim of frame F+2 against open     Frame F is closed and sent first, and F+1 with it when F+1 is
                   frames F and F+1                    complete, then F+2 is opened. Without room in the frame queue
                                                       for the frames it closes, the claim is refused as a slot
                                                       overflow and no frame is closed or opened.
Frame              Close of a frame against a full     The frame is closed at once and waits in its stream's record
                   frame queue                         until the read-out makes room. Until then a PDU of that stream
                                                       whose claim would open a frame is dropped as a slot overflow.
                                                       A PDU of an open frame is taken as usual, and a frame that it
                                                       completes waits as well.
Burst              Retransmission against a copy       The later copy is dropped as a duplicate. A copy that arrives
                   still pending in the ingest or CCM  after the first one failed its CRC or MIC is accepted.
Pair               Two PDUs of one pair open at the    The later PDU is dropped as a duplicate.
                   same time
Flow state         CRC result of a CIS PDU against     The flow state of its direction is written, and that of the
                   the next PDU of either direction    other direction moved, at the CRC result, also for a PDU
                   of the pair                         checked at a refused claim. A PDU decided before that result
                                                       uses the previous values.
Anchor             New correction against the visit    The new correction becomes the pending one and is applied at
                   that consumes the pending one       the following advance, to the window that it makes current.
                                                       It replaces, and is never added to, an older pending
                                                       correction.
=================  ==================================  ==============================================================
