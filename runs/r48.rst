r48 No through routes in the macros' pin rows: a global route without overflow
================================================================================

r38 and r44 left 2 overflowed tracks after the clock tree, in two routing cells of the row that holds u_pay3's read-port pins (y = 517.5 to 524.4 um). r48 found their cause on r44's clock-tree database, changed the global route's capacities in those rows (16ccef8), and ran the flow with it from the route_global stage to the end of sign-off.

1 Cause
-------

The global route alone takes 1.5 minutes on this block, so the probes ran it on r44's clock-tree database (which r47's clean run rebuilt to the byte) with the flow's settings and 3 threads, with the script committed as runs/r48/grt_probe.tcl. The first run, with the flow's capacities, gave r44's 2 tracks, in the same cells and on the same nets.

The two overflowed cells hold the nets of three of u_pay3's read data pins, each to the input of a driver buffer in the first placement row above the halo (y = 524.96 um, in the routing cell above the pin row; the record of probe r46 put them inside the pin row, which they are not). The guides show the cause:

- ``u_pay3.p0_wdata_q[19]`` runs from a register above the macro into the pin row through the column of pin ``dout1[6]`` on met4, west along the row on met3 to x = 1,614.6 um, and down the channel west of u_pay3 to the macro's write port.
- ``net5351`` comes out of that channel into the pin row, runs east along it on met3 from x = 1,607.7 to 1,980.3 um, and leaves it upward on met4 in the column of pin ``dout1[16]``.
- The nets of ``dout1[6]`` and ``dout1[16]`` then find their own column taken; they run along the pin row to another column and leave it where there is no capacity (``dout1[16]``: capacity 0, usage 1) or where another pin's net leaves (``dout1[6]`` in the column of ``dout1[8]``: capacity 1, usage 2).

The pin row is 0.8 um of macro and 6.1 um of halo (flow/floorplan.py). The macro's met2 and met4 obstructions reach into it, so its cells have no vertical capacity of their own: with every signal net removed from r44's global placement database, the router's saved congestion gives the pin row's met4 and met2 as fully used at every column of u_pay3, against 1 of 7 or 8 met4 tracks in the row above. The global router's source (OpenROAD, GlobalRouter::addResourcesForPinAccess) adds one track of capacity from the cell of each pin on a macro's north edge to the cell above, meant for that pin's net; but any net that reaches the cell may use it, and the row keeps most of its horizontal met1 and met3 tracks (met3: 2 of 10 used with no net), so the row serves as a street along the macro's edge whose only exits are the pins' tracks.

2 Probes on r44's clock-tree database
-------------------------------------

=========================================================  ==========  ================================================
Global route                                               Overflow    Note
=========================================================  ==========  ================================================
As the flow (r44)                                          2           r44's cells and nets
met1 and met3 reduced by 1.0 over the pin row alone        2           No change to the track: the router leaves a
                                                                       reduced region's first and last rows and
                                                                       columns at full capacity when the reduction
                                                                       is 1.0 (GlobalRouter::computeRegionAdjustments),
                                                                       so a region of one row changes nothing; this is
                                                                       also why r28's region adjustment changed nothing
met3 reduced by 1.0, region from half a cell below to      0           3D overflow 0 on every layer
half a cell above the pin row, one cell beyond the macro
met1 and met3, the same regions                            0           3D overflow 0 on every layer
=========================================================  ==========  ================================================

Both regions that reach the pin row leave no overflow. The flow takes met1 and met3, so that no horizontal layer of the pin row carries a net along it (``ROUTE_PIN_ROW_LAYERS``, flow/route_adjust.tcl); the pins' own nets leave the row upward on met4 and need no horizontal track there. The script finds each macro's port-1 edge from its ``dout1`` pins and stops if an edge lies on a cell boundary or the block has no macro; route_global, eco and antenna all set the same capacities through it.

3 Run
-----

r48 ran ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone of 16ccef8 whose build folder held copies of r44's kit and of its stages up to the clock tree (synthesis, floorplan, power grid, global placement, scan, placement and clock tree). r47's clean run of 8fdafb8 rebuilt each of those databases to the byte, and 16ccef8 changes no file that they read, so make started at the route_global stage as a clean checkout of 16ccef8 would after the clock tree. It ran on 7 threads beside r47's 8, where r44 ran on 8; the stages after the clock tree are therefore not comparable with r44's to the picosecond. The flow took 3 hours 45 minutes from the global route to the GDS.

=====================================  =============================  =============================
Stage                                  r44                            r48
=====================================  =============================  =============================
Global route, overflow                 2 tracks                       none (0 on every layer in 3D)
Global route, wire length              8,914,834 um                   8,926,964 um
Global route, before repairs           -1.077 ns                      -1.115 ns
After repairs, hold                    -0.593 ns, +0.052 ns           -0.561 ns, +0.050 ns
Overflow after the repairs             2 tracks                       none
Antenna repair                         8,516 diodes, 818 jumpers      8,337 diodes, 842 jumpers
Detailed route                         no violation, 87 antenna nets  no violation, 128 antenna nets
ECO round 1, extracted before repair   +0.176 ns                      +0.016 ns
ECO rounds, cells changed              521 and 280                    565 and 237
ECO rounds, antenna nets after         66 and 39                      56 and 30
Antenna stage, nets after each round   7, 0, none left                3, 1, 0
=====================================  =============================  =============================

The global route stage's repairs ran on a global route with no overflow for the first time on this block. In the antenna stage's first round, 161 diodes on 110 nets left 3 router violations in a held net, which the stage released and routed again in a second pass (no violation); the second round placed 26 diodes on 17 nets and the third 3 on 2 nets, and the stage ended with no net over the ratio, using all of its 3 rounds (``ANTENNA_ROUNDS``).

4 Sign-off
----------

The verdict was SIGNOFF PASS with 29 checks passed; frozen, rebuilt, levels, faults and record did not apply. Sign-off took 50 minutes. The lines are in runs/r48/signoff.txt, and ``--record`` wrote runs/signoff.csv, committed with this record.

==============================  ==============================  ==============================
Check                           r44 and r47                     r48
==============================  ==============================  ==============================
antenna, routing, drc, lvs      passed                          passed
setup at ss                     +0.155 ns                       +0.079 ns
hold at ff, tt, ss              +0.044, +0.114, +0.304 ns       +0.054, +0.089, +0.251 ns
clock slew, port skew           132 ps, 0.465 ns (shift)        129 ps, 0.470 ns (shift)
placed cells (diodes)           113,713 (9,419), 54.0%          113,534 (9,299), 53.9%
power, IR drop                  176.3 mW, 0.114% and 0.102%     176.4 mW, 0.106% and 0.102%
==============================  ==============================  ==============================

The worst setup path ends at ``u_aligner.flush_fifo_frame[4][38]`` (from ``u_aligner.issue_state[2]``), where r44's ended at ``flush_fifo_frame[4][33]``: the flush queue's paths are the block's worst in both runs. r48 has 76 ps less setup slack than r44 with a different global route and 7 threads instead of 8; which of the two moved the aligner's paths was not separated. The IR drop is 1.91 mV on vccd1 and 1.84 mV on vssd1.

5 Own checks and the open rows
------------------------------

The scan shift simulation passed on r48's final netlist (769 s of shift), the four-state reset check passed (its damaged case failed as it must), and the floorplan check met every target. ``make check-stall`` failed on its two known cases, so ``make signoff`` ended with exit status 2, as in r44 and r47. The own checks took 15 minutes. ``make congestion``, run in a copy of r48's build folder with f26d486's script, found no overflow marker and the stage's log stating none, and wrote runs/r48/congestion.txt; its case with a log that states one track more failed, as it must. runs/r48/layout.png was drawn there from a GDS streamed again from r48's final DEF, since the copy's fresh checkout made the GDS older than its script.

``make slack-shift`` ran in a copy of r48's build folder (6 threads). The project's extraction at ss (flow/extract.tcl) gives the same worst slack as sign-off (+0.079 ns) and +0.520 ns at the 200th endpoint. The shifts against sign-off are given in the following table in ns.

=====  ======  ==================================  ==================================
Stage  Margin  r38: median, max, over the margin   r48: median, max, over the margin
=====  ======  ==================================  ==================================
place  0.40    +0.007, +0.473, 4                   +0.044, +0.433, 2
cts    0.20    -0.281, +0.515, 5                   -0.243, +0.481, 2
route  0.20    -0.751, -0.615, 0                   -0.667, -0.611, 0
=====  ======  ==================================  ==================================

The endpoints over the margins are ``u_aligner.flush_fifo_stream[0][0]`` and ``[0][2]`` at both stages, with +0.49 and +0.50 ns at sign-off, so none fails there. The target's case raised ``u_aligner.flush_fifo_frame[4][38]$_DFFE_PP_/D`` by 0.210 ns and failed, as it must. This is the first comparison on a global route without overflow; the comparison of the clock-tree and route dumps with the extraction of route.odb before the ECO rounds, which section 4.5 of the RC correlation document takes as their reference, was not run, so the margins are still not derived.

The commands of ``make rc-check`` and ``make rc-fit`` ran by hand on r48's route.odb (3 threads, with the fit written to a work folder and not copied into the flow): the committed per-layer RC gives 7.2% at the median and 20.9% at the 90th percentile over 13,081 nets (met2 20.8%, met3 27.7%), against bars of 10% and 20%, and fails as on r38 (7.4%, 21.3%); the same check on the extraction with every capacitance 1.5 times failed, as it must. A refit on r48's route passes with 5.9% and 13.9% (met1 0.1825, met2 0.1746, met3 0.2260, met4 0.1896 fF/um). It is not committed, because it changes every stage from placement on and needs a whole run to judge.
