Linnet-ISF design review
========================

1 Findings
----------

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second review worked six further cases through it. Findings of the first review are grouped by ordinary operation (O), limits, errors and mode changes (L) and budgets (B). The cases of the second review are numbered S1 to S6. A third review worked the floorplan change that followed the first full-size placements (thin outer streets, logic in the middle street, section 2 of the specification) against the macro and cell views, and its findings are numbered F1 to F8. Every finding below held for the plan, and the plan and the specification were changed as stated, except where a row says that a finding is not fixed. The following table gives each failing case, its severity, the fix and the test or run that covers it.

======  ==================================================  ========  ==============================================  ========================================
ID      Failing case                                        Severity  Fix                                             Covered by
======  ==================================================  ========  ==============================================  ========================================
O1      In a CIS with BN 1 each way, the peripheral's       serious   A CIS is a pair of tracked streams with one     bench run test=cis_bidir
        reply has the central's access address, subevent              access address. The timestamp's place in the
        and payload number, so it is dropped as a                     subevent gives the direction, and each
        duplicate and one direction is lost.                          direction has its own BN, FT, frames and nonce
                                                                      direction bit.
O2      With BN 2 and NSE 3, an unacknowledged payload      serious   The CIS payload number comes from the SN and    model/murphi message model, bench run
        resent in the next subevent breaks a position                 the flow state of its direction. The frame is   test=cis_retx
        rule, so both nonces are wrong. With FT 2 a                   the payload number divided by BN. BIS keeps
        payload carried into the next event lands in the              the position rule with BN, IRC and PTO.
        wrong frame.
O3      A BIS at 10 ms with a 50 ppm transmitter drifts     serious   Each good PDU gives an anchor correction        bench run test=drift,
        37.5 cycles per event and leaves its windows after            bounded by the window widening, folded into     tests/unit/predictor
        a few seconds.                                                the next advance.
O4      The first copy of a BIS burst fails its CRC after   serious   A CRC failure frees the slot and clears the     model/murphi message model, bench run
        its slot was claimed. Its pending bit stays set,              pending bit, and the PDU never reaches the      test=bis, bench run test=cis_bidir
        so the good second copy is dropped and the frame              CCM.
        is flushed empty.
L1      After a core reset alone, ``now`` restarts near 0.  serious   ``now`` is invalid after reset and loaded from  bench run test=resets (timestamps in the
        A first timestamp more than 2^31 ahead reads as               the first PDU, and no stream advances before    upper half), bench run test=bis, bench
        behind, so every stream looks overdue for good.               that.                                           run test=longft
L2      ``presetn`` during a sampled write resets the hold  serious   Hold registers have no reset. The core reset    bench run test=resets, tests/unit/apb
        registers, so the core writes 0. A core reset                 ends an open access with ``pslverr`` through
        while read data is captured gives a mixed                     an abort flag. The outcome of every cut-off
        ``prdata`` without ``pslverr``.                               access is specified.
L3      An APB write to a live stream-table word on port 0  serious   Port 0 never writes the word port 1 reads in    RTL assertion on every macro, bench run
        in the cycle port 1 reads it gives undefined read             that cycle. The APB arbiter holds such a write  test=reconfig, tests/unit/apb
        data and a wrong parameter.                                   for one cycle.
L4, B1  Each loop visit needs at least 58 bits of           serious   Loop parameters are held in flops per stream,   first synthesis, first placement
        parameters, but port 1 gives one 32-bit word per              and the cell estimate grows.
        visit.
L5      At a 4 s ISO interval with FT 9 the flush point is  minor     Flush points are event counts compared with     bench run test=longft,
        32 s ahead, which a signed 32-bit difference reads            the 39-bit event counter.                       tests/unit/predictor
        as past.
B2      The 60 um channels between macros hold rows, but    serious   Channels carry routing only and have no rows.   CI placement check, signoff grid check
        the met4 straps run only in the streets, so cells             A channel that must hold cells gets its own
        there sit on floating rails.                                  met4 strap pair.
B3      The loop logic costs 9.9 to 10.8 ns with derate at  minor     The compare sign comes from a carry-save row    tests/unit/predictor (loop slack at 16
        16 streams, not 9 ns, and above 16 streams the                beside the add, and the coming stream's state   and 24 streams), first placement
        select needs a third mux level.                               is read one cycle ahead, so the stream select   (loop timing at ss)
                                                                      is outside the loop at any size.
B4      Most port-1 address pins sit at the port-0 corner,  minor     Channel widths count these nets, and the        channel report, runs r07 and r08. Open:
        so after mirroring they face the outer street,                address registers have a full cycle to reach    global routing leaves 192,952 overflows,
        about 400 um from the data path.                              the pins.                                       most beside u_pay0 and its channels
B5      The 37,000-cell figure omits clock tree, repair     minor     The first synthesis gave 104,741 cells at 16    first synthesis and placement (cell
        buffers and the loop flops, so even 12 streams may            streams and 94,595 at 12, so ``N_STREAMS`` is   count), runs/ records r01 and r02
        exceed it.                                                    12 and the planned size is corrected in the
                                                                      specification.
S1      A corrupted SN makes a resent payload look new.     serious   The new SN and number are held with the PDU     bench run test=cis_retx,
        The flow state is updated at c7, the CRC then                 and written to the flow state only when its     tests/unit/header, model self-test
        fails, and the next payload gets the wrong number,            CRC passes.
        nonce and frame.
S2      Peripheral replies start at a time that depends on  serious   Corrections come only from BIS and              bench run test=cis_bidir, bench run
        the central PDU's length. Taking corrections from             central-to-peripheral PDUs and apply to both    test=cis_retx, tests/unit/header
        them moves the schedule by up to the window                   streams of the pair.
        widening per event.
S3      An eight-word channel FIFO cannot hold a whole      serious   Beats interleave per word, beats 0 and 1 are    bench run test=bis, bench run
        PDU, so the demodulator interleaves channels. One             consecutive, and framing, CRC and slot writes   test=workload, tests/unit/header
        shared lookahead and CRC then mix two PDUs and                are kept per channel.
        lose both.
S4      Resetting the flow state at each flush point loses  serious   The flow state is kept across flush points,     bench run test=cis_retx,
        the history that tells a carried-over payload from            and the payload number is only raised to the    tests/unit/header
        a new one when FT exceeds 1.                                  first unflushed payload.
S5      The abort flag is set asynchronously and read by    serious   The flag passes a two-flop ``pclk``             bench run test=resets, tests/unit/apb
        ``pclk`` logic directly, so the APB state can                 synchronizer, and the minimum core reset
        split or go metastable and hang the bus.                      length includes that delay.
S6      Both CIS directions match at c1, but the direction  serious   A CIS is an adjacent stream pair. Both          RTL assertion (decision at c7), bench
        is known only at c3, after the state select and               directions' state is read at c1, and both       run test=cis_bidir
        table read that depend on it. Waiting would push              directions' parameters share one table word.
        the decision to c9.
F1      The SRAM address and mask pins allow 0.04 ns of     serious   Not fixed. Each pin is driven by a register in  ``[[timing.macro_pin]]`` in the sign-off
        transition. At ss a register reaches 0.074 ns at              its wrapper, and the flow holds the pins to     configuration, signoff timing on each
        the pin with no wire, so all 168 pins miss it, and            0.5 ns in its run-time views. The limit is      routed run, integration notes section 6
        64 pins face a channel without rows.                          listed as a macro-pin limit that no cell
                                                                      meets.
F2      With the macros flush with the core's west and      serious   A 60.3 um street with rows and straps between   check_floorplan (keep-outs, channel
        east edges, 26 side pins of the outer macros can              each outer macro and the core edge. The         widths) in CI, run r09
        be reached only through the 10 um die margin,                 payload bank street narrows from 448 to 327.5
        where no driver can stand.                                    um.
F3      Street met4 straps that run up to a macro edge      minor     The core grid stops 4 um short of every macro   runs r11, r15 (signoff routing and drc), signoff
        short or block outer-edge met4 pins (8 to 35 a                (its halo). Strap offsets are not chosen per    layout checks
        street, depending on the offset).                             pin, open.
F4      Port-0 read data (0.028 pF limit) crosses 560 um    minor     Not fenced. Placement repair buffers the net    runs r11, r15 (signoff electrical), signoff
        of channel to the middle street, and the outer-               at the pin, and the pin's limit is checked at   timing (max capacitance)
        side port-1 address drivers have no place.                    sign-off.
F5      83 nets cross the north street over                 minor     The crossing is judged by global routing, and   run r09 (global route overflow)
        ``u_tbl_stream`` to the west channel against 66               the west edge street gives these nets a second
        met3 tracks between the strap vias.                           way.
F6      The street heights were not whole rows and did not  minor     Whole rows, moved so that the macros' port-1    floorplan report of every run
        add up to the height left by the macro rows.                  edges stand 0.8 um inside a routing cell:
                                                                      88.0, 943.7 and 90.9 um.
F7      The target density was set without a result at      minor     Four densities were routed globally on the new  run r09 and its global-route probes
        that setting.                                                 floorplan, and the best (0.40, routability-
                                                                      driven) was taken.
F8      The plan's size, street contents and CCM reach      minor     The specification gives the corrected size and  specification, sections 1 and 2
        still describe the 37,000-cell plan.                          the new street contents.
======  ==================================================  ========  ==============================================  ========================================


2 Read-out back-pressure change
-------------------------------

The change that lets every lane operation be decided whatever the read-out does (specification, sections 9.3 and 9.4) was reviewed before its RTL by a reviewer who had only the requirements and the changed plan. Findings P1 to P10 come from that review, and the specification and the interface were changed as stated before the RTL was written. P11 to P13 were found while the RTL and its tests were written, as differences between the earlier RTL, section 9 and the model. The following table gives each failing case, its severity, the fix and the test that covers it.

======  ==================================================  ========  ==============================================  ========================================
ID      Failing case                                        Severity  Fix                                             Covered by
======  ==================================================  ========  ==============================================  ========================================
P1      Interface 5.2 said that a stall changes only the    serious   The property is stated with the refused         model stall_rule and its damaged case,
        dropped PDUs. A claim refused while frame 10 is               claims. The frames, their order within a        generate.py on stalled scenarios, make
        held would have closed frame 11, so 11's later MIC            stream and the statistics are those of the      check-stall (all ten cases)
        result is received instead of discarded and 11 is             same input with ``m_axis_tready`` high and
        sent with a burst.                                            each refused claim forced to a slot overflow.
P2      The interface refused every PDU that would close a  serious   Only a claim that would open a frame is         check-stall overflow, aligner unit case
        frame while its stream holds one, which includes a            refused. A PDU of an open frame is taken, and   of refused claims
        PDU of an open frame whose result completes it.               a frame that it completes is held as well.
        Specification 9.2 accepts it.
P3      Frames 10 (incomplete) and 11 (complete) are open   serious   The closing set of an operation includes a      check-stall cascade, model test of the
        and the queue has room for one. A claim for 12                complete successor that closes with the base.   cascade, RTL assertion on open and held
        closes 10 and then 11, both are held, 12 opens,               A claim's room check counts it, and a           entries
        and its flush makes a third held frame.                       stream has at most two frames open or held.
P4      The interface did not say that a claim which would  serious   Interface 4.4, the STAT6 row and section 7      check-stall overflow and cascade (STAT6
        close frames is refused when the frame queue is               give both refusals.                             compared)
        full or while its stream holds a frame (sections
        4.4, 6.4 and 7).
P5      Read at the pick, the move's room check lets a      minor     The move's room is taken in its decision stage  RTL assertion that the queue never holds
        move of one stream and a flush of another fill the            with the write stage counted, and a move        more than eight, aligner unit case of
        eighth entry together.                                        without room does nothing.                      moves with room for one and two, check-
                                                                                                                      stall pair
P6      A lowest-index move pick can keep stream 11's held  minor     The move is picked round robin after the        check-stall streams (12 holding
        frame waiting while the read-out stays overloaded.            stream that moved last, so each holding stream  streams). No test measures the bound.
                                                                      is served within ``N_STREAMS`` moves.
P7      The plan did not say whether held frames move       minor     Moves run regardless of the enables, a core     check-stall toggle and reset, aligner
        while their stream or CTRL.enable is off, that a              reset clears held frames and the frame queue,   unit cases of a reload and a core reset
        core reset clears them, or who owns their slots.              and a held frame's slots stay with the frame    with held frames
                                                                      owner until the move.
P8      The verification text still described flushes that  minor     Specification 13.1, 13.3 and 13.6 describe the  make check-stall (ten cases)
        wait for room, and no scenario exercised the                  hold and list the stall cases.
        refusal, two held frames, a held completion or the
        move.
P9      The instant at which STAT7 and STAT8 count a frame  minor     Both count at the frame's last beat.            check-stall complete and fifo (reads
        was not given, so a read during a stall had no                                                                during the stall)
        defined result.
P10     Frames of one stream were said to leave in          minor     They leave in the order closed, which is        None, wording only
        increasing frame number, which fails across a                 increasing frame number between two enables of
        reload to a lower event_start.                                the stream.
P11     With the frame queue full and no open frame in the  serious   The claim's room check counts only the open     aligner unit cases unopened, single and
        stream, the RTL refused a claim for B + 2 or                  frames that it closes.                          full
        later, which closes nothing and which section 9.2
        accepts.
P12     The RTL accepts a claim for base B while B + 1 is   minor     The specification and the model accept it, as   aligner unit case lower
        open, where section 9.2 and the model answered it             the RTL always has. No vector set changes.
        as late.
P13     A complete B + 1 over a base B that was never       serious   Sections 9.2 and 9.3 and the model take the     model self-tests of both rules, aligner
        opened stays open in the RTL until B's flush,                 RTL's base rules: a completion closes only the  unit cases base and wait
        where section 9.3 and the model sent it at once.              base frame, and a claim from B + 2 up moves
        After a claim for F >= B + 3 with nothing open the            the base as the second table of section 9.2
        RTL makes F - 1 the base, where the model kept the            gives. No vector set changes.
        base of the closed frames, so a later claim for F
        - 2 was late in one and taken in the other.
======  ==================================================  ========  ==============================================  ========================================
