r31 A third ECO round on r30 with clustered clock buffers and 20 route iterations (probe)
=========================================================================================

r30's two ECO rounds left about a hundred router violations each, in two clusters of the congested street, where the route stage itself had reached none within its 10 iterations. Their clock buffer for 13 pclk pins stood at the centre of pins up to 585 um apart, so that its net ran 870 um on met1 and the pins saw 642 ps of slew at tt. This probe ran one more round of the ECO stage on r30's final ECO database (eco_2.odb) in a working copy, 8 threads, with two changes, and then the finish stage, the GDS and the whole ``signoff run``.

* The slow clock pins of a net are split into clusters as the clock-tree stage splits a gate's registers (at most ``CTS_CLUSTER_SIZE`` pins within ``CTS_CLUSTER_DIAMETER_UM``), and each cluster gets its own buffer at its centre.
* The detailed route runs up to iteration 20 (``ROUTE_END_ITERATION=20`` for this round only).

1 The round
-----------

On the extraction of r30's database the round began at -0.453 ns of setup and +0.005 ns of hold, which equal sign-off's figures of r30 within 15 ps. It placed 713 diodes for 454 antenna violations, and it split the 13 pins of r30's buffer into six clusters and one more pin of another pclk leaf into a seventh, each with its own buffer. The pins stood behind r30's two chained round buffers already, so each cluster's buffer is a third level. The repair estimated -0.107 ns of setup. The detailed route of the whole block left 308 violations at iteration 9, where r30's rounds stopped, and none after iteration 16, in 58 minutes. 122 nets were over the antenna ratio.

2 Sign-off
----------

The following table compares the open checks with r30.

==============================  ==============================  ==============================
Check                           r30                             r31 (probe)
==============================  ==============================  ==============================
Router markers, shorts          107, 21                         0, 0 (routing passes)
Deck DRC                        36                              0 (drc passes)
LVS                             12 shorts                       0 (lvs passes)
Antenna nets                    199                             122
Setup, func at ss               -0.453 ns, 10 endpoints         -0.498 ns, 3 endpoints
Hold (worst corner)             +0.020 ns at ff (met)           -0.027 ns at ff, 2 endpoints
                                                                (scan paths into bus_addr[2])
Clock pins over 150 ps at tt    13 (642 ps)                     0
Port skew, pclk at ss           0.850 ns (passes)               1.281 ns, bus_addr[2] (1.2)
Slew and capacitance at ss      24 and 1                        23 and 1
==============================  ==============================  ==============================

With 20 iterations the route of the whole block converged, and the router markers, deck errors and LVS shorts of r30's clusters are gone. The clustered buffers brought every clock pin under 150 ps. One of them serves ``bus_addr[2]`` alone, 585 um from its leaf's other pins and behind r30's two buffers, and that register's clock now arrives 1.28 ns after the mean of the pclk port registers, 81 ps beyond the port-skew bar, and its scan input misses hold by 27 ps at ff. In a fresh flow the first round would give it one buffer level, not three. The setup estimate of -0.107 ns came out at -0.498 ns, as the repair still estimates the nets it changes with no wire. The 23 slew pins are unchanged in cause (section 3 of runs/r30.rst).

The verdict was SIGNOFF FAIL with 19 checks passed. routing, drc and lvs failed only because the working copy's pending rows named errors that no longer exist. equiv, gatesim and size could not run, because the working copy's build folder held r30's ECO database but not its synthesis netlist, and record compared the figures with an older runs/signoff.csv. These checks were therefore not judged on the probe.

3 What was kept
---------------

The clustered clock buffers and a route limit of 20 iterations for the ECO stage (``ECO_ROUTE_END_ITERATION``) are committed after release 1.0 for the next whole run. The probe itself ran in a working copy and is not a result of the committed flow.
