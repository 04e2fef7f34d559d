r50 Release candidate of 1.1 from a clean checkout
==================================================

r50 is the whole flow of 4809352 in one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone into an empty build folder, at the 8 threads that flow/settings.mk pins, with nothing changed while it ran. 4809352 holds the read-out back-pressure change of the aligner, the per-layer RC fitted on r48's route, the stage margins derived on r48 and the technology scripts without block names. It is the run of release 1.1.

1 Flow
------

The flow took 4 hours 5 minutes from the kit set-up to the GDS (17:31 to 19:36). Every database up to the global route has the bytes of r49b's, which ran 006366c on 5 threads: the stages up to the global route do not depend on the thread count, and the commits between 006366c and 4809352 (technology scripts without block names, testbench and test changes) change none of them. The stages' own figures are compared with r48's in the following table.

=====================================  ==============================  ==============================
Stage                                  r48 (16ccef8)                   r50 (4809352)
=====================================  ==============================  ==============================
Synthesis cells                        95,209                          98,703
Place stage WNS (estimate)             +0.21 ns                        +0.47 ns
Clock-tree stage WNS (estimate)        -0.15 ns                        +0.27 ns
Global route, overflow                 none                            none
Global route, before and after repair  -1.115 ns, -0.561 ns            -0.935 ns, -0.053 ns
Antenna repair at the global route     8,337 diodes, 842 jumpers       9,347 diodes, 1,041 jumpers
Detailed route                         no violation, 128 antenna nets  no violation, 118 antenna nets
ECO round 1, extracted before repair   +0.016 ns                       +0.318 ns
ECO rounds, antenna nets after         56 and 30                       74 and 41
Antenna stage, nets after each round   3, 1, 0                         4, 0
=====================================  ==============================  ==============================

With the r48 fit, whose capacitance per micron is 6% (met1) to 11% (met3) lower than the old file's, and the route margin of 0.05 ns, the global route's repairs nearly close timing on the global-route estimate, and the extracted route before the ECO rounds has +0.318 ns at ss. The ECO rounds therefore repair no setup path (their margin is 0.15 ns) and place hold buffers and antenna diodes only. The antenna stage needed two of its three rounds: 155 diodes on 106 nets left 4 nets over the ratio, and 19 diodes on 13 nets left none.

2 Sign-off
----------

The verdict was SIGNOFF FAIL with 28 checks passed and one failed: the deck DRC found one npc.2 violation (spacing of the nitride poly-cut layer under 0.27 um) at (242.96, 1053.76) um. Frozen, rebuilt, levels, faults and record did not apply. The whole ``make signoff`` took 4 hours 50 minutes, of which the deck DRC took 35. The lines are in runs/r50/signoff.txt, and ``--record`` wrote runs/signoff.csv, committed with this record. Every other figure is within its limit, as the following table shows beside r48's.

==============================  ==============================  ==============================
Check                           r48 (16ccef8)                   r50 (4809352)
==============================  ==============================  ==============================
drc                             passed                          1 violation (npc.2)
antenna, routing, lvs           passed                          passed
setup at ss                     +0.079 ns                       +0.297 ns
hold at ff, tt, ss              +0.054, +0.089, +0.251 ns       +0.036, +0.117, +0.364 ns
clock slew, port skew           129 ps, 0.470 ns                132 ps, 0.369 ns
placed cells, utilization       113,534, 53.9%                  117,160, 54.2%
power, IR drop                  176.4 mW, 0.106%                180.3 mW, 0.114% (2.05 mV)
coverage, lines and branches    98.1%, 96.2%                    98.2%, 96.7%
mutants, all and control        90%, 90%                        93% (28 of 30), 80% (16 of 20)
==============================  ==============================  ==============================

The worst setup path runs from ``u_aligner.issue_state[2]`` to ``u_aligner.write_record[78]``, the write-stage register of the operation lane. No flush-queue register is among the worst paths: the back-pressure change removed the room checks from them, as r49 showed at the global route. The surviving mutants are 10, 11, 102 and 103, argued in section 13.5 of the specification as before, and 94 and 101 in the new aligner logic, argued there with the unit case that covers 94.

3 The npc.2 violation
---------------------

The marker lies on the common edge of ``_161593_`` (o21ai_1) and ``_161573_`` (and2_0), which abut in a flipped row. Every cell of the kit is DRC clean alone, but the NPC shapes near the two cells' common edge come closer than 0.27 um without touching. A scan of the kit's cell GDS over every pair of cells that can abut finds 18 such pairs: 13 with and2_0 on the right (among its left neighbours decap_12, a fill cell that no placement rule can keep away) and 5 with the tie cell conb_1, which every stage already pads by one site on each side. The run has 4 and2_0 cells, and r47's and r48's deck DRC found no such pair.

The fix is a kit set-up step (scripts/kit/abutment.py): it finds the abutting pairs that break npc.2 in the kit's GDS, takes as covered the pairs of a cell that every stage pads, and drops the cells that break it beside a fill, decap or tap cell, then those in most remaining pairs, into the don't-use list with the reason. For sky130_fd_sc_hd it drops and2_0 alone. The change reaches synthesis, so the release needs a new whole run, and r50's database was not repaired by an ECO.

4 Own checks
------------

The scan shift simulation passed on the final netlist (8 chains, 477 s of shift), the four-state reset check passed and its damaged netlist failed as it must, the floorplan check met every target, and all ten read-out stall cases of ``make check-stall`` passed. ``make signoff`` ended with exit status 2 because of the sign-off verdict.

5 Correlation
-------------

``make rc-check``, ``make slack-shift``, ``make congestion``, ``make layout-picture`` and ``make views`` ran in r50's clone after the run, on its databases, with no stage rerun. ``make rc-check`` passed: the per-layer RC fitted on r48's route, which r50's stages used, gives 5.7% at the median and 13.7% at the 90th percentile over 12,878 nets of r50's route, and every layer is within both bars (runs/r50/rc_check.txt). Its case with every capacitance 1.5 times failed, as it must. ``make congestion`` found no overflow (runs/r50/congestion.txt), and its case with a log that states one track more failed, as it must.

``make slack-shift`` failed (runs/r50/slack_shift.txt and slack_shift_route.txt). Sign-off gave +0.297 ns at the worst endpoint and +0.766 ns at the 200th, and route.odb +0.318 and +0.769 ns. The needed figures are given in the following table in ns.

=======  ======  ===============  ================  ====================================================
Stage    Margin  Against          Against           Largest shifts
                 sign-off         route.odb
=======  ======  ===============  ================  ====================================================
place    0.50    2.081 (52 over)  .                 clock-gate copies of the predictor's windows
cts      0.55    0.681 (2 over)   0.653 (2 over)    ``u_regs.local_read[2]`` and ``[1]``
route    0.05    0.075 (1 over)   0.014             ``u_regs.local_read[2]``
routed   0.15    0.107            .                 ``cw_data[7]``
=======  ======  ===============  ================  ====================================================

With the flush-queue paths gone, the 200 worst sign-off endpoints now reach +0.766 ns and include 50 enables of the clock-gate copies of the predictor's windows (``u_predictor.g_window[k].u_gate.u_cell_split<n>/GATE``). The clock-tree stage creates these copies, so the place stage's dump reads each at its gate's own enable, which drives a single gate at placement and has about 2.5 ns of slack there against +0.48 to +0.77 ns at sign-off. This is the shift of section 4.4 of the RC correlation document, which r48's 200 worst endpoints did not reach. The two cts endpoints are the configuration read-back registers, whose placement estimate is 0.62 to 0.65 ns optimistic against the extracted route. The route stage's one endpoint is within its margin against route.odb and lost 61 ps in the ECO and antenna stages. The margins of r48 therefore hold for the aligner but not for these endpoints, and the row stays in signoff/pending. A margin of 2.1 ns at the place stage would repair every path for a shift that only the gate copies have, so the next attempt splits the clock gates where the place stage can see them rather than raising the margin.

6 What was not run
------------------

No ECO repaired r50's DRC marker, because the fix removes a cell from synthesis and every stage changes with it. ``signoff run --release`` was not run, because the verdict was not PASS. The hand-off views were built and not committed.
