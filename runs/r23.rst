r23 ECO stage on r22's routed database (not finished in the session)
====================================================================

The ECO stage (flow/eco.tcl, from 8926ecb) ran on r22's route.odb in a working copy, 8 threads. It reads the OpenRCX extraction of the routed database at ss and ff, repairs slew, capacitance, setup and hold, legalizes only the new and resized cells, removes the wires of every touched net and routes them again.

1 Repair
--------

The stage's timing before repair equals r22's sign-off: -3.523 ns at ss, 246 slew and 33 capacitance misses. The repair on the extracted wires gave the following figures, with the touched nets estimated from placement until they are routed again.

=============================  ====================  ====================
Figure                         Before repair         After repair
=============================  ====================  ====================
Setup WNS at ss                -3.523 ns             -0.794 ns
Setup TNS, endpoints           -1,264.8 ns, 1,459    -19.6 ns, 83
Hold WNS                       -0.009 ns             +0.051 ns
Slew and capacitance misses    246, 33 (at ss)       0 after repair_design
Instances changed              .                     556 (718 resized, 6 cloned, 23 hold buffers, 5 buffers)
=============================  ====================  ====================

The worst path after repair still ends at ``u_regs.local_read`` (the read-back select), and starts the list at ``u_predictor.selected_start`` before repair.

2 Detailed route
----------------

The detailed route of the touched nets did not finish in the session. Its first pass is the router's full first pass over the whole block, and it stopped with DRT-1231 (a pin with no access point) on pins whose nets were not touched: ``clkload81/A`` (a load cell of the clock tree), ``u_predictor.pending_correction[136]`` and ``u_header.win_cur_start[125]`` (reset pins). The stage reads the pin from its transcript, removes that net's wire and starts the route again (e9281c8). Removing the wires of the nets of every cell within 1 um of a changed cell (4,012 more nets) did not prevent these stops, and the same pins stopped the antenna probe of runs/r24.rst, so they do not come from the ECO's own changes. Both reset pins belong to sdfrbp_1 flops placed against a tap cell at x = 714.38 um, and ``clkload81`` is a clkinv_16 between a tap cell and a clock buffer. A first attempt gave up after its third restart. A second attempt, with the neighbouring nets' wires removed as well (5,340 nets to route in all), stopped on the same three pins, and after its third restart its first pass stood at 30% with 128,963 violations when it was stopped to end the session. No sign-off ran on an ECO database.

3 What follows
--------------

The repair itself correlates with sign-off to the picosecond and brings setup within 0.8 ns and hold and electrical to zero on the estimate, so the ECO stage is kept in the flow. The route that follows it must start from the routed wires without a full first pass (for example by limiting the router to the touched nets' region), and the three pins that stop it must be understood before the stage can close r22's misses.
