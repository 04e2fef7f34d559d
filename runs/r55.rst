r55 Whole run of 7f95fd5 from a clean checkout
==============================================

r55 is the whole flow of 7f95fd5 in one ``make signoff`` from a clean clone into an empty build folder, at the pinned 8 threads, with nothing changed while it ran. 7f95fd5 carries the RTL repairs of the CIS numbering after a missed payload, the BIS pre-transmission claim rule, the 6-bit read-out beat count, the channel requests, the CSA#2 modulo and the ingest's beat-order assertion, and the two sign-off checks of the final route (the RC check of every net over 50 um and the SRAM address and mask pin check at 0.5 ns). It ran beside run r54 and the testbench work on the same machine and took 3 hours 16 minutes from the kit set-up to the GDS (19:11 to 22:27), and 4 hours 23 minutes to the end of the project's own checks.

r55 is not the layout that the README reports. Its RTL is superseded by the repairs of the CIS numbering after two missed payloads and of the parked BIS copies, which need a new whole run.

1 Sign-off
----------

The verdict was SIGNOFF PASS with 29 checks passed (runs/r55/signoff.txt). The figures of the run are given in the following table.

==============================  ===============================
Figure                          r55 (7f95fd5)
==============================  ===============================
Setup slack, ss                 +0.537 ns
Hold slack, ff / tt / ss        +0.051 / +0.117 / +0.280 ns
Clock slew                      132 ps
Port skew                       0.442 ns
Placed cells                    119,336 (sign-off count)
Utilization                     54.6%
Power                           177.4 mW
IR drop                         0.124% (2.23 mV)
Router and deck DRC markers     0 and 0
Synthesis cells (Yosys)         100,691
==============================  ===============================

2 SRAM pin slew
---------------

``make check-macro-slew`` ran within ``make signoff`` on the final layout (runs/r55/macro_pin_slew.txt). The worst of the 168 address and mask pins is 0.469 ns at ss (``u_key.u_macro/addr0[1]``), 0.304 ns at tt and 0.217 ns at ff, in func and shift alike, so every pin is within 0.5 ns, and the case held to the views' own 0.04 ns fails as it must. The ECO rounds of r55 left no new net of the kind that missed in r54, which is chance rather than a property of the flow (the ECO stage's split of long new nets follows in the flow).

3 What was not run
------------------

``make slack-shift``, ``make rc-check``, ``make congestion``, the layout picture and the views were not run on r55.
