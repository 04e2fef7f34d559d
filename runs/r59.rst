r59 Layout of the RTL of issue 45
=================================

r59 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of main at the pinned 8 threads, into an empty build folder, for the RTL of 02d84bc: the bound on every CIS payload number and the acknowledged flag set at the start of a flow state (specification, section 7.2), with the ECO stage of 9bcda2d, which allows a third round and lets a round whose input already meets setup, hold, slew and capacitance on its own extraction write it unchanged.

The first attempt started at 06:56 on 2027-01-01 from 02d84bc. Its global route left 38 overflowed tracks in one hot spot of 36 routing cells at the north edge, around x = 1,276 to 1,318 um and y = 1,884 to 1,966 um, by the APB pins and the port of u_pay0. That is above the 20 tracks at which the stage still repairs, so the stage skipped its repairs and sent -1.012 ns of setup to the detailed route, which was stopped at 07:48. f6c8d04 raises that limit to 100 tracks (flow/settings/route.mk). The clone was brought to f6c8d04, and ``make signoff`` started again at 07:49 in the same build folder. Between the two commits design.json changed (two bench runs play new scenarios), which the synthesis stamp reads, so synthesis ran again and wrote the same netlist of 114,578 cells. The stamps then kept the floorplan, the power grid, placement, scan stitching and the clock tree, and every stage from the global route on ran anew. At 08:49, during the detailed route, the clone was brought to 4a25d69, whose later commits change only the specification, the read-multiplexer check and signoff/pending. No stage reads them, and the sign-off reads signoff/pending.

1 Stages
--------

The stages are given in the following table (runs/r59/stage_log_excerpts.txt).

=============================  ===============================================  ==========================
Stage                          r59                                              r57 (d4daf2b)
=============================  ===============================================  ==========================
Synthesis                      114,578 cells                                    112,360 cells
Floorplan                      50.6% utilization                                50.2%
Placement                      +0.50 ns after repair                            +0.44 ns
Clock tree                     +0.32 ns, hold +0.05 ns                          +0.33 ns
Global route                   38 overflowed tracks, -1.012 ns before and       no overflow, -0.489 ns
                               +0.020 ns after the repairs, hold +0.052 ns,     before and -0.119 ns after
                               no overflow after them, 134,324 cells            the repairs
Detailed route                 no router marker, 197 nets over the antenna      no marker, 146 nets
                               ratio
Extracted route                +0.208 ns, TNS 0, hold +0.012 ns                 -0.140 ns, TNS -0.212 ns
=============================  ===============================================  ==========================

The first global route's worst paths, before any repair, were the aligner's write stage (-1.012 ns) and the step of R in the header (-0.739 ns, a flow_frame of one stream to that of another through the shared 39-bit increment), on global-route parasitics with the detours of the hot spot (runs/r59/probe_gr.txt, from runs/r59/probe_gr.tcl on a copy of that database). The same global route with its repairs reached +0.020 ns.

2 ECO stage
-----------

The rounds are given in the following table. Each round extracts its input at ss and ff, mends slew, capacitance, clock pins and the nets that a round creates far from their loads, repairs setup by sizing and pin swaps with the stage's 0.25 ns margin and hold, and routes the whole block again on the kept guides.

=====  =================================  ===============  ==========================================
Round  Input on its own extraction        Estimate after   Changes and route
                                          repair
=====  =================================  ===============  ==========================================
1      +0.208 ns, hold +0.012 ns          +0.286 ns,       26 clock buffers, 18 nets over slew or
                                          hold +0.051 ns   capacitance buffered, 11 new nets split,
                                                           7 setup endpoints by sizing and 3 pin
                                                           swaps, 6 hold buffers; 868 instances
                                                           new, resized or moved; no router marker,
                                                           89 nets over the antenna ratio
2      +0.166 ns, hold +0.050 ns, 4 pins  +0.265 ns,       11 nets over slew buffered, 7 new nets
       over the slew limit                hold +0.051 ns   split, 19 setup endpoints by sizing and
                                                           4 pin swaps, 1 hold buffer; 331
                                                           instances new, resized or moved
=====  =================================  ===============  ==========================================

The first round met setup and hold on its own extraction, +0.166 ns and +0.050 ns, but left four pins over the slew limit at ss, so the second round did not keep its input and repaired again. Its detailed route of the whole block had not finished when the run was stopped. The first round's detailed route took about 65 minutes (10:00 to 11:05), where the ECO stage's rounds of r58 took about 25, and the second round's first router pass alone took about 39 minutes beside ``make model``, so one round costs about an hour on this block.

3 Sign-off
----------

The sign-off did not run. The run was stopped at 12:07 in the second ECO round's detailed route, in its second router pass with 61,931 markers left at 30% of it, so that the session could land within its time. Even on a clean layout the sign-off of this RTL cannot pass: the mutant check's default draw catches 25 of 30 over all modules against its bar of 26 (``make ci-signoff`` at a53cda2), because survivor 19 is equivalent and the check's proof does not decide it (specification, section 13.5). That item stands in signoff/pending.

4 Figures of the requirements' item 7
-------------------------------------

``make rc-check``, ``make slack-shift`` and ``make check-macro-slew`` need the final database and did not run. The row macro_pin_slew stays in signoff/pending.

5 What failed or was not run
----------------------------

The second ECO round's route, a possible third round, the antenna stage, the finish, the GDS, the sign-off and every check after it did not run. The repairs' incremental global route wrote no congestion report, which the router writes only where overflow is left, and the detailed route ended with no marker. The cause of the hot spot by the APB pins and u_pay0's port, which r57 did not have, was not traced beyond the congestion report. Which of the four slew pins of the first round's database the second round mended was not read.
