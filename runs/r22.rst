r22 The stream crossbar at lower density, from a clean checkout to sign-off
===========================================================================

This run rebuilt everything from a clean clone of the committed files: the RTL with the read-back by word position, the stream crossbar held to about 0.31 density (1b7df83), gate copies of at most 6 registers within 100 um (8e923c5), and no repair at global route while overflow is left (8926ecb). Synthesis to the clock tree ran with 7 threads and detailed routing with 8. A first attempt with repairs on global-route parasitics at 1,048 overflowed tracks was stopped after 30 minutes, because ``repair_design`` routed each net it repaired again through the congested street in incremental mode (the stack showed ``FastRoute`` maze routing under ``updateDirtyRoutes`` for each net), and had not finished its first pass. The sign-off below took route.odb as the ECO stage's result, with the constraints and sign-off configuration of 8a4e5d4, whose changes do not reach the flow mode.

1 Placement, clock tree and global route
----------------------------------------

================================  ====================  ====================
Figure                            r19                   r22
================================  ====================  ====================
Placed WNS, TNS                   +0.17 ns, 0 ns        -0.73 ns, -8.35 ns
Clock gate copies                 1,767 (at most 10)    2,173 (at most 6)
Clock tree WNS, hold, repaired    +0.02 ns, +0.05 ns    +0.03 ns, +0.06 ns
Setup skew (clk)                  1.44 ns               1.55 ns
Global route usage, wire          52.79%, 11.74 m       52.20%, 11.59 m
Overflow, total                   8,401                 1,202
Over the top macro row            2,284                 44
================================  ====================  ====================

2 Detailed route
----------------

Detailed routing took 36 minutes for 11 passes.

===========  ==========  ==========
Iteration    r19         r22
===========  ==========  ==========
0            96,189      87,146
1            46,368      37,167
3            10,642      6,172
5            2,555       328
8            1,897       73
10           1,622       16
===========  ==========  ==========

The 16 violations are shorts on three nets: ``net2276``, a wire buffer's net at the edge of ``u_pay0``, and ``cfg_ww[88]`` with two neighbours at (426, 1,084) um. 1,717 nets break the antenna rule, because no antenna repair ran.

3 Sign-off
----------

SIGNOFF OPEN with 22 checks passed: every check that failed is in signoff/pending (runs/r22/signoff.txt). The following table compares the checks that do not pass with r19.

==========  ====================================================  ====================================================
Check       r19                                                   r22
==========  ====================================================  ====================================================
routing     1,643 markers, 220 shorts                             16 markers, 5 shorts
drc         2,113 deck violations                                 1 (npc.2 at (2,675, 1,043) um)
lvs         7 shorts, 7,148 wire faults at the SRAMs              3 shorts, 10 wire faults at ``u_pay0``'s edge
antenna     1,727 nets                                            1,717 nets
slack       setup -7.27 ns at ss (1,127 endpoints), hold          setup -3.52 ns at ss from ``u_predictor.visit[11]``
            -0.335 ns                                             to ``selected_start[11]`` (1,363 endpoints, TNS
                                                                  -1,368 ns); hold -0.004 ns at tt and -0.009 ns at
                                                                  ff, one endpoint each
electrical  543 slew and 54 capacitance misses at ss              246 and 33 at ss, 50 slew at tt, 4 at ff
clocks      33 pins over 150 ps at tt, port skew 0.622 ns         21 pins over 150 ps at tt (333 ps worst, on leaf
                                                                  nets), port skew passes
sdc,        fail (scan ports' func delays, shift reset entry)     pass
crossings
==========  ====================================================  ====================================================

Power is 182.2 mW at tt on the workload. The shift mode meets setup by 7.06 ns at ss. The ECO stage's own timing of this database before repair, on its OpenRCX extraction, gave the same -3.523 ns and TNS, 246 slew and 33 capacitance misses.

4 What this run decided
-----------------------

The crossbar placement removes most of the routing problem: 16 router violations and one deck violation, against 1,622 and 2,113. What remains open is timing on the routed wires, which the ECO stage repairs (runs/r23.rst), the antenna rule on 1,717 nets, 21 clock pins on leaf nets that span a macro row, and the three nets whose shorts remain.
