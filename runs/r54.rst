r54 Whole run of 2fd83bc from a clean checkout
===============================================

r54 is the whole flow of 2fd83bc in one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone into an empty build folder, at the 8 threads that flow/settings.mk pins, with nothing changed while it ran. 2fd83bc carries the third attempt at the stage margins (b398923: place 1.45, cts 0.85, route 0.40, routed 0.25 ns) and the testbench of the mutant draws, on the RTL of r52. It ran on a new machine of the same kind, where the flow took 2 hours 59 minutes from the kit set-up to the GDS (17:25 to 20:24) against r52's 4 hours 12 minutes.

1 Flow
------

The global route ended exactly as probe r53 did, at +0.191 ns after its repairs with no overflow. The stages' figures are compared with r52's in the following table.

=====================================  ==============================  ==============================
Stage                                  r52 (6de1931)                   r54 (2fd83bc)
=====================================  ==============================  ==============================
Synthesis cells (sign-off count)       98,673                          98,673
Place stage WNS (estimate)             +0.39 ns                        +0.88 ns
Clock-tree stage WNS (estimate)        +0.40 ns                        +0.69 ns
Global route, overflow                 none                            none
Global route, before and after repair  -0.866 ns, +0.072 ns            -0.441 ns, +0.191 ns
Detailed route                         no violation, 131 antenna nets  no violation, 124 antenna nets
ECO round 1, extracted before repair   +0.249 ns                       +0.562 ns
Antenna stage, nets after each round   9, 2, 0                         5, 0
=====================================  ==============================  ==============================

2 Sign-off
----------

The verdict was SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, faults and record not applicable (runs/r54/signoff.txt). The deck DRC took 52 minutes on the loaded machine::

    PASS  drc          3 of 3 items passed, 3127 s
    SIGNOFF PASS linnet_isf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of the run are given in the following table beside r52's.

==============================  ==============================  ==============================
Check                           r52 (6de1931)                   r54 (2fd83bc)
==============================  ==============================  ==============================
drc                             no violation                    no violation
antenna, routing, lvs           passed                          passed
setup at ss                     +0.270 ns                       +0.390 ns
hold at ff, tt, ss              +0.042, +0.109, +0.295 ns       +0.054, +0.120, +0.293 ns
clock slew, port skew           138 ps, 0.399 ns                138 ps, 0.367 ns
placed cells, utilization       116,853, 54.2%                  116,934, 54.2%
power                           180.5 mW                        177.8 mW
IR drop, worst rail             0.111% (1.99 mV)                0.110% (1.98 mV)
coverage, lines and branches    98.2%, 96.7%                    99.4%, 98.1%
mutants, all and control        93%, 80%                        93%, 85%
==============================  ==============================  ==============================

The worst setup path runs from ``u_predictor.visit[11]`` to ``csa_req_event[2]``, the CSA#2 request register, as in r52 with stream 10.

3 Own checks
------------

The scan shift simulation passed on the final netlist (8 chains of 2,333, 2,333, 5 x 2,332 and 88 flops, no mismatch), the four-state reset check passed and its damaged netlist failed as it must, the floorplan check met every target, and all ten read-out stall cases passed. ``make signoff`` ended with exit status 0.

4 Correlation
-------------

``make slack-shift``, ``make rc-check``, ``make congestion``, ``make layout-picture`` and ``make views`` ran in r54's clone after the run, on its databases, with no stage rerun. ``make slack-shift`` passed at the third attempt (runs/r54/slack_shift.txt and slack_shift_route.txt). The needed figures are given in ns in the following table.

=======  ======  ===============  ================  =========================
Stage    Margin  Against          Against           Needed on r52 (attempt 2)
                 sign-off         route.odb
=======  ======  ===============  ================  =========================
place    1.45    1.283            .                 1.129
cts      0.85    0.481            0.522             0.523
route    0.40    0.126            0.000             0.174
routed   0.25    0.222            .                 0.173
=======  ======  ===============  ================  =========================

The place stage's figure rose from r52's 1.129 ns to 1.283 ns, and the routed figure from 0.173 to 0.222 ns, both inside the margins that added the spread between r50 and r52 as headroom. Its stage dump raised 10 ps past the route margin failed as it must.

``make rc-check`` of 2fd83bc, which judges route.odb without the detours and the nets over a macro, passed with 5.6% at the median and 13.6% at the 90th percentile over 12,691 nets, and its case with every capacitance 1.5 times failed. The check of 4026cd6, which judges every net over 50 um of the final route, ran by hand in the clone with that commit's script on r54's final.odb (runs/r54/rc_check_final.txt): 19,656 nets judged, 5.3% at the median and 12.9% at the 90th percentile over all nets, every layer within both bars (met3, the highest, 6.4% and 15.3%), and its scaled case failed. Of these nets, the 6,512 detours alone meet both bars (4.5% and 10.2%), while the 727 nets over a macro alone give 8.8% and 30.4%, which no bar judges by itself.

5 SRAM pin slew
---------------

``make check-macro-slew`` of 4026cd6 ran by hand on r54's final database, with three extractions and the SDC of each mode (runs/r54/macro_pin_slew.txt). It fails at ss: ``u_pay2.u_macro/addr1[3]`` has 0.666 ns against the 0.5 ns limit in both modes, and tt (0.424 ns) and ff (0.290 ns) pass. No other pin is over 0.5 ns; the next are 0.472 and 0.452 ns. The pin's driver, ``wire6876``, is a buf_6 that the second ECO round inserted, sized with no wire on its net (the round has no estimate for nets it creates), and the detailed route after that round gave its net 11 diodes and a route whose slew no later step judges. The sign-off passes it because it holds these pins to the SDC's 1.5 ns. The miss stands in signoff/pending.

6 What was not run
------------------

No ECO or stage reran after the run. The hand-off views were built and not committed. The sign-off's bench is that of 2fd83bc, and the RTL repairs that followed it were not laid out in this run.
