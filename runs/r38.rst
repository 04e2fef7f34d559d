r38 Whole flow of f2c58fa from a clean checkout
================================================

r38 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of f2c58fa, from the kit set-up to the GDS, the whole ``signoff run`` and the project's own checks. Against r34 (e12bdd0) the flow repairs and repairs antennas at global route while at most 20 tracks overflow (817dc51), lets the incremental global route after an ECO repair allow congestion (e2e965e), finds the nets to split through the timer's objects, so that bus bits are split too (b4c1fbe), and leaves the weakest buffers out of the ECO repair (f470297). The flow took 2 hours 34 minutes to the GDS and ``signoff run`` 49 minutes.

1 Stages
--------

==================================  ==========================================  ==========================================
Stage                               r34                                         r38
==================================  ==========================================  ==========================================
Synthesis                           95,201 cells                                95,201 cells
Place                               WNS +0.21 ns, TNS 0; 1,427 driver buffers   the same
Clock tree, after repair            -0.15 ns, TNS -3.26 ns, hold +0.06 ns       the same
Global route after the tree         2 tracks at u_pay3's read port, -1.077 ns;  the same 2 tracks, -1.077 ns; repairs to
                                    repairs skipped                             -0.593 ns (TNS -104.7 ns), antenna repair
                                                                                with 8,516 diodes and 818 jumpers
Detailed route                      0 violations, 1,238 antenna nets            0 violations in 29 minutes, 87 antenna nets
ECO round 1, extracted input        +0.092 ns, hold +0.020 ns, 15 slew and 2    +0.176 ns, hold +0.055 ns, 2 slew pins
                                    capacitance pins
ECO round 1, changes                8,618 diodes, 24 clock buffers, 6 nets      495 diodes, 24 clock buffers, 2 nets split;
                                    split                                       521 instances new, resized or moved
ECO round 1, route                  0 violations, 131 antenna nets              0 violations, 66 antenna nets
ECO round 2, extracted input        +0.088 ns, hold +0.047 ns, 16 slew and 1    +0.155 ns, hold +0.045 ns, 1 slew pin
                                    capacitance pins
ECO round 2, changes                577 diodes, 2 clock buffers, 4 nets split   275 diodes, 2 clock buffers, 1 net split;
                                                                                280 instances
ECO round 2, route                  0 violations, 52 antenna nets               0 violations, 39 antenna nets
==================================  ==========================================  ==========================================

Every stage figure from the route stage on equals probe r35's, which ran the same global-route setting in a working copy: the split and weak-buffer fixes changed nothing on this database, since its ECO repairs chose no weak buffer and the nets they split were not bus bits. The two overflowed tracks are those of r33 to r35 (runs/r38/congestion.txt).

2 Sign-off
----------

The verdict was SIGNOFF FAIL with 27 checks passed (runs/r38/signoff.txt). electrical passed every item of its own (no slew, capacitance or fanout miss at any corner in either mode) and failed only because its pending row names misses that no longer exist, so that row leaves signoff/pending with this record. antenna stayed open with 39 nets. No other check failed.

==============================  ==============================  ==============================
Check                           r34                             r38
==============================  ==============================  ==============================
Setup, worst corner             +0.059 ns at ss                 +0.152 ns at ss
Hold, worst corner              +0.050 ns at ff                 +0.043 ns at ff
Router markers, deck DRC, LVS   0, 0, clean                     0, 0, clean
Clock pins over 150 ps at tt    0 (130 ps worst)                0 (132 ps worst)
Port skew, clk, shift mode      0.436 ns                        0.466 ns (at most 1.2)
Antenna nets                    52                              39
Slew at ss, tt, ff              27, 6, 2 pins                   0, 0, 0 (0.468 ns worst at ss)
Capacitance at ss, tt           3, 3                            0, 0
Placed cells, utilisation       113,117, 53.8%                  113,580, 54.0%
Wire length                     6.82 m                          6.83 m
Power, IR drop                  176.2 mW, 0.141%                176.3 mW, 0.114%
==============================  ==============================  ==============================

The project's own checks ran after ``signoff run`` in the same ``make signoff``: the scan shift simulation of the final netlist compared all 8 chains with no mismatch, the four-state reset check found no unknown control output (and failed on its damaged netlist, as it must), the floorplan check met every target on the final database, and the two read-out stall cases failed as the known misses of specification section 14. runs/signoff.csv is this run's ``--record``.

3 What is left
--------------

The 39 antenna nets are breaks that the second ECO round's route of the whole block made, the pattern of r30, r34 and r35. Probes r39 and r40 tried antenna rounds after the ECO stage on r36's database: r39 kept the other nets' wires and stopped on pin access or did not converge, and r40 gave diodes ahead of a whole-block route and left more nets (78).
