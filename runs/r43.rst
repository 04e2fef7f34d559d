r43 The antenna stage of aa6b89f on r38's build
===============================================

r43 ran ``make signoff THREADS=8`` in r38's working copy (a clean clone of f2c58fa, whose build holds r38's results) after updating it to aa6b89f. The stage stamps found every stage up to the ECO rounds unchanged, since aa6b89f changes none of their scripts or settings, so make ran the new antenna stage on r38's ECO database, then the finish stage, the GDS, the whole ``signoff run`` and the project's own checks. It took 1 hour 22 minutes (antenna stage 14 minutes, finish and GDS 1 minute, sign-off about 50 minutes, own checks 16 minutes).

1 Antenna stage
---------------

=====  ===========  ==============  ==================  ==================  ==========
Round  Nets before  Diodes (nets)   met1 guides lifted  Router violations   Nets after
=====  ===========  ==============  ==================  ==================  ==========
1      39           120 (95)        274                 0                   7
2      7            13 (11)         45                  0                   0
3      0            none            none                none                0
=====  ===========  ==============  ==================  ==================  ==========

The first round held 103,525 nets as special nets and the second 103,609. Probe r42, without the lifted guides, had left 5 and then 1.

2 Sign-off
----------

The verdict was SIGNOFF FAIL with 27 checks passed; failed: antenna, routing and drc.

- antenna: the check on the routed wires found no net over the antenna ratio, and the check failed only because signoff/pending still held the antenna row ("nothing fails under the pending row linnet_isf:antenna: remove the row").
- routing: 8 spacing violations, 6 on met3 and 2 on met1. drc: the same 8 places as m3.2 (6) and m1.2 (2). Each lies between a net that the first round routed (``net4191``, ``fanout_net_2719``, ``cr_data[47]`` and the rest) and a held net. At (239.89, 916.98) um the held net ``net5318`` has a met3 patch, RECT ( -390 -150 0 150 ) at (240.35, 916.98) in its DEF wire, from x = 239.96 um, and the routed ``net4191`` ends at 239.81 um, 0.15 um away. The wire-path iterator that copied the held wires into special shapes gives no RECT patches, so the router of the round did not see the 11,474 patches of the held nets. 13a7b88 adds them to the special shapes (``def_splice.py --patches``).
- lvs passed all 11 items, and every other check passed: setup +0.155 ns at ss, hold +0.044 ns at ff (+0.114 ns tt, +0.304 ns ss), 113,713 placed cells at 54.0%, 176.3 mW, IR drop 0.114%, electrical with no miss.

3 Own checks
------------

The scan shift simulation passed on the final netlist and the four-state reset check passed. The floorplan check failed on one item: "the database holds no starting areas from the floorplan stage". The antenna stage's database comes from DEF, which carries no block properties; fb7ee0c restores them (the floorplan's starting areas, the netlist writer's bus orders and the resizer's limits). The two stall cases failed as the known misses.
