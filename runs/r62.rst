r62 Antenna rounds with pin buffers
===================================

r62 lays out the RTL of main (02d84bc's RTL) once more with the kit copy that models the diode as drawn. It copied r61's build folder into a clean clone of 046cf95, brought to a3b5659 before it ran, whose stamps of every stage through the route equal r61's, and went on from r61's first ECO round, which the ECO stage now keeps with its stamp. The second and third ECO rounds ran at a3b5659 with the ECO scripts of r61, and the antenna stage, finish and GDS at 046812c, at the pinned 8 threads.

1 Cause and repair
------------------

After r61's detailed route, one antenna round with diodes alone left 55 nets over the ratio (runs/r61.rst, section 4). Two causes remained.

The SRAM inputs carry 0.06 um2 of gate in the kit copy, so that a net from a driver some hundred um away breaks the met3 or met4 limit even with a dozen diodes (u_tbl_group's ``din0`` at up to 31,550 against 5,938). The antenna round now puts a buf_8 (``ANTENNA_PIN_BUFFER``) just outside the macro's halo by each SRAM input over the ratio. The pin keeps a wire of a few um, and the long net ends on the buffer's input, 0.7425 um2 of gate, which the diodes can protect. Every SRAM input other than the clocks had over 8 ns of setup slack at ss on r61's first ECO database, against the buffer's delay of about 0.1 ns. Scan data inputs (``ANTENNA_BUFFERED_PINS``, SCD) get the same buffer, since the scan data path is timed in shift mode only, at 40 ns, and a long scan hop read 19,098 against a limit of 11,485 with its diodes.

Other inputs were left with no diffusion joined below the failing layer, where the limit is 400. On r61's route, the input of fanout_buffer_1657 kept 470 um of met2 with no driver or diode joined below met3 (1,330 against 400), while the net's only diode stood by another load 104 um away and joined the net on met3. The round now places a diode of its own by each cell input over the ratio that the repair left without one within 5 um (``ANTENNA_PIN_DIODE_UM``), and the router joins it on the lowest layers.

2 Probes
--------

Two probes ran the antenna stage on r61's first ECO database (126 nets over the ratio), one round each at 4 threads, the second on the output of the first. They are given in the following table. The stage's log counts the new buffers among its diodes.

=====  ===================================================  =============================
Probe  Round                                                Nets over the ratio after it
=====  ===================================================  =============================
p62a   32 SRAM inputs buffered, 19 diodes by cell inputs,   10, all on met2 with no
       707 new cells on 319 nets; the route's first pass    diffusion below it (up to 947
       left 9 markers, and the 7 held nets in them were     against 400), and one scan
       released for a second pass, which left none          input on met3 (19,098 against
                                                            11,485)
p62b   1 scan input buffered, 3 diodes by cell inputs,      0
       72 new cells on 31 nets, no marker
=====  ===================================================  =============================

p62b's database was written as DEF and streamed with the kit's cell and SRAM layouts, and ``scripts/gds_antenna.py`` found no ratio over the limit at any of the six metal steps (27 minutes at 3 threads)::

    gds_antenna: met3 step, 0 ratios over the limit, 954 s
    gds_antenna: met4 step, 0 ratios over the limit, 1274 s
    gds_antenna: met5 step, 0 ratios over the limit, 1598 s
    gds_antenna: 0 ratios over the limit (report build/linnet_isf/p62b_gds_antenna.txt)

3 The run
---------

The stages are given in the following table (logs and reports of build/linnet_isf). Each ECO figure before repair is the round's input on its own extraction.

=============================  ====================================================
Stage                          r62
=============================  ====================================================
ECO round 1 (r61's)            +0.186 ns, hold +0.017 ns, 60 slew pins before;
                               +0.135 ns, hold +0.037 ns, 18 slew pins after
ECO round 2                    estimate +0.257 ns, hold +0.052 ns, no slew pin,
                               848 instances new, resized or moved; no router
                               marker, 88 nets over the antenna ratio
ECO round 3                    +0.226 ns, hold +0.051 ns, 7 slew pins before;
                               estimate +0.254 ns, hold +0.051 ns, no slew pin,
                               673 instances; no router marker, 91 nets over the
                               antenna ratio
Antenna round 1                91 nets; 23 SRAM inputs (22 of u_tbl_group, one of
                               u_pay0) and 5 scan inputs buffered, 19 diodes by
                               cell inputs, 400 new cells on 214 nets; 14 router
                               markers in the first pass, 4 held nets released,
                               none in the second; 6 nets left
Antenna round 2                59 new cells on 19 nets, 1 diode by a cell input;
                               1 net left (the scan input of prdata[21], 5,492
                               against 4,008 on met3)
Antenna round 3                that scan input buffered; no net over the ratio
Finish, GDS                    253,744 fill and decap cells; final.gds at 15:10
=============================  ====================================================

The scan inputs that round 1 buffered include those of ``grp_p0_wdata[24]``, ``u_pay0.p0_wdata_q[24]`` and ``u_pay0.p0_wdata_q[12]``, three of the worst nets of the GDS measurement on 7961103's layout.

4 Sign-off
----------

``signoff run signoff/linnet_isf.toml --out build/signoff/full --record`` ran from 15:13 on the final database, with the project's own checks started beside it at 15:33.

The checks that had ended by 16:10 are given below (build/signoff/full). The mutant check kept mutant 2 and caught 25 of 30 over all modules (83.3%, bar 85%), as three runs of the same check set did that day while layout runs loaded the machine. LVS passed. The deck DRC had not ended when the run was stopped at 16:12 for the session's landing time, so the run has no verdict.

::

    PASS  slack        42 of 42 items passed, 1467 s
    PASS  corners      12 of 12 items passed, 1535 s
    PASS  gatesim      24 of 24 items passed, 1837 s
    FAIL  mutants      1 of 2 items passed, 2054 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  ir           2 of 2 items passed, 2104 s
    PASS  rtl          7 of 7 items passed, 2561 s
    PASS  routing      6 of 6 items passed, 2677 s

Timing met at every corner and mode: setup +0.135 ns at ss in func mode, and hold +0.051 ns at ff, +0.101 ns at tt and +0.263 ns at ss.

The antenna check found no net over the ratio. It failed only because the row linnet_isf:antenna still stood in signoff/pending, which this run's commit removes::

    FAIL  antenna      1 of 2 items passed, 615 s
            fail pending/*: nothing fails under the pending row linnet_isf:antenna: remove the row

The electrical check failed on slew at ss::

    FAIL  electrical   17 of 19 items passed, 1434 s
            fail slew/func/ss_100C_1v60: 123 pins over; worst u_tbl_group.u_macro/din0[21] 2.009 ns (at most 1.5), u_tbl_group.u_macro/din0[17] 1.652 ns (at most 1.5)

Of the 123 pins, 121 are the diodes of net7297, the net of u_tbl_group's ``din0[21]``, which carries 121 diodes (1.505 to 1.515 ns), and the other two are ``din0[21]`` and ``din0[17]``. These two SRAM inputs were not over the ratio when the antenna stage began, so they got no buffer, and the repairs of the global route, the ECO rounds and the antenna rounds, each with its 30% margin, add diodes to such a net, whose 0.06 um2 of gate no number of diodes protects. 131 nets of the final netlist carry 30 diodes or more. The SRAM inputs need their buffers ahead of those repairs.

5 Own checks
------------

``make check-antenna-gds`` measured the final GDS at 4 threads beside the sign-off. It found no ratio over the limit at any of the six metal steps, with the metal and gates inside the cells and SRAM macros::

    gds_antenna: met3 step, 0 ratios over the limit, 1360 s
    gds_antenna: met4 step, 0 ratios over the limit, 1717 s
    gds_antenna: 0 ratios over the limit (report build/linnet_isf/reports/gds_antenna.txt)

``make check-macro-slew`` failed at ss: ``u_pay0.u_macro/addr0[4]`` has 0.574 ns in func and shift mode against 0.5 ns (0.355 ns at tt, 0.247 ns at ff), and its net carries 65 diodes. The nine address nets of u_pay0's port 0 carry 0 to 65 diodes each. The views' 0.04 ns limit failed as it must.

The scan shift simulation on the final netlist had not ended when the run was stopped.

6 What was not run
------------------

``make rc-check`` and ``make slack-shift``, the figures of the requirements' item 7, did not run on r62 for the session's landing time, and neither did ``make views``. The four-state reset check, the floorplan check, the stall cases and the layout picture, queued after the scan shift simulation, did not run, and the deck DRC of the sign-off did not end.
