r27 Select flops in the register file and two ECO rounds on the kept guides
===========================================================================

This run took the RTL of 29afd09, where the 12 stream and 8 word selects of the loop registers are decoded from the request and held in flops, through the whole flow. Synthesis to detailed routing ran in a working copy of f71f509 with that RTL, 6 threads. The ECO stage then ran twice, 8 threads each. Its first round used the stage of 2972260 (diodes by the routed wires, clock buffers, repair, and a detailed route of the whole block on the kept guides), with the clock-buffer settings of 3c6bfb5 given on make's command line. Its second round ran in a second working copy with the stage of 3c6bfb5 on the first round's database. The committed flow of 3c6bfb5 runs both rounds in one ``make eco``, but it has not run from a clean checkout in one piece. Sign-off, the scan shift simulation, the four-state reset check, the floorplan check and the stall cases ran after each round.

1 Placement, clock tree and global route
----------------------------------------

The following table compares the run with r22.

================================  ====================  ====================
Figure                            r22                   r27
================================  ====================  ====================
Cells after synthesis, area       95,059, 724,726 um2   95,209, 725,052 um2
Placed WNS, TNS                   -0.73 ns, -8.35 ns    -0.27 ns, -1.97 ns
Clock gate copies                 2,173                 2,171
Clock tree WNS, hold              +0.03 ns, +0.06 ns    +0.11 ns, +0.05 ns
Setup skew (clk)                  1.55 ns               1.39 ns
Global route usage, wire          52.20%, 11.59 m       54.86%, 12.07 m
Overflow, total                   1,202                 1,038
Over the top macro row            44                    188
================================  ====================  ====================

``make congestion`` (runs/r27/congestion.txt and congestion.png) puts the read stream selects (``u_regs.read_stream``) at the head of the roots with 12.2% of the crossings of overflowed cells, ahead of ``stream_load``, ``u_predictor.visit`` and the port-1 read data of the stream table. The overflow lies in the middle street between x = 587 and 1,477 um and over the top macro row.

2 Detailed route and ECO rounds
-------------------------------

Detailed routing took 46 minutes and left 50 violations (85,840 after the first pass) and 1,975 nets over the antenna ratio. Each ECO round's figures are given in the following table. Its timing comes from OpenRCX extraction of its input database, and its repaired figure is the stage's own estimate, in which every net that the repair changed has no wire.

=====================================  ======================  ======================
Step                                   Round 1 (route.odb)     Round 2 (round 1)
=====================================  ======================  ======================
Setup WNS, TNS at ss (extraction)      -1.221 ns, -120.2 ns    -0.979 ns, -5.3 ns
Hold WNS (extraction)                  -0.109 ns               +0.049 ns
Slew and capacitance (extraction)      159, 42                 53, 7
Antenna repair by the routed wires     3,150 violations,       911 violations,
                                       8,285 diodes            1,520 diodes
Clock buffers                          25                      2
Resized, buffers, cloned, hold         230, 7, 11, 36          43, 3, 2, 1
Setup WNS after repair (estimate)      +0.052 ns               -0.155 ns
Detailed route on the kept guides      104,702 after the       106,561 after the
                                       first pass, 107 left    first pass, 88 left
                                       (44 min)                (50 min)
Antenna nets after the route           442                     251
=====================================  ======================  ======================

The first round's estimate of +0.052 ns came out at -0.979 ns on its own extraction, which confirms that the nets the repair changes are estimated with no wire. The second round changed 1,564 instances and its estimate was closer to the extraction.

3 Sign-off
----------

Sign-off ran after each round, with ``--record`` after both. The following table compares the checks that stay open with r22.

==============================  ==============================  ==============================  ==============================
Check                           r22                             r27, round 1                    r27, round 2
==============================  ==============================  ==============================  ==============================
Setup, func at ss               -3.52 ns, 1,363 endpoints       -0.979 ns, 32 endpoints         -0.527 ns, 8 endpoints
Hold (worst corner)             -0.009 ns at ff                 +0.049 ns at ff (met)           -0.074 ns at tt, 1 endpoint
Slew and capacitance at ss      246 and 33                      50 and 7                        13 and 2
Ports with no buffer            147                             122                             122
Clock pins over 150 ps at tt    21 (333 ps)                     2 (253 ps)                      2 (271 ps)
Port skew, clk at ss            0.494 ns                        0.410 ns                        0.412 ns
Router markers, shorts          16, 5                           106, 14                         89, 9
Deck                            1 (npc.2)                       29 (m1.2, m2.2, m3.2)           32 (m1.2, m2.2, m3.2)
LVS shorts, wire faults         3, 10                           4, 459                          4, 507
Antenna nets                    1,717                           442                             251
Power, IR drop                  182.2 mW, 0.068%                186.6 mW, 0.068%                186.7 mW, 0.068%
==============================  ==============================  ==============================  ==============================

The RTL change removed the read-back select and the gate enables of the loop registers from the misses. The worst path is now the predictor's stream select from ``u_predictor.visit`` to ``selected_start``, which each round shortened. The one hold miss after the second round is a scan path into ``cw_data[45]``, whose clock pin is one of the two over 150 ps. Most of the router's markers, the deck's spacing errors, the LVS shorts and all wire faults lie where ``net10505``, ``net8891`` and ``clknet_7_59__leaf_clk_root`` cross ``u_pay0`` on guides that global routing laid over the macro, and one LVS short joins vccd1 and vssd1 through ``net8891``. The other markers form a cluster at (1,080, 1,360) um in the middle street. The npc.2 violation of r22 and r25 is gone with the new placement. The scan shift simulation, the four-state reset check and the floorplan check pass after each round, and the two stall cases fail as known misses. runs/signoff.csv holds the figures of the second round.

4 What follows
--------------

The macro crossings need a route that keeps signals off the SRAMs. The region adjustment of r28 did not reach the router, so the next attempt is an obstruction over the whole macro on met1 to met4 in the run-time views, which only tightens the kit. The output port flops need buffers at their ports, and the ECO stage's repair needs estimated parasitics for the nets that it changes, so that one round reaches what it estimates. The per-layer RC fitted on r15 now reaches every stage (7cfee92), which changes the global route itself (runs/r28.rst).
