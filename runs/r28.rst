r28 Global route of r27 with macro interiors closed, and with the fitted RC (probe)
===================================================================================

After r27's first ECO round the router's shorts and LVS's shorts lay on nets that cross ``u_pay0`` (``net10505``, ``net8891``, ``clknet_7_59__leaf_clk_root``). Their guides run over the macro's interior, where the macro view leaves a few tracks open. The guides of r27's global route reach more than 7 um into a macro on 13 nets, none of which connects to a macro.

This probe ran the route_global stage again on r27's clock-tree database in a working copy, 4 threads, with the interior of every macro (7 um in from its edge) given no capacity on met1 to met4 by ``set_global_routing_region_adjustment`` at 1.0. It ran once with the stages' per-layer RC of 7cfee92 (the kit's values, then flow/rc_layers.tcl) and once with the kit's values alone, as r27 used. The results are compared in the following table.

================================  ==================  ==================  ==================
Figure                            r27                 Interiors closed,   Interiors closed,
                                                      kit RC              fitted RC
================================  ==================  ==================  ==================
Overflowed tracks                 1,038               1,038               860
Worst setup slack (estimate)      -1.731 ns           -1.731 ns           -4.444 ns
Nets with guides in a macro       13                  13                  10
================================  ==================  ==================  ==================

With the kit's RC the region adjustment changed nothing, to the track and the picosecond, so the command did not reach the router's capacity here, and 10 nets still crossed macro interiors with the fitted RC. Nothing of the probe is committed. The per-layer RC changes the global route itself: the fitted values gave 17% less overflow and a worst estimate 2.7 ns lower, whose paths were not read. The next full run is the first with the fitted RC in every stage.
