r61 Antenna ratios with a true diode model
==========================================

r61 is a clean clone of 3116178 (the RTL of 02d84bc) at the pinned 8 threads, into an empty build folder, with ``make route`` and then, from 432c561, ``make signoff SIGNOFF_FLAGS=--record``, which resumed at the ECO stage. No stage input changed between the two commits. It is the first layout whose kit copy gives the diode pin of diode_2 no gate area.

1 Cause
-------

The kit's cell LEF gives the diode pin of sky130_fd_sc_hd__diode_2 an antenna gate area of 0.4347 um2, equal to its diffusion, and its layout has no poly there. check_antennas counts that area as gate oxide, so every diode placed on a net divided the net's ratio by the gate area it added, on top of raising the limit by its diffusion. On a small design, a 683 um met1 net to the scan input of an sdfxtp_1 (0.159 um2 of gate) read 469.77 against 3,084 with two diodes, where the layout gives 3,038.44 against the same limit. Every earlier layout was repaired against the diluted ratio, so its GDS broke the technology LEF's rule on nets that sign-off's check_antennas passed. The limits that the GDS measurement on 7961103's layout reports (for example 5,938 on met3) match 8.3 um2 of diffusion, about nineteen diodes on one net.

``make check-kit-antenna`` compares the gate area of each of the 1,427 input pins of the kit copy's LEFs with the poly over diffusion on the pin's net in the layout. Only diode_2's diode pin states more than its layout (and the spare cell's output LO, which is no input). The kit copy drops that pin's gate area and keeps its diffusion area.

2 Stages
--------

The stages are given in the following table (logs of build/linnet_isf/logs). Synthesis, floorplan, placement and clock tree are those of r59, since the kit change does not reach them.

=============================  ==================================================  ========================
Stage                          r61                                                 r59 (02d84bc)
=============================  ==================================================  ========================
Synthesis                      114,578 cells                                       114,578
Placement, clock tree          +0.50 ns; +0.32 ns, hold +0.05 ns                   the same
Global route                   38 overflowed tracks, -1.012 ns before and          the same
                               +0.020 ns after the repairs, hold +0.052 ns
Antenna repair at global       2,692 pins over the ratio at first; five            not recorded
route                          iterations put 1,511 jumpers on 1,027 nets and
                               14,928 diodes, 58 pins left on the estimate;
                               57% utilization after it
Detailed route                 no router marker, 230 nets over the antenna ratio   no marker, 197 nets
                                                                                   (diluted ratio)
Extracted route                +0.186 ns, hold +0.017 ns, 60 pins over the slew    +0.208 ns, hold +0.012
                               limit
=============================  ==================================================  ========================

The ECO stage's first round repaired the 60 slew and 3 capacitance misses of the extracted route (estimate +0.277 ns, hold +0.052 ns, 1,546 instances new, resized or moved). Its database measured +0.135 ns and hold +0.037 ns on its own extraction with 18 pins over the slew limit, so the second round repaired again (estimate +0.257 ns, no slew miss, 848 instances), and the run was stopped at 05:55 in that round's detailed route (37,538 markers in its third pass).

3 The GDS against check_antennas
--------------------------------

The detailed route was written as DEF and streamed with the kit's cell and SRAM layouts, and ``scripts/gds_antenna.py`` measured every gate on it at 3 threads in 15 minutes. It found 186 ratios over the limit: 59 on met1, 29 on met2 and 98 on met3. Each of the 185 cells that it names at a failing gate is also a pin that check_antennas reports on the same database, which reports 39 pins more. The script of 432c561 listed one of the 186 apart as inside a macro, and 99568dd counts it like any other. That ratio, the one without such a cell, is u_pay0's ``csb1`` input, 1,093 against 400 on met3 in the layout, where the macro's gate is 0.6 um2 and check_antennas reads the copy's 0.06 um2 and 10,532. With the diode modelled as it is drawn, check_antennas on the database sees what the GDS shows, apart from the SRAM pins, where it is ten times stricter.

Of check_antennas's 230 nets, 36 are inputs of the SRAM u_tbl_group on met4 (up to 39,718 against 4,026). Their runs in the layout stay under the limit with the macro's own gate area, but the copy's 0.06 um2 fails them, and a diode adds only about 174 to the limit.

4 Antenna stage probes
----------------------

Three probes ran the antenna stage on a copy of r61's route.odb in place of the ECO stage's database, one round each at 3 or 4 threads beside the run, to choose the repair for the nets over the ratio. They are given in the following table.

=====  ==========================================================  ================================
Probe  Repair in the round's prepare step                          Nets over the ratio after it
=====  ==========================================================  ================================
p61    bf51620: wires of the nets over the ratio removed, then     131 of 230
       repair_antennas (jumpers allowed), one iteration: 610
       diodes, no jumper
p61c   p61 with each guide of such a net on the failing layer      118 of 230
       moved to the next layer (1,523 guides); the router kept
       most runs where they were, since met3's runs went to the
       crosswise met4
p61b   wires kept, diodes only, five iterations in place of one    55 of 230: 31 on SRAM inputs
       (ANTENNA_ITERATIONS): 2,388 diodes on 541 pins              (mostly u_tbl_group's ``din0``
                                                                   on met4, up to 31,550 against
                                                                   5,938), 24 others on met2 and
                                                                   met3 (up to 1,856 against 400)
=====  ==========================================================  ================================

repair_antennas places no jumper on a block that has detailed wires, even on a net whose wire was removed first, and on such a net it judges the global route, which is shorter than the detailed one, so it places fewer diodes. fca27e5 therefore keeps the wires and gives each antenna round the five iterations of the global route stage. The three rounds of the stage were not run on r61's ECO database.

5 What was not run
------------------

The run was stopped in the second ECO round's detailed route for the session's landing time, so the antenna stage, the finish, the GDS, the sign-off, ``make check-antenna-gds`` on a final layout and the figures of the requirements' item 7 did not run on it.
