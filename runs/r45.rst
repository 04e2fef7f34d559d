r45 The antenna stage of fb7ee0c on r38's build
===============================================

r45 ran ``make signoff THREADS=8`` in r38's working copy updated to fb7ee0c, as r43 did with aa6b89f: the stamps left every stage up to the ECO rounds as r38 built them, and make ran the antenna stage, the finish stage, the GDS, the whole ``signoff run`` and the project's own checks, in 1 hour 25 minutes (antenna stage 15 minutes, finish and GDS 1 minute, sign-off 53 minutes, own checks 16 minutes). Against r43 the held nets' special shapes carry their wires' RECT patches (13a7b88) and the join step restores the block properties (fb7ee0c). signoff/pending still held the antenna row, which f504caf then removed.

1 Antenna stage
---------------

The rounds took the same course as r43's: 39 nets, 120 diodes on 95 nets with 274 met1 guides lifted, no router violation and 7 nets after the first round; 13 diodes on 11 nets with 45 guides lifted, no router violation and no net after the second; the third found nothing to repair. The first round added 11,474 patches to 7,982 held nets and the second 11,556 to 8,023. Each join step restored 6 global-connect rules and 15 block properties.

2 Sign-off
----------

The verdict was SIGNOFF FAIL with 29 checks passed and one failed: antenna, whose only failing item was the pending row ("nothing fails under the pending row linnet_isf:antenna: remove the row"); the check on the routed wires found no violation.

==============================  ==============================  ==============================
Check                           r43                             r45
==============================  ==============================  ==============================
routing                         8 spacing violations            passed, no violation
drc (deck)                      8 (m3.2 6, m1.2 2)              passed, no violation
lvs                             passed                          passed
antenna (routed wires)          no violation                    no violation
setup at ss, hold at ff         +0.155 ns, +0.044 ns            +0.155 ns, +0.044 ns
placed cells, utilization       113,713, 54.0%                  113,713, 54.0%
power, IR drop                  176.3 mW, 0.114%                176.3 mW, 0.114%
==============================  ==============================  ==============================

Clock slew 132 ps worst, port skew 0.465 ns, and every other check passed.

3 Own checks
------------

The scan shift simulation, the four-state reset check (with its damaged case failing as it must) and the floorplan check passed ("all targets met", with the starting areas read from the block properties that the join step restored). The two stall cases failed as the known misses.
