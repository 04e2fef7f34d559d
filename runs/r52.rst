r52 Whole run of 6de1931 from a clean checkout
===============================================

r52 is the whole flow of 6de1931 in one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone into an empty build folder, at the 8 threads that flow/settings.mk pins, with nothing changed while it ran. 6de1931 adds two changes to r50's 4809352: the kit set-up drops and2_0, whose abutment with o21ai_1 gave r50 its one npc.2 marker (8a32ab2), and the place stage splits the clock gates before its repair, with the stage margins derived on r50 (69d037e).

1 Flow
------

The flow took 4 hours 12 minutes from the kit set-up to the GDS (21:54 to 00:06). The global route ended exactly as probe r51b did, at +0.072 ns after its repairs with no overflow. The stages' figures are compared with r50's in the following table.

=====================================  ==============================  ==============================
Stage                                  r50 (4809352)                   r52 (6de1931)
=====================================  ==============================  ==============================
Synthesis cells (sign-off count)       98,695                          98,673
Place stage WNS (estimate)             +0.47 ns                        +0.39 ns
Clock-tree stage WNS (estimate)        +0.27 ns                        +0.40 ns
Global route, overflow                 none                            none
Global route, before and after repair  -0.935 ns, -0.053 ns            -0.866 ns, +0.072 ns
Antenna repair at the global route     9,347 diodes, 1,041 jumpers     8,857 diodes, 1,034 jumpers
Detailed route                         no violation, 118 antenna nets  no violation, 131 antenna nets
ECO round 1, extracted before repair   +0.318 ns                       +0.249 ns
ECO rounds, antenna nets after         74 and 41                       68 and 27
Antenna stage, nets after each round   4, 0                            9, 2, 0
Diodes in the final database           10,340                          9,992
=====================================  ==============================  ==============================

The antenna stage needed all three of its rounds for the first time since r44: 151 diodes on 97 nets left 9 nets over the ratio, 23 diodes on 17 nets left 2, and 5 diodes on 3 nets left none.

2 Sign-off
----------

The verdict of the run was SIGNOFF FAIL with 28 checks passed. The deck DRC found no violation, and it failed only because nothing failed under the pending row ``linnet_isf:drc`` that r50's marker had put there (runs/r52/signoff.txt)::

    FAIL  drc          3 of 4 items passed, 2178 s
            fail pending/*: nothing fails under the pending row linnet_isf:drc: remove the row

69aa55b removes that row and states the stage margins' second attempt in signoff/pending, and it changes no input of any stage (``git diff 6de1931 69aa55b`` touches signoff/pending alone). ``signoff run signoff/linnet_isf.toml --record`` then ran in r52's clone, brought to 69aa55b, on r52's database. Its verdict is given in section 6. The figures of the run are given in the following table beside r50's.

==============================  ==============================  ==============================
Check                           r50 (4809352)                   r52 (6de1931)
==============================  ==============================  ==============================
drc                             1 violation (npc.2)             no violation
antenna, routing, lvs           passed                          passed
setup at ss                     +0.297 ns                       +0.270 ns
hold at ff, tt, ss              +0.036, +0.117, +0.364 ns       +0.042, +0.109, +0.295 ns
clock slew, port skew           132 ps, 0.369 ns                138 ps, 0.399 ns
placed cells, utilization       117,160, 54.2%                  116,853, 54.2%
power                           180.3 mW                        180.5 mW
IR drop, vccd1 and vssd1        0.098%, 0.114%                  0.111% (1.99 mV), 0.106% (1.91 mV)
coverage, lines and branches    98.2%, 96.7%                    98.2%, 96.7%
mutants, all and control        93%, 80%                        93% (28 of 30), 80% (16 of 20)
==============================  ==============================  ==============================

The worst setup path runs from ``u_predictor.visit[10]`` to ``csa_req_event[2]``, the CSA#2 request register. Its launch clock arrives 0.55 ns later than its capture clock, and its data passes 15 buffers of the visit select's fanout.

3 Own checks
------------

The scan shift simulation passed on the final netlist (8 chains of 2,333, 2,333, 5 x 2,332 and 88 flops, no mismatch, 491 s of shift), the four-state reset check passed and its damaged netlist failed as it must, the floorplan check met every target, and all ten read-out stall cases of ``make check-stall`` passed. ``make signoff`` ended with exit status 2 because of the sign-off verdict.

4 Correlation
-------------

``make slack-shift``, ``make rc-check``, ``make congestion``, ``make layout-picture`` and ``make views`` ran in r52's clone after the run, on its databases, with no stage rerun. ``make rc-check`` passed: 5.8% at the median and 13.6% at the 90th percentile over 12,660 nets, every layer within both bars (met3, the highest, 6.7% and 15.3%), and its case with every capacitance 1.5 times failed as it must (runs/r52/rc_check.txt). ``make congestion`` found no overflow (runs/r52/congestion.txt).

``make slack-shift`` failed (runs/r52/slack_shift.txt and slack_shift_route.txt). The needed figures of the second attempt at the stage margins are given in ns in the following table.

=======  ======  ===============  ================  ====================================================
Stage    Margin  Against          Against           Largest shifts
                 sign-off         route.odb
=======  ======  ===============  ================  ====================================================
place    0.95    1.129 (2 over)   .                 ``u_predictor.priming[10]``, ``need_request[10]``
cts      0.75    0.523            0.544             ``csa_req_event[2]``
route    0.15    0.174 (1 over)   0.195 (1 over)    ``csa_req_event[2]``
routed   0.20    0.173            .                 ``csa_req_event[2]``
=======  ======  ===============  ================  ====================================================

The split in the place stage removed the clock-gate copies from the list: none of them is among the place stage's large shifts. The two place endpoints are the predictor's per-stream flags of stream 10, whose slack falls from +1.67 ns at placement to +0.97 ns after the clock tree and +0.36 ns at the global route, and then rises to +0.54 ns on the routed database. The route stage's endpoint is the worst sign-off endpoint, whose global-route estimate is 0.17 ns optimistic. Both misses come from paths that start at ``u_predictor.visit[10]``, whose clock arrives late and whose select drives a long buffered net, so the place stage's ideal clocks and the global route's wire estimate miss both the skew and part of the detour. The row slack_shift stays in signoff/pending with these figures, and section 4.13 of the RC correlation document gives the third attempt.

5 What was not run
------------------

No ECO or stage reran after the run. The hand-off views were built and not committed. The testbench of the run is that of 6de1931, and the stimulus added after it for the second and third mutant draws (runs/mutant_draws.rst) was judged on r52's netlists only by the bench and gate-level simulation checks.

6 Sign-off at 69aa55b
---------------------

``signoff run signoff/linnet_isf.toml --record`` on r52's database in its clone at 69aa55b gave SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, faults and record not applicable (runs/r52/signoff_69aa55b.txt). Every figure equals the run's own, and ``--record`` renewed runs/signoff.csv with them. The deck DRC took 35 minutes::

    PASS  drc          3 of 3 items passed, 2079 s
    SIGNOFF PASS linnet_isf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` ran beside it on the same database and checkout and also gave SIGNOFF PASS, with 30 checks passed, the record check among them (runs/r52/signoff_release.txt). The release bars of the command count only its own checks. The project's own row slack_shift stays in signoff/pending after two attempts, so release 1.1 is not cut on r52.

With the testbench of 69d24a9, which adds the stimulus for the second and third mutant draws and changes no RTL, ``signoff run --only bench,gatesim`` passed on r52's synthesized and final netlists (16 and 24 items).
