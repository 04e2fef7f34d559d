r25 ECO stage on r22, with the block routed again from a new global route
=========================================================================

In run r23 the ECO stage's detailed route of the touched nets did not finish. The router read the old wires and routed every net of the block again over them (over 100,000 violations part-way through its first pass), and it stopped with DRT-1231 on pins of untouched nets whose old wires blocked their access. This run keeps r23's repair on the OpenRCX extraction of r22's route, then removes every signal wire, routes the block globally, places diodes by antenna repair on the global route, and routes the whole block in detail (f55dcee, without its clock buffers, which came later). It ran on r22's route.odb in a working copy, 8 threads, and sign-off ran on its database with r22's RTL, constraints and configuration.

1 ECO stage
-----------

The repair equals r23's. The global route and antenna repair that follow give the figures in the following table.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
Timing before repair (ss, SPEF)        -3.523 ns, TNS -1,367.6 ns, hold -0.009 ns
Timing after repair (estimate)         -0.794 ns, TNS -19.6 ns, hold +0.051 ns
Instances new, resized or moved        556
Wires removed                          111,010 nets
Global route overflow                  1,178 tracks (r22: 1,202)
Antenna repair on the global route     3,017 violations, 7,644 diodes and 976 layer
                                       jumps on 834 nets, 8 left
Detailed route, 11 passes, 39 min      87,758, 38,871, 37,207, 6,165, 827, 290, 85,
                                       39, 18, 18, 12 violations
Antenna nets after the detailed route  244 (1,717 in r22), mostly met3 side area
=====================================  ===========================================

Repair, legalization, global routing and antenna repair took about 15 minutes on r23's extraction, which was reused, and detailed routing 39 minutes. The nets that still break the antenna rule after the detailed route led to diode-only antenna repair in the stage (no layer jumps), which run r27 uses.

2 Sign-off
----------

Sign-off ran on the stage's database with r22's RTL, constraints and configuration. Its verdict was FAIL only because the working copy's runs/signoff.csv held r19's figures. The following table compares the open checks with r22.

==============================  ============================================  ============================================
Check                           r22                                           r25
==============================  ============================================  ============================================
Setup, func at ss               -3.52 ns, 1,363 endpoints                     -2.99 ns, 614 endpoints, read-back select
Hold (worst corner)             -0.009 ns at ff, 1 endpoint                   -0.106 ns at tt, 13 endpoints (scan_in[1])
Slew and capacitance at ss      246 and 33                                    399 and 31
Clock slew at tt                21 pins, 333 ps                               21 pins, 345 ps (no clock buffers)
Port skew, clk at ss            0.494 ns (passes)                             0.633 ns (fails, s_axis_tready)
Router markers, shorts          16, 5                                         12, 2 (one place at 2,361, 1,274 um)
Deck                            1 (npc.2)                                     2 (npc.2 at the same place, m1.2)
LVS                             3 shorts, 10 wire faults                      1 short
Antenna nets                    1,717                                         244
Power, IR                       182.2 mW, 0.068%                              182.4 mW, passes
==============================  ============================================  ============================================

The antenna and routing classes gained, but the timing classes did not. The read-back select that the repair had brought to -0.79 ns on its estimate came back at -2.99 ns. The new global route had changed the wires, and the nets that the repair resized were estimated with no wire at all (EST-0027), since the stage's parasitics come from SPEF only. A net from ``load_slew1656`` to ``_100681_`` carries 4.16 ns of slew at its far end, with one of the new diodes on it. The clock tree's wires changed as well, which moved the mean arrival at the clk port registers by 0.14 ns and broke the port skew limit at ``s_axis_tready``.

3 What follows
--------------

The ECO stage now keeps the route stage's guides for every net that its edits leave alone, places its diodes by the routed wires before the timing repair, and routes again on the guides (2972260). The npc.2 violation stands at the same place in r22 and r25, between an o21ai_0 and an and2_0 that abut in row 379, so it comes from placement and not from routing.
