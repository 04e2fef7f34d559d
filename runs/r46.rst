r46 Keepouts on the port edges to the routing-cell boundary (probe)
====================================================================

r38 left 2 overflowed tracks after the clock tree, in two routing cells that straddle the top edge of u_pay3's read port (y = 517.5 to 524.4 um, vertical capacity 0 and 1), each used by an output net of a driver buffer (``driver_net_*``) that stood in the first placement row above the 4 um halo, inside that cell. The floorplan puts each port-1 edge 0.8 um inside a routing cell, so that the macro's pins have the cell's capacity (flow/floorplan.py), and the halo leaves the rest of the cell to standard cells.

This probe, in a working copy of f504caf with its own build folder, kept standard cells out of the whole pin cell: the keepout on each macro's port-1 edge reached the next routing-cell boundary (6.1 um instead of 4 um). It reused r38's kit and synthesis and ran ``make route_global THREADS=6`` from the floorplan; 6 threads instead of the flow's 8, so its figures are not exactly comparable with r38's. The change is not committed.

===============================  ===========================  ===========================
Stage                            r38                          r46
===============================  ===========================  ===========================
Place, worst setup slack         +0.21 ns                     +0.32 ns
Driver buffers                   1,427 (189 from macros)      1,438 (190 from macros)
Clock tree, after repair         -0.15 ns, hold +0.06 ns      +0.07 ns, hold +0.05 ns
Global route, overflow           2 tracks (u_pay3)            1 track (u_desc)
Global route, before repairs     -1.077 ns                    -0.991 ns
After repairs                    -0.593 ns                    -0.057 ns
Antenna repair                   8,516 diodes, 818 jumpers    stopped with GRT-0228
===============================  ===========================  ===========================

The overflowed track left is in the pin cell of u_desc's read port at x = 2,704.8 um (capacity 1, usage 2), used by two of the macro's own pin nets, ``u_desc.p1_dout[26]`` and ``[27]``: keeping cells out of the pin cells removes the driver buffers' nets from them, but not the crowding of a macro's pins. The stage then stopped: after placing 8,066 diodes, the antenna repair's incremental global route failed with "GRT-0228 Horizontal edge usage exceeds the maximum allowed. (103, 112) usage=65535 limit=3000", a usage counter out of range in the global router. A later ``make congestion`` in the working copy started the stage again and was stopped; the figures above are from the first run's log.

The probe shows the cause of r38's 2 tracks (cells in the pin cells) and a second cause behind it (two pin nets in one pin cell of capacity 1), and that this keepout alone does not reach a global route without overflow and breaks the antenna repair of the global route stage.
